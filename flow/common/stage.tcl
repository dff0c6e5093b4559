# =============================================================================
# stage.tcl : kit, checkpoints and reports of every stage
# =============================================================================

set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------

proc read_libraries {} {
  set corner slow
  if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
  }
  set cells  $::env([string toupper $corner]_LIBS)
  set blocks $::env(BLOCK_LIBS_[string toupper $corner])
  foreach lib [concat $cells $::env(MACRO_LIBS) $blocks] {
    read_liberty $lib
  }
}

# After placement every session times the slow and the fast corner at once,
# so that repairs see setup and hold together. Macros and blocks come with
# each corner's cells.
set layout_corners {slow fast}

proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set name [string toupper $corner]
    foreach lib [concat $::env(${name}_LIBS) $::env(MACRO_LIBS) $::env(BLOCK_LIBS_$name)] {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
}

proc set_layout_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops the drop
  # analysis. Values of the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Clock wires are priced as M5 (19 ohm/um), where the tree runs, in place
  # of the platform's 51 ohm/um.
  set_wire_rc -clock -layer M5
}

# -----------------------------------------------------------------------------
# Checkpoints
# -----------------------------------------------------------------------------

proc open_netlist {} {
  read_physical
  read_libraries
  read_verilog $::results/1_synth.v
  link_design $::env(LEVEL)
  read_sdc $::env(SDC_FILE)
  set_layout_rc
  set_dont_use $::env(LAYOUT_DONT_USE)
  source $::env(REPAIR_HOOK)
}

proc open_stage {previous {corners {}}} {
  if {[llength $corners]} {
    read_corner_libraries $corners
  } else {
    read_libraries
  }
  read_db $::results/$previous.odb
  read_sdc $::env(SDC_FILE)
  set_layout_rc
  set_dont_use $::env(LAYOUT_DONT_USE)
  source $::env(REPAIR_HOOK)
}

# DEF goes beside every checkpoint, because sign-off and the picture read DEF.
proc close_stage {stage} {
  write_db  $::results/$stage.odb
  write_def $::results/$stage.def
}

# -----------------------------------------------------------------------------
# Queries
# -----------------------------------------------------------------------------

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

# Instances of one master, in the order of the indexes in their names.
proc instances_of {master_name} {
  set found [dict create]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set found [$inst getName] $inst
    }
  }
  set ordered {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend ordered [dict get $found $name]
  }
  return $ordered
}

proc signal_ports {} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil(double($value) / $step - 1e-9) * $step}]
}

# -----------------------------------------------------------------------------
# Macro placement
# -----------------------------------------------------------------------------

# Places a macro so that its outline, after the orientation, has its lower
# left corner at x y. x is taken onto the site grid and y onto the macro
# grid of the level's settings.
proc place_at {inst x y orientation} {
  set x [snap $x $::site_width]
  set y [snap $y $::macro_step]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc macro_width {master_name} {
  return [microns [[[ord::get_db] findMaster $master_name] getWidth]]
}

proc macro_height {master_name} {
  return [microns [[[ord::get_db] findMaster $master_name] getHeight]]
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

proc block_placement {x1 y1 x2 y2} {
  set scale [[block] getDbUnitsPerMicron]
  odb::dbBlockage_create [block] \
    [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
    [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]
}

proc block_routing {layers x1 y1 x2 y2} {
  set scale [[block] getDbUnitsPerMicron]
  set tech  [[ord::get_db] getTech]
  foreach name $layers {
    odb::dbObstruction_create [block] [$tech findLayer $name] \
      [expr {round($x1 * $scale)}] [expr {round($y1 * $scale)}] \
      [expr {round($x2 * $scale)}] [expr {round($y2 * $scale)}]
  }
}

# -----------------------------------------------------------------------------
# Routing checks
# -----------------------------------------------------------------------------

# Markers in the router's violation report. The report must exist, so that
# a route that wrote none cannot pass as clean.
proc router_violations {file} {
  if {![file exists $file]} {
    error "no violation report $file"
  }
  set handle [open $file r]
  set count 0
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Tracks over the adjusted capacity, summed over the gcell edges of the
# global router's congestion report. No report means no congested edge.
proc congestion_overflow {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file r]
  set overflow 0
  while {[gets $handle line] >= 0} {
    if {[regexp {usage:([0-9]+) congestion:([0-9]+)} $line -> usage excess]} {
      incr overflow $excess
    }
  }
  close $handle
  return $overflow
}

# Signal nets with two pins or more and no wire, listed in the file.
proc unrouted_nets {file} {
  set names {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  set handle [open $file w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
  return [llength $names]
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Worst setup paths with their start, end, slack and logic depth, counted as
# the cells between the launching and the capturing pin.
proc report_worst_paths {file count} {
  set handle [open $file w]
  puts $handle [format "%-9s %-5s  %-56s %s" "slack_ps" "depth" "startpoint" "endpoint"]
  set ends [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $ends {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set cells [dict create]
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_property $point pin]]
      if {[string first / $name] >= 0} {
        dict set cells [file dirname $name] 1
      }
    }
    foreach pin [list $start $end] {
      if {[string first / $pin] >= 0} {
        dict unset cells [file dirname $pin]
      }
    }
    puts $handle [format "%-9.1f %-5d  %-56s %s" \
      [expr {[$path_end slack] * 1e12}] [dict size $cells] $start $end]
  }
  close $handle
}

proc report_stage_summary {file {extra {}}} {
  set cells      0
  set buffers    0
  set flops      0
  set scan_flops 0
  set taps       0
  set fillers    0
  set slvt       0
  set cell_area  0.0
  set tap_area   0.0
  set macro_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      incr taps
      set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      incr fillers
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[regexp {^(BUF|HB)} $name]} {
        incr buffers
      }
      if {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
        incr flops
      }
      if {[regexp {^SDF} $name]} {
        incr scan_flops
      }
      if {[regexp {_SL$} $name]} {
        incr slvt
      }
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

  set handle [open $file w]
  puts $handle [format "%-24s %s"     "level"           $::env(LEVEL)]
  puts $handle [format "%-24s %s"     "constraints"     $::env(SDC_FILE)]
  puts $handle [format "%-24s %.2f x %.2f" "core_um" [microns [$core dx]] [microns [$core dy]]]
  puts $handle [format "%-24s %d"     "cells"           $cells]
  puts $handle [format "%-24s %d"     "buffers"         $buffers]
  puts $handle [format "%-24s %d"     "registers"       $flops]
  puts $handle [format "%-24s %d"     "scan_flops"      $scan_flops]
  puts $handle [format "%-24s %d"     "taps"            $taps]
  puts $handle [format "%-24s %d"     "fillers"         $fillers]
  puts $handle [format "%-24s %.1f"   "slvt_pct"        [expr {100.0 * $slvt / max($cells, 1)}]]
  puts $handle [format "%-24s %.1f"   "cell_area_um2"   $cell_area]
  puts $handle [format "%-24s %.1f"   "macro_area_um2"  $macro_area]
  puts $handle [format "%-24s %.1f"   "core_area_um2"   $core_area]
  puts $handle [format "%-24s %.1f"   "utilization_pct" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  puts $handle [format "%-24s %.1f"   "wns_ps"          [worst_slack -max]]
  puts $handle [format "%-24s %.1f"   "tns_ps"          [total_negative_slack -max]]
  puts $handle [format "%-24s %.1f"   "hold_wns_ps"     [worst_slack -min]]
  puts $handle [format "%-24s %.1f"   "hold_tns_ps"     [total_negative_slack -min]]
  foreach {key value} $extra {
    puts $handle [format "%-24s %s" $key $value]
  }
  close $handle
}

# Paths at each corner, limits, skew and the summary of a stage after
# placement.
proc report_stage {stage {extra {}}} {
  set prefix $::reports/$stage
  report_design_area > ${prefix}_area.rpt
  foreach corner $::layout_corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -digits 1 > ${prefix}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -digits 1 > ${prefix}_hold_$corner.rpt
    lappend extra wns_${corner}_ps      [format %.1f [worst_slack -max -scene $corner]]
    lappend extra hold_wns_${corner}_ps [format %.1f [worst_slack -min -scene $corner]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
  report_clock_skew       -digits 1 >  ${prefix}_skew.rpt
  report_clock_skew -hold -digits 1 >> ${prefix}_skew.rpt
  report_worst_paths ${prefix}_paths.rpt 30
  report_stage_summary ${prefix}.rpt $extra
}
