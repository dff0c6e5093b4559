# =============================================================================
# clock_sinks.tcl : clock arrival at every register and macro
# =============================================================================

set name   "clocks $::env(CLOCKS_NAME)"
set design $::env(CLOCKS_DESIGN)
set table  $::env(CLOCKS_TABLE)

proc stop {text} {
  puts "FAIL $::name: $text"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    stop "no file $path"
  }
}

proc stamp {path} {
  return [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1]
}

set inputs {}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach lib $::env(CLOCKS_LIBS) {
  need_file $lib
  read_liberty $lib
}
foreach view $::env(CLOCKS_VIEWS) {
  need_file $view
  read_liberty $view
  lappend inputs $view
}

foreach netlist $::env(CLOCKS_NETLISTS) {
  need_file $netlist
  read_verilog $netlist
  lappend inputs $netlist
}
if {![link_design $design -no_black_boxes]} {
  stop "$design does not link, a cell is in no library"
}

# CLOCKS_SPEFS holds pairs of instance and file, with "-" for the design itself.
foreach {instance spef} $::env(CLOCKS_SPEFS) {
  need_file $spef
  if {$instance eq "-"} {
    set failed [catch {read_spef $spef} message]
  } else {
    set failed [catch {read_spef -path $instance $spef} message]
  }
  if {$failed} {
    stop "parasitics $spef were not read: $message"
  }
  if {$spef ni $inputs} {
    lappend inputs $spef
  }
}

# The tree is measured at its nominal delays. The views state their clock
# tree paths without derates, so the derates of the mode come off again.
set ::clock_tree_built 1
foreach sdc $::env(CLOCKS_SDC) {
  need_file $sdc
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
unset_timing_derate

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set latches [dict create]
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latches [get_full_name $pin] 1
}

set handle [open $table w]
puts $handle "design $design"
foreach path $inputs {
  puts $handle "input [stamp $path] $path"
}

foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  puts $handle [format "clock %s %.3f %s %s" [get_property $clock name] [get_property $clock period] \
                  [get_property $clock is_generated] [join $sources ,]]
}

foreach port [get_ports -quiet $::env(CLOCKS_PORTS)] {
  puts $handle [format "port %s %s %s %s %s" [get_full_name $port] \
                  [get_property $port arrival_min_rise] [get_property $port arrival_max_rise] \
                  [get_property $port slew_min_rise] [get_property $port slew_max_rise]]
}

set count 0
foreach pin [all_registers -clock_pins] {
  set full   [get_full_name $pin]
  set master [get_property [get_property $pin instance] ref_name]
  if {[dict exists $latches $full]} {
    set kind latch
  } elseif {[string match $::env(CLOCKS_PARTITIONS) $master]} {
    set kind partition
  } elseif {[string match $::env(CLOCKS_SRAMS) $master]} {
    set kind sram
  } else {
    set kind flop
  }
  set clocks [lmap clock [get_property $pin clocks] { get_property $clock name }]
  if {[llength $clocks] == 0} {
    set clocks -
  }

  # Slews matter only where a view's clock tree path is looked up
  if {$kind eq "partition"} {
    set slews [list [get_property $pin slew_min_rise] [get_property $pin slew_max_rise]]
  } else {
    set slews {- -}
  }
  puts $handle [join [list sink $full $master $kind [join $clocks ,] \
                        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
                        [get_property $pin arrival_min_fall] [get_property $pin arrival_max_fall] {*}$slews]]
  incr count
}
puts $handle "end $count"
close $handle

puts "$name: $count clock pins of registers and macros in $table"
