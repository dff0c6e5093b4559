# =============================================================================
# scan_swap.tcl : replace flip-flops by their scan twins
# =============================================================================

source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/config.tcl

open_stage 3_pdn

set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# -----------------------------------------------------------------------------
# Swap
# -----------------------------------------------------------------------------

# The twin has the pins of the plain flop plus SE and SI, so each flop is
# made anew under its own name and takes over the nets of D, CLK and QN. SE
# joins scan_en. SI loops back to QN until the chains are stitched after
# placement, so that no input floats meanwhile.
set swapped  0
set excluded 0
set flops    [list]
foreach inst [[block] getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  if {[scan_excluded [$inst getName]]} {
    incr excluded
    continue
  }
  lappend flops $inst $twin
}

foreach {inst twin} $flops {
  set name   [$inst getName]
  set nets   [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create [block] [[ord::get_db] findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {[dict get $nets QN] ne "NULL"} {
    [$flop findITerm SI] connect [dict get $nets QN]
  }
  incr swapped
}

global_connect

puts "scan swap: $swapped flops swapped, $excluded left out of the chains"

set handle [open $reports/4_scan.rpt w]
puts $handle [format "%-16s %8d" "flops swapped"  $swapped]
puts $handle [format "%-16s %8d" "flops left out" $excluded]
close $handle

close_stage 4_scan
