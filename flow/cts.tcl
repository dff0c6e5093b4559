# =============================================================================
# cts.tcl : clock tree, repair on the tree and legalisation
# =============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl

open_stage 5_place $layout_corners

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Tree
# -----------------------------------------------------------------------------

set sram_clocks [detach_macro_clocks $sram_masters clk]

clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew

hang_on_register_tree $sram_clocks $sram_clock_buffer $reports/6_cts_sram_clocks.rpt
report_cts -out_file $reports/6_cts_tree.rpt

# -----------------------------------------------------------------------------
# Port budgets on the tree
# -----------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Partition clock pins
# -----------------------------------------------------------------------------

# Each partition's clock pin is brought to the top registers' mean arrival
# less the partition's own mean insertion, which its views state, so that
# the registers of both levels meet on average.
if {[info exists partition_master]} {
  set handle [open [file rootname $::env(BLOCK_LIBS_SLOW)].insertion r]
  lassign [gets $handle] clock_name insertion
  close $handle

  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival clk slow] - $insertion - $partition_clock_lead}]
  set handle [open $reports/6_cts_partition_clocks.rpt w]
  puts $handle [format "%-12s %-10s %10s %10s %10s %6s %6s  %s" \
    instance corner before_ps after_ps target_ps padded moved_pct buffer]
  set instances {}
  foreach {inst_name rows columns orientation} $partitions {
    lappend instances $inst_name
  }
  foreach inst_name $instances {
    balance_partition_clock $inst_name clk clk $target slow $partition_leaf_cells \
      $partition_pad_cells $partition_clock_tolerance $handle
  }

  # Pins that stay late move the rest of the tree later, and each pin is
  # then set once more.
  set late 0.0
  foreach inst_name $instances {
    set late [expr {$late + [clock_pin_arrival $inst_name/clk clk slow] - $target}]
  }
  if {$late / [llength $instances] > $partition_clock_tolerance} {
    set target [delay_top_branches $instances clk clk slow $insertion $partition_clock_lead \
      $partition_pad_cells $reports/6_cts_top_delay.rpt]
    foreach inst_name $instances {
      balance_partition_clock $inst_name clk clk $target slow $partition_leaf_cells \
        $partition_pad_cells $partition_clock_tolerance $handle
    }
  }
  close $handle
  global_connect
}

# -----------------------------------------------------------------------------
# Balance between clocks
# -----------------------------------------------------------------------------

# The tree builder delays the scan clock ahead of each root multiplexer to
# meet the core tree, and overshoots on the AXI side, where the registers
# came 16 to 20 ps after the core's at FF on the scan clock. Their hold on the AXI
# ports in the scan modes, which the flow does not time, then rests on the
# functional mode's buffers. The chain is cut back first, judged at FF,
# because only hold binds at the scan clock's rate.
foreach {clock branch} $trimmed_branches {
  trim_clock_branch $clock $branch fast $trim_lead $trim_tolerance $reports/6_cts_trim_$clock.rpt
}

# The tree builder balances each clock on its own. Clocks that exchange data
# synchronously are brought to the same mean arrival by delaying the earlier
# one's root.
foreach {port clock reference} $balanced_clocks {
  balance_clock $port $clock $reference slow $balance_buffer $balance_tolerance \
    $reports/6_cts_balance_$clock.rpt
}
global_connect

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 6_cts

close_stage 6_cts
