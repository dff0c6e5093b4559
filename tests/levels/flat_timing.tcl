# =============================================================================
# flat_timing.tcl : rsm_top timed flat with its routed partitions
# =============================================================================

set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set report    $::env(FLAT_REPORT)
set instances {u_engine0 u_engine1 u_engine2 u_engine3}
set name      "flat $corner $mode"

# The slow corner is judged on setup, the fast one on hold.
if {$corner eq "slow"} {
  set side  max
  set check setup
} elseif {$corner eq "fast"} {
  set side  min
  set check hold
} else {
  puts "FAIL $name: unknown corner"
  exit 1
}

set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "  failed  $text"
}

proc stop {text} {
  puts "FAIL $::name: $text"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    stop "no file $path"
  }
}

proc pin_count {net} {
  if {[llength $net] == 0} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
}

# Endpoints listed by the unconstrained check, less inputs that reach nothing
proc unconstrained_endpoints {file} {
  check_setup -verbose -unconstrained_endpoints > $file
  set found {}
  set handle [open $file r]
  while {[gets $handle line] >= 0} {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
      continue
    }
    set port [get_ports -quiet $endpoint]
    if {[llength $port] && [get_property $port direction] eq "input" \
          && [pin_count [get_nets -quiet -of_objects $port]] <= 1} {
      incr ::unused_inputs
      continue
    }
    lappend found $endpoint
  }
  close $handle
  return $found
}

proc scope_of {pin_name} {
  foreach instance $::instances {
    if {[string match "$instance/*" $pin_name]} {
      return $instance
    }
  }
  return top
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
  need_file $lib
  read_liberty $lib
}

# The top's netlist comes first and the partition's second. Its one module
# serves the four instances.
foreach netlist $::env(FLAT_NETLISTS) {
  need_file $netlist
  read_verilog $netlist
}
if {![link_design rsm_top -no_black_boxes]} {
  stop "rsm_top does not link, a cell is in no library"
}

foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne "map_engine"} {
    stop "no map_engine instance $instance"
  }
  set leaves [llength [get_cells -quiet $instance/*]]
  if {$leaves == 0} {
    stop "$instance has no cells, the partition netlist was not linked into it"
  }
}
puts "$name: linked, [llength [get_cells *]] top cells, [llength [get_cells u_engine0/*]] in each partition"

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# FLAT_SPEFS holds pairs of instance and file, with "-" for the top itself.
foreach {instance spef} $::env(FLAT_SPEFS) {
  need_file $spef
  if {$instance eq "-"} {
    set failed [catch {read_spef $spef} message]
  } else {
    set failed [catch {read_spef -path $instance $spef} message]
  }
  if {$failed} {
    stop "parasitics $spef were not read: $message"
  }
  puts "$name: parasitics [expr {$instance eq "-" ? "rsm_top" : $instance}] from $spef"
}

report_parasitic_annotation -report_unannotated > $report/annotation.rpt

# Ports are driven from outside, and a driver whose net reaches no pin has
# no wire to extract, so neither needs parasitics.
set unannotated {}
set unloaded 0
set partly 0
set handle [open $report/annotation.rpt r]
while {[gets $handle line] >= 0} {
  if {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
    set partly $count
  } elseif {[regexp {^ (\S+)$} $line -> pin_name] && [string first / $pin_name] >= 0} {
    if {[pin_count [get_nets -quiet -of_objects [get_pins $pin_name]]] <= 1} {
      incr unloaded
    } else {
      lappend unannotated $pin_name
    }
  }
}
close $handle

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the clock tree, which the
# routed design has, and every clock is timed through its tree.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  need_file $sdc
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

puts "$name: checks"

if {[llength $unannotated] || $partly} {
  fail "[llength $unannotated] drivers without parasitics, $partly in part: [lrange $unannotated 0 4]"
} else {
  puts "  ok      every loaded driver inside the design has parasitics, $unloaded drive nothing"
}

set wns [expr {[worst_slack -$side] + 0.0}]
set tns [expr {[total_negative_slack -$side] + 0.0}]
set violating [llength [find_timing_paths -path_delay $side -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max -0.0001]]
set summary [format "%s WNS %.1f ps, TNS %.1f ps, %d endpoints below zero" $check $wns $tns $violating]
if {$wns < 0} {
  fail $summary
} else {
  puts "  ok      $summary"
}

# -----------------------------------------------------------------------------
# Paths across the partition boundary
# -----------------------------------------------------------------------------

report_checks -path_delay $side -group_path_count 10 -sort_by_slack -fields {slew capacitance} \
  -digits 1 > $report/worst_$check.rpt

# Worst endpoint of each level, the partitions one by one
set worst [dict create]
foreach path_end [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1] {
  set scope [scope_of [get_full_name [get_property $path_end endpoint]]]
  set slack [get_property $path_end slack]
  if {![dict exists $worst $scope] || $slack < [dict get $worst $scope]} {
    dict set worst $scope $slack
  }
}
puts "  worst   [join [lmap scope [concat top $instances] {
  expr {[dict exists $worst $scope] ? [format "%s %.1f" $scope [dict get $worst $scope]] : "$scope none"}
}] {, }] ps"

set boundary [lmap instance $instances { string cat $instance /* }]
set inputs   [get_pins -quiet -filter "direction == input" $boundary]
set outputs  [get_pins -quiet -filter "direction == output" $boundary]
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
  stop "no partition pins found"
}
report_checks -through [concat $inputs $outputs] -path_delay $side -group_path_count 5 -sort_by_slack \
  -fields {slew capacitance} -digits 1 > $report/crossing_$check.rpt

# The worst paths into the partitions and out of them, each direction on
# its own, since the scan paths out of the partitions fill the first places
set handle [open $report/crossing.txt w]
puts $handle [format "%-9s %-22s %-60s %s" slack_ps scopes startpoint endpoint]
foreach {direction pins} [list into $inputs "out of" $outputs] {
  set crossing {}
  foreach path_end [find_timing_paths -through $pins -path_delay $side -group_path_count 25 \
                      -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    lappend crossing [list [get_property $path_end slack] [scope_of $start] [scope_of $end] $start $end]
  }
  if {[llength $crossing] == 0} {
    fail "no timed path $direction the partitions"
    continue
  }
  set crossing [lsort -real -index 0 $crossing]
  foreach path [lrange $crossing 0 24] {
    lassign $path slack from to start end
    puts $handle [format "%-9.1f %-22s %-60s %s" $slack "$from > $to" $start $end]
  }
  lassign [lindex $crossing 0] slack from to start end
  puts [format "  across  %-7s %-9.1f %-22s %-60s %s" $direction $slack "$from > $to" $start $end]
}
close $handle

# -----------------------------------------------------------------------------
# Unconstrained endpoints
# -----------------------------------------------------------------------------

# The functional modes cut every path from the chain inputs by a false path,
# which the timer counts as unconstrained. Endpoints that are constrained
# once those false paths are taken back were cut, not forgotten. This runs
# last, because it changes the constraints.
set unused_inputs 0
set loose [unconstrained_endpoints $report/unconstrained.rpt]
set cut 0
if {[llength $loose] && [llength $::env(FLAT_CUT_PORTS)]} {
  unset_path_exceptions -from [get_ports $::env(FLAT_CUT_PORTS)]
  set unused_inputs 0
  set still [unconstrained_endpoints $report/unconstrained_uncut.rpt]
  set before [llength $loose]
  set loose [lmap endpoint $loose { expr {$endpoint in $still ? $endpoint : [continue]} }]
  set cut [expr {$before - [llength $loose]}]
}
set note "$unused_inputs unused inputs and $cut pins behind cut chain inputs aside"
if {[llength $loose]} {
  fail "[llength $loose] unconstrained endpoints: [lrange $loose 0 4], $note"
} else {
  puts "  ok      no unconstrained endpoint, $note"
}

if {[llength $failures]} {
  puts "FAIL $name: [llength $failures] checks failed, $summary"
  exit 1
}
puts "PASS $name: $summary"
