# =============================================================================
# check_floorplan.tcl : placed floorplan and layers against the plan
# =============================================================================

set level       $::env(LEVEL)
set placed_def  $::env(FLOORPLAN_DEF)
set config_file $::env(FLOORPLAN_CONFIG)
set routed_def  [expr {[info exists ::env(FLOORPLAN_ROUTED)] ? $::env(FLOORPLAN_ROUTED) : ""}]

# Targets of the requirements, kept here rather than taken from the flow,
# so that a changed setting is caught.
set target_utilization 0.63
set channel_limit      12.0
set monitor_size       40.0
set monitor_layers     {M1 M2 M3 M4 M5 M6 M7}
set top_layer          [dict create map_engine 6 rsm_top 7]
# Event stream and refill on the north edge
set north_ports        {ev_* refill_*}

# Geometry compares within a thousandth of a micron, the database unit.
set tolerance          0.001

set checks   0
set failures 0

proc verdict {ok text} {
  incr ::checks
  if {$ok} {
    puts "  ok      $text"
  } else {
    incr ::failures
    puts "  failed  $text"
  }
}

# The first few names of a list, for a message.
proc listed {names} {
  if {[llength $names] == 0} {
    return ""
  }
  set shown [join [lrange $names 0 4] {, }]
  if {[llength $names] > 5} {
    append shown ", ..."
  }
  return ": $shown"
}

proc block {} {
  return [ord::get_db_block]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc read_design {def} {
  if {![file exists $def]} {
    error "no layout $def"
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
    if {![file exists $lef]} {
      error "no LEF $lef"
    }
    read_lef $lef
  }
  read_def $def
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc inside {inner outer} {
  lassign $inner x1 y1 x2 y2
  lassign $outer X1 Y1 X2 Y2
  set t $::tolerance
  return [expr {$x1 >= $X1 - $t && $y1 >= $Y1 - $t && $x2 <= $X2 + $t && $y2 <= $Y2 + $t}]
}

proc overlaps {first second} {
  lassign $first x1 y1 x2 y2
  lassign $second X1 Y1 X2 Y2
  set t $::tolerance
  return [expr {$x1 < $X2 - $t && $X1 < $x2 - $t && $y1 < $Y2 - $t && $Y1 < $y2 - $t}]
}

# Side of an instance that holds every one of its signal pins, as placed:
# west, east or mixed.
proc pin_side {inst} {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set west 0
  set east 0
  set other 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
    if {$px1 - $x1 < 1.0} {
      incr west
    } elseif {$x2 - $px2 < 1.0} {
      incr east
    } else {
      incr other
    }
  }
  if {$west && !$east && !$other} {
    return west
  }
  if {$east && !$west && !$other} {
    return east
  }
  return "mixed ($west west, $east east, $other elsewhere)"
}

# Highest routing level in a layer range such as M2-M6.
proc range_top {range} {
  if {![regexp {^M([0-9]+)-M([0-9]+)$} $range -> bottom top]} {
    error "cannot read the layer range '$range'"
  }
  return $top
}

proc layer_level {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    error "cannot read the layer name '$name'"
  }
  return $number
}

# -----------------------------------------------------------------------------
# Settings of the flow
# -----------------------------------------------------------------------------

# The level's settings are read in an interpreter of their own, so that
# their procedures and variables stay apart from this script.
interp create settings
if {![file exists $config_file]} {
  error "no settings file $config_file"
}
settings eval [list source $config_file]

proc setting {name} {
  if {![settings eval [list info exists $name]]} {
    error "the flow settings have no $name"
  }
  return [settings eval [list set $name]]
}

# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

proc check_partition {} {
  set die  [box_um [[block] getDieArea]]
  set core [box_um [[block] getCoreArea]]
  lassign $core core_x1 core_y1 core_x2 core_y2
  set core_width  [expr {$core_x2 - $core_x1}]
  set core_height [expr {$core_y2 - $core_y1}]
  set core_area   [expr {$core_width * $core_height}]

  # Starting utilization
  set utilization [setting utilization]
  verdict [expr {abs($utilization - $::target_utilization) < 1e-9}] \
    "flow setting utilization $utilization, target $::target_utilization"

  set macro_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }

  # Cell area of the synthesized netlist, each flop that the placed design
  # holds as a scan flop counted at the area of its scan twin.
  set placed [dict create]
  foreach inst [[block] getInsts] {
    dict set placed [plain [$inst getName]] [[$inst getMaster] getName]
  }
  set synth_file $::env(FLOORPLAN_SYNTH)
  if {![file exists $synth_file]} {
    error "no synthesized netlist $synth_file"
  }
  set handle [open $synth_file r]
  set cell_area 0.0
  set cells 0
  set scan_flops 0
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($} $line -> master_name inst_name]} {
      continue
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      close $handle
      error "no LEF master for $master_name in $synth_file"
    }
    if {[$master isBlock]} {
      continue
    }
    set name [plain $inst_name]
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]
        && [dict exists $placed $name] && [string match SDF* [dict get $placed $name]]} {
      set master [[ord::get_db] findMaster SDF${edge}x${drive}_$flavour]
      incr scan_flops
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr cells
  }
  close $handle
  verdict [expr {$cells > 0 && $scan_flops > 0}] \
    "synthesized netlist read: $cells cells, $scan_flops of them placed as scan flops"

  set measured [expr {($cell_area + $macro_area) / $core_area}]
  set width_step [setting width_step]
  set lowest [expr {$::target_utilization * ($core_width - $width_step) / $core_width}]
  verdict [expr {$measured > $lowest - 1e-6 && $measured <= $::target_utilization + 1e-6}] \
    [format "starting utilization %.3f%% (cells %.1f um2, macros %.1f um2, core %.2f x %.2f um), %.3f%% to %.1f%% within the %.3f um width step" \
       [expr {100 * $measured}] $cell_area $macro_area $core_width $core_height \
       [expr {100 * $lowest}] [expr {100 * $::target_utilization}] $width_step]

  # The floorplan stage prints its own figures in its log.
  set log_file $::env(FLOORPLAN_LOG)
  if {![file exists $log_file]} {
    error "no floorplan log $log_file"
  }
  set handle [open $log_file r]
  set text [read $handle]
  close $handle
  if {![regexp {outline: cells ([0-9.]+) um2 with scan flops, macros ([0-9.]+) um2, core ([0-9.]+) x ([0-9.]+) um \(([0-9.]+)%\)} \
          $text -> log_cells log_macros log_width log_height log_percent]} {
    error "no outline line in $log_file"
  }
  verdict [expr {abs($log_cells - $cell_area) <= 1.0 && abs($log_macros - $macro_area) <= 1.0
                 && abs($log_width - $core_width) <= 0.01 && abs($log_height - $core_height) <= 0.01
                 && abs($log_percent - 100 * $measured) <= 0.06}] \
    "floorplan log agrees: cells $log_cells um2, macros $log_macros um2, core $log_width x $log_height um, $log_percent%"

  # Histogram banks
  set banks [instances_of [setting bank_macro]]
  verdict [expr {[setting bank_macro] eq "fakeram_256x64" && [llength $banks] == 16}] \
    "[llength $banks] histogram macros of [setting bank_macro]"
  set outside {}
  set columns [dict create]
  foreach inst $banks {
    set box [box_um [$inst getBBox]]
    if {![inside $box $core]} {
      lappend outside [plain [$inst getName]]
    }
    dict lappend columns [format %.3f [lindex $box 0]] $inst
  }
  verdict [expr {[llength $outside] == 0}] "histogram macros inside the core, [llength $outside] outside[listed $outside]"

  set xs [lsort -real [dict keys $columns]]
  set sizes [lmap x $xs {llength [dict get $columns $x]}]
  verdict [expr {[llength $xs] == 4 && $sizes eq {4 4 4 4}}] \
    "histogram macros in four columns of four (columns at x [join $xs {, }] um hold [join $sizes {, }])"

  set expected {MY R0 MY R0}
  set facing   {east west east west}
  set index 0
  foreach x $xs {
    set orientations [lsort -unique [lmap inst [dict get $columns $x] {$inst getOrient}]]
    set sides        [lsort -unique [lmap inst [dict get $columns $x] {pin_side $inst}]]
    verdict [expr {$orientations eq [lindex $expected $index] && $sides eq [lindex $facing $index]}] \
      "bank column $index at x $x um: orientation $orientations (expected [lindex $expected $index]), pins $sides (expected [lindex $facing $index])"
    incr index
  }

  # Seed logs
  set logs [instances_of [setting seed_log_macro]]
  set outside {}
  foreach inst $logs {
    if {![inside [box_um [$inst getBBox]] $core]} {
      lappend outside [plain [$inst getName]]
    }
  }
  verdict [expr {[setting seed_log_macro] eq "fakeram7_128x64" && [llength $logs] == 2 && [llength $outside] == 0}] \
    "[llength $logs] seed-log macros of [setting seed_log_macro], [llength $outside] outside the core[listed $outside]"

  # Pins
  set die_east [lindex $die 2]
  set ports 0
  set astray {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    set boxes 0
    set on_edge 1
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr boxes
        if {abs([um [$box xMax]] - $die_east) > $::tolerance} {
          set on_edge 0
        }
      }
    }
    if {!$boxes || !$on_edge} {
      lappend astray [plain [$bterm getName]]
    }
  }
  verdict [expr {$ports > 0 && [llength $astray] == 0 && [setting pin_edge] eq "right"}] \
    "$ports signal ports, [llength $astray] off the east edge[listed $astray]"
}

# -----------------------------------------------------------------------------
# Top level
# -----------------------------------------------------------------------------

proc check_top {} {
  set die  [box_um [[block] getDieArea]]
  set core [box_um [[block] getCoreArea]]
  lassign $die die_x1 die_y1 die_x2 die_y2
  set core_middle [expr {([lindex $core 1] + [lindex $core 3]) / 2}]

  # Partitions
  set places {
    u_engine0 north west R0
    u_engine1 north east MY
    u_engine2 south west R0
    u_engine3 south east MY
  }
  set engines [instances_of [setting partition_master]]
  verdict [expr {[setting partition_master] eq "map_engine" && [llength $engines] == 4}] \
    "[llength $engines] partitions of [setting partition_master]"
  set boxes [dict create]
  foreach {name row side orientation} $places {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      verdict 0 "partition $name present"
      continue
    }
    dict set boxes $name [box_um [$inst getBBox]]
    set facing [expr {$side eq "west" ? "east" : "west"}]
    set pins   [pin_side $inst]
    verdict [expr {[$inst getOrient] eq $orientation && $pins eq $facing}] \
      "$name ($row $side): orientation [$inst getOrient] (expected $orientation), pins $pins (expected $facing, the spine)"
  }
  if {[dict size $boxes] != 4} {
    return
  }
  lassign [dict get $boxes u_engine0] nw_x1 nw_y1 nw_x2 nw_y2
  lassign [dict get $boxes u_engine1] ne_x1 ne_y1 ne_x2 ne_y2
  lassign [dict get $boxes u_engine2] sw_x1 sw_y1 sw_x2 sw_y2
  lassign [dict get $boxes u_engine3] se_x1 se_y1 se_x2 se_y2
  verdict [expr {$nw_x2 < $ne_x1 && $sw_x2 < $se_x1 && $sw_y2 < $nw_y1 && $se_y2 < $ne_y1}] \
    "partitions in a 2 x 2 array, u_engine0 north-west to u_engine3 south-east"
  set west_channel [expr {$nw_y1 - $sw_y2}]
  set east_channel [expr {$ne_y1 - $se_y2}]
  verdict [expr {$west_channel >= 0 && $west_channel <= $::channel_limit + $::tolerance
                 && $east_channel >= 0 && $east_channel <= $::channel_limit + $::tolerance}] \
    [format "channel between north and south partitions %.3f um west, %.3f um east, limit %.1f um" \
       $west_channel $east_channel $::channel_limit]

  set spine_x1 [expr {max($nw_x2, $sw_x2)}]
  set spine_x2 [expr {min($ne_x1, $se_x1)}]
  set spine    [list $spine_x1 [lindex $core 1] $spine_x2 [lindex $core 3]]
  set spine_centre [expr {($spine_x1 + $spine_x2) / 2}]

  # Monitor keep-out
  set keepouts {}
  foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} {
      set box [box_um [$blockage getBBox]]
      lassign $box x1 y1 x2 y2
      if {abs($x2 - $x1 - $::monitor_size) <= $::tolerance && abs($y2 - $y1 - $::monitor_size) <= $::tolerance} {
        lappend keepouts $box
      }
    }
  }
  verdict [expr {[llength $keepouts] == 1 && abs([setting monitor_size] - $::monitor_size) < 1e-9}] \
    "[llength $keepouts] hard placement blockage of $::monitor_size x $::monitor_size um"
  if {[llength $keepouts] != 1} {
    return
  }
  set keepout [lindex $keepouts 0]
  lassign $keepout kx1 ky1 kx2 ky2
  set kx [expr {($kx1 + $kx2) / 2}]
  set ky [expr {($ky1 + $ky2) / 2}]

  set blocked {}
  foreach obstruction [[block] getObstructions] {
    set box [$obstruction getBBox]
    if {[inside $keepout [box_um $box]]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set missing {}
  foreach layer $::monitor_layers {
    if {$layer ni $blocked} {
      lappend missing $layer
    }
  }
  verdict [expr {[llength $missing] == 0 && [setting monitor_layers] eq $::monitor_layers}] \
    "routing obstructions over the keep-out on [join [lsort -unique $blocked] { }], [llength $missing] of $::monitor_layers missing[listed $missing]"

  set south_middle [expr {([lindex $core 1] + $core_middle) / 2}]
  verdict [expr {[inside $keepout $spine] && $ky2 <= $core_middle && abs($kx - $spine_centre) <= 1.0
                 && abs($ky - $south_middle) <= 5.0}] \
    [format "keep-out centred at %.2f, %.2f um, in the middle of the spine's south half (%.2f, %.2f um)" \
       $kx $ky $spine_centre $south_middle]

  set intruders {}
  foreach inst [[block] getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keepout]} {
      lappend intruders [plain [$inst getName]]
    }
  }
  verdict [expr {[llength $intruders] == 0}] \
    "[llength $intruders] instances inside the keep-out[listed $intruders]"

  # Position lists
  set poslists [instances_of [setting poslist_macro]]
  set wrong {}
  set columns [dict create]
  foreach inst $poslists {
    set box [box_um [$inst getBBox]]
    set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    set facing [expr {$centre < $spine_centre ? "east" : "west"}]
    dict lappend columns [format %.3f [lindex $box 0]] $inst
    if {![inside $box $spine] || [pin_side $inst] ne $facing} {
      lappend wrong "[plain [$inst getName]] ([pin_side $inst])"
    }
  }
  set sizes [lmap x [lsort -real [dict keys $columns]] {llength [dict get $columns $x]}]
  verdict [expr {[setting poslist_macro] eq "fakeram7_256x256" && [llength $poslists] == 8
                 && $sizes eq {4 4} && [llength $wrong] == 0}] \
    "[llength $poslists] position-list macros in the spine in columns of [join $sizes { and }] with pins towards the middle, [llength $wrong] astray[listed $wrong]"

  # Directories stand back to back, so each has its pins towards the
  # position-list column on its side. Their backs keep a gap of one halo
  # (1.08 um), because both carry M4 shapes up to the edge.
  set directories [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} [instances_of [setting directory_macro]]]
  set ok [expr {[setting directory_macro] eq "fakeram7_2048x39" && [llength $directories] == 2}]
  set sides {}
  if {$ok} {
    lassign $directories west east
    set west_box [box_um [$west getBBox]]
    set east_box [box_um [$east getBBox]]
    set sides [list [pin_side $west] [pin_side $east]]
    set gap [expr {[lindex $east_box 0] - [lindex $west_box 2]}]
    set ok [expr {[inside $west_box $spine] && [inside $east_box $spine]
                  && [lindex $west_box 1] >= $core_middle - $::tolerance
                  && [lindex $east_box 1] >= $core_middle - $::tolerance
                  && $gap >= -$::tolerance && $gap <= 2.16
                  && $sides eq {west east}
                  && [lindex $west_box 1] >= $ky2 && [lindex $east_box 1] >= $ky2}]
  }
  verdict $ok \
    "[llength $directories] directory macros back to back in the north half of the spine, pins [expr {[llength $sides] ? [join $sides { and }] : {unknown}}] (expected west and east)"

  # Ports
  set north_setting [setting north_ports]
  set wrong {}
  set ports 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    set name [plain [$bterm getName]]
    set north 0
    foreach pattern $::north_ports {
      if {[string match $pattern $name]} {
        set north 1
      }
    }
    set boxes 0
    set placed 1
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        incr boxes
        lassign [box_um $box] x1 y1 x2 y2
        set on_edge [expr {$north ? abs($y2 - $die_y2) <= $::tolerance : abs($y1 - $die_y1) <= $::tolerance}]
        if {!$on_edge || $x1 < $spine_x1 - $::tolerance || $x2 > $spine_x2 + $::tolerance} {
          set placed 0
        }
      }
    }
    if {!$boxes || !$placed} {
      lappend wrong "$name ([expr {$north ? {north} : {south}}])"
    }
  }
  verdict [expr {$ports > 0 && [llength $wrong] == 0 && [lsort $north_setting] eq [lsort $::north_ports]}] \
    "$ports signal ports, event and refill on the north edge and the rest on the south edge within the spine, [llength $wrong] astray[listed $wrong]"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

proc check_layer_settings {} {
  set limit [dict get $::top_layer $::level]
  set signal [range_top [setting signal_layers]]
  set clock  [range_top [setting clock_layers]]
  set pins   [expr {max([layer_level [setting pin_layer_h]], [layer_level [setting pin_layer_v]])}]
  verdict [expr {$signal == $limit && $clock <= $limit && $pins <= $limit}] \
    "flow settings route signals on [setting signal_layers], clocks on [setting clock_layers], pins on [setting pin_layer_h] and [setting pin_layer_v], top layer M$limit"
}

proc check_wires {} {
  set limit   [dict get $::top_layer $::level]
  set decoder [odb::dbWireDecoder]
  set paths   [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                 $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
  set routed  0
  set highest 0
  set above   {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr routed
    set top 0
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } elseif {$opcode in $paths} {
        set layer [$decoder getLayer]
      } else {
        continue
      }
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
    set highest [expr {max($highest, $top)}]
    if {$top > $limit} {
      lappend above [plain [$net getName]]
    }
  }
  verdict [expr {$routed > 0 && [llength $above] == 0}] \
    "$routed routed signal nets, highest layer M$highest, [llength $above] above M$limit[listed $above]"
}

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

set status [catch {
  puts "floorplan $level: $placed_def"
  read_design $placed_def
  if {$level eq "map_engine"} {
    check_partition
  } elseif {$level eq "rsm_top"} {
    check_top
  } else {
    error "unknown level $level"
  }
  check_layer_settings

  # Wires are checked on the routed layout once there is one.
  if {$routed_def ne ""} {
    puts "floorplan $level: wires of $routed_def"
    ord::clear
    read_design $routed_def
    check_wires
  } else {
    puts "floorplan $level: no routed layout, wires not checked"
  }
} message]

if {$status} {
  puts "FAIL floorplan $level: the check stopped: $message"
  exit 1
}
if {$failures} {
  puts "FAIL floorplan $level: $failures of $checks checks failed"
  exit 1
}
puts "PASS floorplan $level: $checks checks"
exit 0
