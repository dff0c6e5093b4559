# =============================================================================
# place.tcl : global placement, repair and legalisation
# =============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl

open_stage 4_scan

# Room beside the cells that a level names for their pins (config.tcl)
if {[info exists padded_cells]} {
  set_placement_padding -left $cell_padding -right $cell_padding \
    -masters [get_lib_cells [lmap cell $padded_cells {string cat * $cell _*}]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# A first spread without the pins gives the pin placer the cells' places.
global_placement -skip_io -density $place_density

constrain_pins
place_pins -hor_layers $pin_layer_h -ver_layers $pin_layer_v

global_placement -timing_driven -density $place_density -routability_target_rc_metric $place_rc_target

source $::env(FLOW_DIR)/scan_stitch.tcl

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Where a level names a port buffer, every input whose loads are not a lone
# buffer or inverter gets one ahead of them, and every output that logic
# drives (a register gated with the reset, say) one behind the gate. Hold
# repair buffers most inputs anyway, but not every run, and timing repair
# would take an unneeded buffer out again, so these are kept. A clock port
# whose loads are all clock pins gets the tree's root buffer instead; one
# that enters logic first (a clock multiplexer) gets a port buffer too.
proc clock_pins_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      return 0
    }
  }
  return 1
}

if {[info exists port_buffer]} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getName] in $clock_ports && [clock_pins_only $net]} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set cells {}
    foreach iterm [$net getITerms] {
      if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        lappend cells [[$iterm getInst] getMaster]
      }
    }
    if {[llength $cells] == 0} {
      continue
    }
    if {[llength $cells] == 1 && [regexp {^(BUF|INV|HB)} [[lindex $cells 0] getName]]} {
      continue
    }
    regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name ${name}_port_buffer -net_name ${name}_port]
    set_dont_touch $buffer
  }
}

# -----------------------------------------------------------------------------
# Reset branches to the ports
# -----------------------------------------------------------------------------

# Where a level names its reset synchronizers, each gate that holds an output
# low in reset takes the synchronized reset through a buffer of its own,
# straight from the synchronizer. On the shared reset tree the gate sat behind
# the hold buffers that the registers' removal checks call for, and flat
# timing missed the port budget by 25 ps.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc reset_root {net} {
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    foreach pattern $::reset_synchronizers {
      if {[string match $pattern [$inst getName]]} {
        return $net
      }
    }
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return NULL
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

if {[info exists reset_synchronizers]} {
  set branches [dict create]
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$bterm getNet]]
    if {$driver eq "NULL"} {
      continue
    }
    set gate [$driver getInst]
    if {[string match *_port_buffer* [$gate getName]]} {
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal]} {
          set driver [driver_of [$iterm getNet]]
        }
      }
      if {$driver eq "NULL"} {
        continue
      }
      set gate [$driver getInst]
    }
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set root [reset_root [$iterm getNet]]
      if {$root ne "NULL"} {
        $iterm disconnect
        $iterm connect $root
        dict lappend branches [$root getName] [$gate getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set count 0
  dict for {root pins} $branches {
    insert_buffer -buffer_cell $port_buffer -load_pins $pins \
      -buffer_name port_reset_buffer_$count -net_name port_reset_$count
    puts "reset branch $count from $root: [llength $pins] gates"
    incr count
  }
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup

# Each tie cell of the netlist, of whatever flavour, gets one per load.
set tie_ports [dict create]
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)} $master -> level]} {
    dict set tie_ports $master/[expr {$level eq "HI" ? "H" : "L"}] 1
  }
}
foreach port [dict keys $tie_ports] {
  repair_tie_fanout -separation 2 $port
}

# -----------------------------------------------------------------------------
# Legalisation
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Grid once the cells are placed
# -----------------------------------------------------------------------------

# Where a level gives a halo for it (config.tcl), the grid is built again
# around the placed cells with that halo above and below its SRAMs.
if {[info exists placed_grid_halo_y]} {
  set_voltage_domain -name CORE -power VDD -ground VSS
  pdngen -ripup
  pdngen -reset
  set sram_grid_halo_y $placed_grid_halo_y
  source $::env(FLOW_DIR)/$::env(LEVEL)/grid.tcl
  pdngen
  check_power_grid -net VDD
  check_power_grid -net VSS
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement

report_design_area                                             > $reports/5_place_area.rpt
report_checks -path_delay max -group_path_count 10 -digits 1   > $reports/5_place_setup.rpt
report_checks -path_delay min -group_path_count 5  -digits 1   > $reports/5_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_place_electrical.rpt
report_worst_paths $reports/5_place_paths.rpt 30
report_stage_summary $reports/5_place.rpt

close_stage 5_place
