# =============================================================================
# synth.tcl : gatesyn synthesis of one hardened level
# =============================================================================

set top       $::env(LEVEL)
set netlist   $::env(SYNTH_NETLIST)
set reports   $::env(REPORTS)

file mkdir $reports
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Standard cells come first because the first library sets the time unit (ps),
# and the macro views are in ns.
foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

set_dont_use $::env(SYNTH_DONT_USE)

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the signoff rtl check and
# the equivalence check pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# The design description lists the sources and include folders.
set handle [open $::env(SYNTH_DESIGN) r]
set design [read $handle]
close $handle
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_list]} {
  error "no file list in $::env(SYNTH_DESIGN)"
}
set sources [lmap {match name} [regexp -all -inline {"([^"]+)"} $file_list] {set name}]

set rtl_options [list -top $top]
if {[regexp {"inc"\s*:\s*\[([^\]]*)\]} $design -> include_list]} {
  foreach {match folder} [regexp -all -inline {"([^"]+)"} $include_list] {
    lappend rtl_options -include $folder
  }
}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$sources

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

# The stage files guide the equivalence check from the RTL to the netlist.
synthesize -effort high -stages [file rootname $netlist]_stages

report_results        > $reports/1_synth_results.rpt
report_cell_usage     > $reports/1_synth_cells_by_module.rpt
report_design_area    > $reports/1_synth_area.rpt
report_checks -path_count 20 > $reports/1_synth_paths.rpt

write_netlist $netlist

# -----------------------------------------------------------------------------
# Cell count
# -----------------------------------------------------------------------------

# Counted on the written netlist, so that the figures are the ones that the
# floorplan reads.
set handle [open $netlist r]
set text   [read $handle]
close $handle

array set count {}
set total   0
set buffers 0
set ties    0
foreach {match cell} [regexp -all -inline -line {^\s*(\w+)\s+[\\\w][^\s(]*\s*\(} $text] {
  if {$cell eq "module"} {
    continue
  }
  incr total
  if {![info exists count($cell)]} {
    set count($cell) 0
  }
  incr count($cell)
  if {[regexp {^(BUF|HB)} $cell]} {
    incr buffers
  } elseif {[regexp {^TIE} $cell]} {
    incr ties
  }
}

set handle [open $reports/1_synth_cells.rpt w]
puts $handle [format "%-34s %8d" "cells"                          $total]
puts $handle [format "%-34s %8d" "buffers"                        $buffers]
puts $handle [format "%-34s %8d" "ties"                           $ties]
puts $handle [format "%-34s %8d" "cells without buffers and ties" [expr {$total - $buffers - $ties}]]
puts $handle ""
foreach cell [lsort [array names count]] {
  puts $handle [format "%-34s %8d" $cell $count($cell)]
}
close $handle
