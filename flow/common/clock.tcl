# =============================================================================
# clock.tcl : SRAM clock pins and the register tree
# =============================================================================

# The tree builder gives macros a tree of their own, which clocks the SRAMs
# well ahead of the registers and costs hold buffers on every SRAM input.
# Their clock pins therefore leave the clock net while the tree is built, and
# are hung on the register tree afterwards.

proc is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Disconnects the pin of every macro whose master matches the pattern and
# returns {instance pin net} for each.
proc detach_macro_clocks {pattern pin} {
  set detached {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match $pattern [$master getName]]} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend detached [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
  return $detached
}

# Nets below a clock net, through repeaters, that reach register clock pins.
proc register_leaves {root} {
  set leaves {}
  set seen   [dict create]
  set queue  [list $root]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[is_register [$inst getMaster]]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Gives each detached pin a buffer of its own, fed from the input net of the
# nearest leaf buffer, so that the macro is clocked at the depth of the
# registers around it. An SRAM clock pin loads like two dozen flops, so it
# is not simply added to a leaf net, which would slow that leaf's edge. The
# buffer goes just outside the macro's edge at the pin, and legalisation
# finds its site.
proc hang_on_register_tree {detached buffer_master report} {
  set handle [open $report w]
  puts $handle [format "%-48s %-32s %-28s %8s" "macro" "parent net" "buffer" "away_um"]
  set leaves [dict create]
  set gap    [expr {round(2.0 * [[block] getDbUnitsPerMicron])}]
  set index  0
  foreach entry $detached {
    lassign $entry inst_name pin net_name
    if {![dict exists $leaves $net_name]} {
      set root [[block] findNet $net_name]
      if {$root eq "NULL"} {
        error "clock net $net_name is gone after the tree"
      }
      dict set leaves $net_name [register_leaves $root]
    }

    set macro [[block] findInst $inst_name]
    set iterm [$macro findITerm $pin]
    lassign [centre_of [$iterm getBBox]] pin_x pin_y
    set best      NULL
    set best_away 0
    foreach leaf [dict get $leaves $net_name] {
      set driver [net_driver $leaf]
      if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
        continue
      }
      lassign [centre_of [[$driver getInst] getBBox]] x y
      set away [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "NULL" || $away < $best_away} {
        set best      [$driver getInst]
        set best_away $away
      }
    }
    if {$best eq "NULL"} {
      error "no leaf buffer of $net_name for $inst_name/$pin"
    }
    set parent [[signal_iterm $best 0] getNet]

    set master [[ord::get_db] findMaster $buffer_master]
    set buffer [odb::dbInst_create [block] $master sram_clock_buffer_$index]
    set net    [odb::dbNet_create [block] sram_clock_$index]
    $net setSigType CLOCK
    [signal_iterm $buffer 0] connect $parent
    [signal_iterm $buffer 1] connect $net
    $iterm connect $net

    set box [$macro getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - $gap - [$master getWidth]}]
    } else {
      set x [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED

    puts $handle [format "%-48s %-32s %-28s %8.1f" $inst_name [$parent getName] [$buffer getName] [microns $best_away]]
    incr index
  }
  close $handle
}

# -----------------------------------------------------------------------------
# Balance between clocks
# -----------------------------------------------------------------------------

# The net into the first gate below a clock port, past any repeaters that
# the tree put on the way, and that gate.
proc gate_input {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set queue [list [$bterm getNet]]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set output [signal_iterm $inst 1]
      if {$output eq "NULL" || [is_register [$inst getMaster]]} {
        continue
      }
      if {[is_repeater [$inst getMaster]]} {
        lappend queue [$output getNet]
      } else {
        return [list $net $inst]
      }
    }
  }
  error "no gate below port $port"
}

# Delays a clock between its port and the first gate below it, a root
# multiplexer, by a chain of buffers, until the mean arrival at the clock's
# registers comes within the tolerance of the reference clock's at the given
# corner. The other input of the multiplexer, which the tree builder has
# balanced on its own, keeps its timing.
proc balance_clock {port clock reference corner cell tolerance report} {
  lassign [gate_input $port] net gate
  lassign [centre_of [$gate getBBox]] x y
  set location [list [microns $x] [microns $y]]

  estimate_parasitics -placement
  set target  [mean_clock_arrival $reference $corner]
  set before  [mean_clock_arrival $clock $corner]
  set arrival $before
  set added   0
  while {$target - $arrival > $tolerance} {
    if {$added >= 40} {
      error "balance_clock: $clock still [expr {$target - $arrival}] early after $added buffers"
    }
    # Ahead of the net's loads rather than after its driver, which may be a
    # port buffer that the flow keeps untouched.
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    # The net keeps its driver, so the next buffer goes ahead of this one.
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name ${clock}_balance -net_name ${clock}_balance
    incr added
    estimate_parasitics -placement
    set arrival [mean_clock_arrival $clock $corner]
  }

  set handle [open $report w]
  puts $handle [format "%-12s %-12s %-10s %10s %10s %10s %6s" \
    clock reference corner before_ps after_ps target_ps added]
  puts $handle [format "%-12s %-12s %-10s %10.1f %10.1f %10.1f %6d" \
    $clock $reference $corner $before $arrival $target $added]
  close $handle
}

# -----------------------------------------------------------------------------
# Partition clock pins
# -----------------------------------------------------------------------------

# Midway between the early and the late arrival of the clock's rising edge,
# as the port budgets take it.
proc clock_pin_arrival {pin_name clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $pin_name]}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at $pin_name"
  }
  return [expr {($early + $late) / 2.0}]
}

# The drive strength, of those named, that brings the pin nearest the
# target, given to the buffer that drives it.
proc tune_clock_buffer {inst cells pin_name clock target corner} {
  set best_master [$inst getMaster]
  set best_error  Inf
  foreach name $cells {
    set master [[ord::get_db] findMaster $name]
    $inst swapMaster $master
    estimate_parasitics -placement
    set error [expr {abs([clock_pin_arrival $pin_name $clock $corner] - $target)}]
    if {$error < $best_error} {
      set best_master $master
      set best_error  $error
    }
  }
  $inst swapMaster $best_master
  estimate_parasitics -placement
  return [clock_pin_arrival $pin_name $clock $corner]
}

# Brings the clock pin of a partition to the target arrival at the given
# corner. The tree builder drives each pin from a buffer beside it, at the
# end of a long wire from the branch above. A late pin gets that buffer
# moved up the wire, where it splits the wire in two, and a stronger drive;
# an early pin gets buffers ahead of it. The drive strength and place that
# come nearest the target are kept.
proc balance_partition_clock {inst_name pin clock target corner leaf_cells pad_cells tolerance handle} {
  set inst     [[block] findInst $inst_name]
  set iterm    [$inst findITerm $pin]
  set pin_name $inst_name/$pin
  set scale    [[block] getDbUnitsPerMicron]

  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set box [$inst getBBox]
  set gap [expr {round(2.0 * $scale)}]
  set west [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x}]
  set x [expr {$west ? [$box xMin] - $gap : [$box xMax] + $gap}]
  set location [list [microns $x] [microns $pin_y]]

  estimate_parasitics -placement
  set before  [clock_pin_arrival $pin_name $clock $corner]
  set arrival $before
  set leaf    [[net_driver [$iterm getNet]] getInst]
  set moved   0.0

  # Late pin
  if {$arrival - $target > $tolerance} {
    set loads 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    set parent [net_driver [[signal_iterm $leaf 0] getNet]]
    if {$loads != 1 || $parent eq "NULL"} {
      error "balance_partition_clock: $pin_name is not driven by a buffer of its own"
    }
    lassign [centre_of [[$parent getInst] getBBox]] from_x from_y
    lassign [$leaf getLocation] leaf_x leaf_y
    set best [list [expr {abs($arrival - $target)}] 0.0 [$leaf getMaster]]
    foreach share {0.1 0.2 0.3 0.4 0.5 0.6} {
      $leaf setLocation [expr {round($leaf_x + $share * ($from_x - $leaf_x))}] \
        [expr {round($leaf_y + $share * ($from_y - $leaf_y))}]
      foreach name $leaf_cells {
        $leaf swapMaster [[ord::get_db] findMaster $name]
        estimate_parasitics -placement
        set trial [clock_pin_arrival $pin_name $clock $corner]
        if {abs($trial - $target) < [lindex $best 0]} {
          set best [list [expr {abs($trial - $target)}] $share [$leaf getMaster]]
        }
      }
    }
    lassign $best error moved master
    $leaf swapMaster $master
    $leaf setLocation [expr {round($leaf_x + $moved * ($from_x - $leaf_x))}] \
      [expr {round($leaf_y + $moved * ($from_y - $leaf_y))}]
    estimate_parasitics -placement
    set arrival [clock_pin_arrival $pin_name $clock $corner]
    puts "balance_partition_clock: $pin_name driven by [$master getName], [format %.0f [expr {100 * $moved}]]% up the wire, at [format %.1f $arrival] ps"
  }

  # Early pin, first by a weaker leaf, then padded while a buffer brings it
  # nearer
  if {$target - $arrival > $tolerance} {
    set arrival [tune_clock_buffer $leaf $leaf_cells $pin_name $clock $target $corner]
  }
  set added 0
  while {$target - $arrival > $tolerance} {
    if {$added >= 20} {
      error "balance_partition_clock: $pin_name still [expr {$target - $arrival}] ps early after $added buffers"
    }
    insert_buffer -buffer_cell [lindex $pad_cells 0] -load_pins [list $pin_name] -location $location \
      -buffer_name ${inst_name}_clock_pad -net_name ${inst_name}_clock_pad
    set pad   [[net_driver [$iterm getNet]] getInst]
    set trial [tune_clock_buffer $pad $pad_cells $pin_name $clock $target $corner]
    if {abs($trial - $target) >= abs($arrival - $target)} {
      remove_buffers [list [$pad getName]]
      estimate_parasitics -placement
      break
    }
    incr added
    set leaf    $pad
    set arrival $trial
  }

  puts $handle [format "%-12s %-10s %10.1f %10.1f %10.1f %6d %6.0f  %s" $inst_name $corner \
    $before $arrival $target $added [expr {100 * $moved}] [[$leaf getMaster] getName]]
}

# Mean arrival of a clock over the registers of a branch clock and over
# all its other registers, macros left out
proc branch_arrivals {clock branch corner} {
  set branch_pins [dict create]
  foreach pin [all_registers -clock $branch -edge_triggered -clock_pins] {
    dict set branch_pins [get_full_name $pin] 1
  }
  set inside  {}
  set outside {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set name    [get_full_name $pin]
    set arrival [clock_pin_arrival $name $clock $corner]
    if {[dict exists $branch_pins $name]} {
      lappend inside $arrival
    } else {
      lappend outside $arrival
    }
  }
  if {![llength $inside] || ![llength $outside]} {
    error "branch_arrivals: no registers of $clock inside or outside $branch"
  }
  return [list [expr {[tcl::mathop::+ {*}$inside] / [llength $inside]}] \
               [expr {[tcl::mathop::+ {*}$outside] / [llength $outside]}]]
}

# Takes buffers out of the chain that the tree builder put between a
# clock's port buffer and the root multiplexer of another clock's branch,
# while the branch's registers come more than the tolerance after the
# clock's other registers, less the lead, at the given corner. A removal
# that overshoots further than it gains is put back.
proc trim_clock_branch {clock branch corner lead tolerance report} {
  lassign [gate_input $branch] branch_net gate
  set port_net [[[block] findBTerm $clock] getNet]

  set chain {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net   [$iterm getNet]
    set found {}
    while {true} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_repeater [[$driver getInst] getMaster]]} {
        break
      }
      set above [[signal_iterm [$driver getInst] 0] getNet]
      if {$above eq $port_net} {
        set chain $found
        break
      }
      lappend found [$driver getInst]
      set net $above
    }
    if {[llength $chain]} {
      set input $iterm
      break
    }
  }
  if {![llength $chain]} {
    error "trim_clock_branch: no buffer chain from $clock into the root of $branch"
  }

  estimate_parasitics -placement
  lassign [branch_arrivals $clock $branch $corner] inside outside
  set before  [expr {$inside - $outside + $lead}]
  set late    $before
  set removed 0
  while {$late > $tolerance && [llength $chain]} {
    set buffer [lindex $chain 0]
    set chain  [lrange $chain 1 end]
    set master [[$buffer getMaster] getName]
    lassign [centre_of [$buffer getBBox]] x y
    remove_buffers [list [$buffer getName]]
    estimate_parasitics -placement
    lassign [branch_arrivals $clock $branch $corner] inside outside
    set trial [expr {$inside - $outside + $lead}]
    if {abs($trial) > $late} {
      set pin [[$input getInst] getName]/[[$input getMTerm] getName]
      insert_buffer -buffer_cell $master -load_pins [list $pin] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name ${clock}_branch -net_name ${clock}_branch
      estimate_parasitics -placement
      lassign [branch_arrivals $clock $branch $corner] inside outside
      set late [expr {$inside - $outside + $lead}]
      break
    }
    incr removed
    set late $trial
  }

  set handle [open $report w]
  puts $handle [format "%-10s %-10s %-8s %10s %10s %8s %6s" clock branch corner late_ps after_ps left removed]
  puts $handle [format "%-10s %-10s %-8s %10.1f %10.1f %8d %6d" $clock $branch $corner $before $late [llength $chain] $removed]
  close $handle
}

# Delays the rest of the tree at the branch nets from which the partitions'
# leaf buffers hang, by one buffer ahead of every other load there, so that
# the top registers move later against the partitions. The buffers share one
# drive strength, the one that brings the partitions' mean lateness nearest
# zero. Returns the new target of the partition pins.
proc delay_top_branches {instances pin clock corner insertion lead cells report} {
  set branches [dict create]
  set leaves   {}
  foreach inst_name $instances {
    set leaf [[net_driver [[[[block] findInst $inst_name] findITerm $pin] getNet]] getInst]
    set leaf_input [signal_iterm $leaf 0]
    lappend leaves [$leaf getName]
    dict set branches [[$leaf_input getNet] getName] 1
  }

  set added {}
  foreach net_name [dict keys $branches] {
    set net  [[block] findNet $net_name]
    set pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $leaves} {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    if {![llength $pins]} {
      continue
    }
    lassign [centre_of [[[net_driver $net] getInst] getBBox]] x y
    insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pins \
      -location [list [microns $x] [microns $y]] \
      -buffer_name ${clock}_top_delay -net_name ${clock}_top_delay
    set first [lindex $pins 0]
    set split [string last / $first]
    set iterm [[[block] findInst [string range $first 0 $split-1]] findITerm [string range $first $split+1 end]]
    lappend added [[net_driver [$iterm getNet]] getInst]
  }

  set best_master {}
  set best_error  Inf
  foreach name $cells {
    foreach buffer $added {
      $buffer swapMaster [[ord::get_db] findMaster $name]
    }
    estimate_parasitics -placement
    set target [expr {[mean_clock_arrival $clock $corner] - $insertion - $lead}]
    set late 0.0
    foreach inst_name $instances {
      set late [expr {$late + [clock_pin_arrival $inst_name/$pin $clock $corner] - $target}]
    }
    set late [expr {$late / [llength $instances]}]
    if {abs($late) < $best_error} {
      set best_master $name
      set best_error  [expr {abs($late)}]
    }
  }
  foreach buffer $added {
    $buffer swapMaster [[ord::get_db] findMaster $best_master]
  }
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival $clock $corner] - $insertion - $lead}]

  set handle [open $report w]
  puts $handle [format "%-28s %-28s %-22s %10s %12s" branch_net delay_buffer master target_ps mean_late_ps]
  foreach buffer $added {
    set branch [[signal_iterm $buffer 0] getNet]
    puts $handle [format "%-28s %-28s %-22s %10.1f %12.1f" [$branch getName] [$buffer getName] \
      $best_master $target $best_error]
  }
  close $handle
  return $target
}
