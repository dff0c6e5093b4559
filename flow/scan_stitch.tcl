# =============================================================================
# scan_stitch.tcl : scan chains ordered by placement
# =============================================================================

# Sourced by the placement stage after global placement and ahead of repair,
# so that repair buffers scan_en and the chain wires and legalisation places
# the new latches and flops.

source $::env(FLOW_DIR)/common/scan.tcl

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

# Chains of each level's own flip-flops. Partitions get a lockup latch at
# every chain port, because their chains continue in the top.
set scan_own_chains     [dict create map_engine 16 rsm_top 8]
set scan_partitions     {map_engine}

set lockup_rise_master  DLLx1_ASAP7_75t_R
set lockup_fall_master  DHLx1_ASAP7_75t_R
set chain_end_master    SDFHx1_ASAP7_75t_R
set port_buffer_master  BUFx2_ASAP7_75t_R

# A serpentine lane about 3 um wide balances the step along the lane against
# the jog across it at the flop density of both levels.
set lane_width          3.0

set scan_level          $::env(LEVEL)
set scan_block          [block]
set scan_dbu            [$scan_block getDbUnitsPerMicron]
set scan_enable_net     [$scan_block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
  error "scan stitch: no scan_en net"
}

# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Loads of a net behind any buffers and inverters that repair put on it.
# Timing-driven placement may put an inverter pair on a port's net; a load
# that the net reaches inverted would shift the chain's data inverted, so it
# stops the stitch.
proc scan_buffered_loads {net {inverted 0}} {
  set loads {}
  foreach iterm [scan_loads $net] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set flip [regexp {^(INV|CKINV)} $master]
      lappend loads {*}[scan_buffered_loads [$output getNet] [expr {$inverted ^ $flip}]]
    } elseif {$inverted} {
      error "scan stitch: [$inst getName] reads net [$net getName] through an odd number of inverters"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Root of a clock net and whether it arrives inverted. Buffers, inverters and
# clock gates are passed, so that a gated branch keeps its root.
proc scan_clock_root {net} {
  if {[dict exists $::scan_roots [$net getName]]} {
    return [dict get $::scan_roots [$net getName]]
  }
  set start    [$net getName]
  set inverted 0
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set next [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {^ICG} $master]} {
      set next [[$inst findITerm CLK] getNet]
    } else {
      break
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
  }
  set root [list [$net getName] $inverted]
  dict set ::scan_roots $start $root
  return $root
}
set scan_roots [dict create]

proc scan_middle {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc scan_port_center {name} {
  return [scan_middle [[$::scan_block findBTerm $name] getBBox]]
}

proc scan_port_net {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $bterm connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

proc scan_place {inst x y} {
  set core [$::scan_block getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x * $::scan_dbu)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y * $::scan_dbu)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan_new_inst {master_name name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan stitch: no master $master_name"
  }
  set inst [odb::dbInst_create $::scan_block $master $name]
  if {$inst eq "NULL"} {
    error "scan stitch: cannot create $name"
  }
  scan_place $inst $x $y
  return $inst
}

# Net that an element drives into the chain, made when the pin is free.
proc scan_output_net {element} {
  set iterm [dict get $element output]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "[[$iterm getInst] getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc scan_connect_input {element net} {
  foreach pin [dict get $element inputs] {
    $pin disconnect
    $pin connect $net
  }
}

# The RTL ties scan_out low through a buffer. The buffer is kept and takes
# the chain, and the tie goes once nothing else reads it.
proc scan_drive_port {name element} {
  set port_net [scan_port_net $name]
  set source   [scan_output_net $element]
  set driver   [scan_driver $port_net]
  if {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old   [$input getNet]
    $input disconnect
    $input connect $source
    scan_remove_tie $old
    return
  }
  if {$driver ne ""} {
    set old_inst [$driver getInst]
    if {![regexp {^TIE} [[$old_inst getMaster] getName]]} {
      error "scan stitch: $name is driven by [$old_inst getName]"
    }
    $driver disconnect
    if {[scan_unused $old_inst]} {
      odb::dbInst_destroy $old_inst
    }
  }
  lassign [scan_port_center $name] x y
  set buffer [scan_new_inst $::port_buffer_master "${name}_scan_buffer" $x $y]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $port_net
}

proc scan_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc scan_remove_tie {net} {
  if {$net eq "NULL" || [llength [scan_loads $net]] > 0} {
    return
  }
  set driver [scan_driver $net]
  odb::dbNet_destroy $net
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[regexp {^TIE} [[$inst getMaster] getName]] && [scan_unused $inst]} {
      odb::dbInst_destroy $inst
    }
  }
}

# -----------------------------------------------------------------------------
# Chain elements
# -----------------------------------------------------------------------------

proc scan_flop_element {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge_letter]} {
    error "scan stitch: [$inst getName] is no scan flop"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  lassign [scan_clock_root $clock_net] root inverted
  set falling [expr {($edge_letter eq "L") != $inverted}]
  lassign [scan_middle [$inst getBBox]] x y
  return [dict create kind flop inst $inst name [$inst getName] \
    clock $root edge [expr {$falling ? "fall" : "rise"}] clock_net $clock_net \
    inputs [list [$inst findITerm SI]] output [$inst findITerm QN] x $x y $y]
}

# A lockup latch is clocked by the launching flop and opens half a period
# after the launching edge, so it holds the bit across the capturing edge.
proc scan_lockup {name launcher x y} {
  if {[dict get $launcher edge] eq "rise"} {
    set master $::lockup_rise_master
    set phase  low
  } else {
    set master $::lockup_fall_master
    set phase  high
  }
  set inst [scan_new_inst $master $name $x $y]
  [$inst findITerm CLK] connect [dict get $launcher clock_net]
  incr ::scan_latch_count
  return [dict create kind latch inst $inst name $name \
    clock [dict get $launcher clock] edge $phase clock_net [dict get $launcher clock_net] \
    inputs [list [$inst findITerm D]] output [$inst findITerm Q] x $x y $y]
}
set scan_latch_count 0

# -----------------------------------------------------------------------------
# Placement order
# -----------------------------------------------------------------------------

# Scan ports lie on one edge. Chains are cut across that edge in strips of
# equal count, and each strip is walked in lanes along the other axis, out
# from the edge and back, so that a chain starts and ends near its ports.
set die [$scan_block getDieArea]
lassign [scan_port_center scan_in\[0\]] port_x port_y
set edge_gaps [dict create \
  left   [expr {$port_x - [microns [$die xMin]]}] \
  right  [expr {[microns [$die xMax]] - $port_x}] \
  bottom [expr {$port_y - [microns [$die yMin]]}] \
  top    [expr {[microns [$die yMax]] - $port_y}]]
set port_edge [lindex [lsort -real -stride 2 -index 1 $edge_gaps] 0]

proc scan_along {x y} {
  return [expr {$::port_edge in {left right} ? $y : $x}]
}

proc scan_away {x y} {
  switch $::port_edge {
    left    { return [expr {$x - [microns [$::die xMin]]}] }
    right   { return [expr {[microns [$::die xMax]] - $x}] }
    bottom  { return [expr {$y - [microns [$::die yMin]]}] }
    top     { return [expr {[microns [$::die yMax]] - $y}] }
  }
}

# Flops of one strip in serpentine order. Lanes are counted from the side
# nearest the chain's ports, and their number is even.
proc scan_serpentine {elements low high near_high} {
  set width [expr {max($high - $low, 1e-3)}]
  set lanes [expr {2 * max(1, round($width / (2 * $::lane_width)))}]
  set by_lane [dict create]
  foreach element $elements {
    set along [scan_along [dict get $element x] [dict get $element y]]
    set lane  [expr {min($lanes - 1, int(($along - $low) / $width * $lanes))}]
    if {$near_high} {
      set lane [expr {$lanes - 1 - $lane}]
    }
    dict lappend by_lane $lane [list [scan_away [dict get $element x] [dict get $element y]] $element]
  }
  set ordered {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {![dict exists $by_lane $lane]} {
      continue
    }
    set order [expr {$lane % 2 ? "-decreasing" : "-increasing"}]
    foreach pair [lsort -real -index 0 $order [dict get $by_lane $lane]] {
      lappend ordered [lindex $pair 1]
    }
  }
  return $ordered
}

# Segments of one clock and edge follow each other, so a chain changes clock
# as few times as it can. Falling-edge segments go between rising ones,
# because the chain ports are timed on the rising edge.
proc scan_segments {elements low high near_high} {
  set segments [dict create]
  foreach element $elements {
    dict lappend segments "[dict get $element edge] [dict get $element clock]" $element
  }
  set rising  {}
  set falling {}
  foreach key [lsort [dict keys $segments]] {
    set walk [scan_serpentine [dict get $segments $key] $low $high $near_high]
    if {[lindex $key 0] eq "rise"} {
      lappend rising $walk
    } else {
      lappend falling $walk
    }
  }
  if {[llength $falling] == 0} {
    return [concat {*}$rising]
  }
  if {[llength $rising] == 0} {
    error "scan stitch: a strip holds only falling-edge flops"
  }
  if {[llength $rising] == 1} {
    set walk [lindex $rising 0]
    set half [expr {[llength $walk] / 2}]
    set rising [list [lrange $walk 0 [expr {$half - 1}]] [lrange $walk $half end]]
  }
  return [concat [lindex $rising 0] {*}$falling {*}[lrange $rising 1 end]]
}

# -----------------------------------------------------------------------------
# Scan flops and chain ports
# -----------------------------------------------------------------------------

set flops {}
foreach inst [$scan_block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    if {[scan_excluded [$inst getName]]} {
      error "scan stitch: [$inst getName] is a scan flop but is left out of the chains"
    }
    lappend flops [scan_flop_element $inst]
  }
}

# A scan_in port that reads nothing starts one of the level's own chains. One
# that reaches a partition's scan_in pin starts a chain through it.
set own_ports     {}
set through_ports {}
foreach bterm [$scan_block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set loads [expr {$net eq "NULL" ? {} : [scan_buffered_loads $net]}]
  if {[llength $loads] == 0} {
    lappend own_ports $index
  } elseif {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    lappend through_ports [list $index [lindex $loads 0]]
  } else {
    error "scan stitch: scan_in\[$index\] already reads [llength $loads] pins"
  }
}
set own_ports [lsort -integer $own_ports]

set chain_count [dict get $scan_own_chains $scan_level]
if {[llength $own_ports] != $chain_count} {
  error "scan stitch: $scan_level has [llength $own_ports] free scan_in ports, expected $chain_count"
}
if {[llength $flops] < $chain_count} {
  error "scan stitch: [llength $flops] scan flops for $chain_count chains"
}
set is_partition [expr {$scan_level in $scan_partitions}]

# -----------------------------------------------------------------------------
# Own chains
# -----------------------------------------------------------------------------

# Strips go to chains in the order of the chains' ports along the edge.
set port_order {}
foreach index $own_ports {
  set along 0.0
  foreach port [list scan_in\[$index\] scan_out\[$index\]] {
    lassign [scan_port_center $port] x y
    set along [expr {$along + [scan_along $x $y] / 2}]
  }
  lappend port_order [list $along $index]
}
set port_order [lsort -real -index 0 $port_order]

set sorted_flops {}
foreach element $flops {
  lappend sorted_flops [list [scan_along [dict get $element x] [dict get $element y]] $element]
}
set sorted_flops [lsort -real -index 0 $sorted_flops]

set chains   [dict create]
set first    0
set base     [expr {[llength $flops] / $chain_count}]
set spare    [expr {[llength $flops] % $chain_count}]
for {set strip 0} {$strip < $chain_count} {incr strip} {
  lassign [lindex $port_order $strip] port_along index
  set size  [expr {$base + ($strip < $spare)}]
  set last  [expr {$first + $size - 1}]
  set strip_flops {}
  foreach pair [lrange $sorted_flops $first $last] {
    lappend strip_flops [lindex $pair 1]
  }
  set low  [lindex $sorted_flops $first 0]
  set high [lindex $sorted_flops $last 0]
  set near_high [expr {abs($port_along - $high) < abs($port_along - $low)}]
  dict set chains $index [scan_segments $strip_flops $low $high $near_high]
  set first [expr {$last + 1}]
}

# Lockup latches at every change of clock or edge, halfway between the two
# flops, and at a partition's chain ports, beside the port.
dict for {index walk} $chains {
  set elements {}
  if {$is_partition} {
    lassign [scan_port_center scan_in\[$index\]] x y
    lappend elements [scan_lockup scan_chain${index}_lockup_in [lindex $walk 0] $x $y]
  }
  set previous ""
  set changes  0
  foreach element $walk {
    if {$previous ne "" && ([dict get $previous clock] ne [dict get $element clock] ||
                            [dict get $previous edge] ne [dict get $element edge])} {
      set x [expr {([dict get $previous x] + [dict get $element x]) / 2}]
      set y [expr {([dict get $previous y] + [dict get $element y]) / 2}]
      lappend elements [scan_lockup scan_chain${index}_lockup_$changes $previous $x $y]
      incr changes
    }
    lappend elements $element
    set previous $element
  }
  if {$is_partition} {
    lassign [scan_port_center scan_out\[$index\]] x y
    lappend elements [scan_lockup scan_chain${index}_lockup_out $previous $x $y]
  }
  dict set chains $index $elements
}

# -----------------------------------------------------------------------------
# Chains through the partitions
# -----------------------------------------------------------------------------

# A partition's chain description gives the length, the inversion and the
# clock pin of each of its chains.
proc scan_read_description {master_name} {
  set path [file join [file dirname $::results] $master_name scan_chains.txt]
  if {![file exists $path]} {
    error "scan stitch: no chain description $path"
  }
  set handle [open $path r]
  set chains [dict create]
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch [lindex $words 0] {
      chain {
        lassign $words - number scan_in scan_out length parity
        dict set chains $number [dict create scan_in $scan_in scan_out $scan_out \
          length $length parity $parity]
      }
      flop - latch {
        dict set chains [lindex $words 1] last_clock [lindex $words 3]
      }
    }
  }
  close $handle
  return $chains
}

# Each chain through a partition ends in a rising-edge scan flop of the top
# beside the partition's scan_out pin, on the partition's clock. The path from
# the partition's falling-edge lockup latch then stays short, and the wire to
# the top's scan_out port gets the whole cycle. Its D reads the same net as
# its SI, so it needs no tie.
set through_chains [dict create]
set descriptions   [dict create]
foreach pair [lsort -integer -index 0 $through_ports] {
  lassign $pair index pin
  set inst   [$pin getInst]
  set master [[$inst getMaster] getName]
  if {![dict exists $descriptions $master]} {
    dict set descriptions $master [scan_read_description $master]
  }
  if {![regexp {^scan_in\[([0-9]+)\]$} [[$pin getMTerm] getName] -> inner]} {
    error "scan stitch: scan_in\[$index\] reaches [$inst getName]/[[$pin getMTerm] getName]"
  }
  set inner_chain [dict get $descriptions $master $inner]

  set clock_pin [$inst findITerm [dict get $inner_chain last_clock]]
  set clock_net [$clock_pin getNet]
  set out_net   [[$inst findITerm scan_out\[$inner\]] getNet]
  if {$clock_net eq "NULL" || $out_net eq "NULL"} {
    error "scan stitch: [$inst getName] chain $inner has no clock or scan_out net"
  }
  lassign [scan_middle [[$inst findITerm scan_out\[$inner\]] getBBox]] x y
  set flop [scan_new_inst $chain_end_master scan_chain${index}_end $x $y]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE]  connect $scan_enable_net
  [$flop findITerm SI]  connect $out_net
  [$flop findITerm D]   connect $out_net

  lassign [scan_middle [$inst getBBox]] block_x block_y
  set segment [dict create kind block inst $inst name [$inst getName] master $master \
    chain $inner length [dict get $inner_chain length] parity [dict get $inner_chain parity] \
    inputs [list $pin] output [$inst findITerm scan_out\[$inner\]] x $block_x y $block_y]
  dict set through_chains $index [list $segment [scan_flop_element $flop]]
}

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

# SI of every scan flop looped to its own QN until now.
proc scan_wire {index elements} {
  set first [lindex $elements 0]
  if {[dict get $first kind] ne "block"} {
    scan_connect_input $first [scan_port_net scan_in\[$index\]]
  }
  for {set position 1} {$position < [llength $elements]} {incr position} {
    set previous [lindex $elements [expr {$position - 1}]]
    set element  [lindex $elements $position]
    if {[dict get $element kind] eq "flop" && [dict get $previous kind] eq "block"} {
      continue
    }
    scan_connect_input $element [scan_output_net $previous]
  }
  scan_drive_port scan_out\[$index\] [lindex $elements end]
}

dict for {index elements} $chains {
  scan_wire $index $elements
}
dict for {index elements} $through_chains {
  scan_wire $index $elements
}

global_connect

# -----------------------------------------------------------------------------
# Description
# -----------------------------------------------------------------------------

# Length counts shift cycles. Every flop and partition chain adds its own.
# A falling-edge segment, held by a latch at each end, adds one more.
proc scan_length {elements} {
  set length 0
  set previous_edge rise
  foreach element $elements {
    switch [dict get $element kind] {
      flop {
        incr length
        if {$previous_edge eq "rise" && [dict get $element edge] eq "fall"} {
          incr length
        }
        set previous_edge [dict get $element edge]
      }
      block {
        incr length [dict get $element length]
      }
    }
  }
  return $length
}

# SDF flops have only QN, so each one inverts.
proc scan_parity {elements} {
  set parity 0
  foreach element $elements {
    switch [dict get $element kind] {
      flop  { set parity [expr {$parity ^ 1}] }
      block { set parity [expr {$parity ^ [dict get $element parity]}] }
    }
  }
  return $parity
}

# Manhattan length of the chain's wires from port to port. A partition's
# own wiring is in its description, not here.
proc scan_wire_length {index elements} {
  set total 0.0
  set here  [scan_port_center scan_in\[$index\]]
  foreach element [concat $elements [list {}]] {
    if {$element eq ""} {
      set entry [scan_port_center scan_out\[$index\]]
      set exit  $entry
    } elseif {[dict get $element kind] eq "block"} {
      set entry [scan_middle [[lindex [dict get $element inputs] 0] getBBox]]
      set exit  [scan_middle [[dict get $element output] getBBox]]
    } else {
      set entry [list [dict get $element x] [dict get $element y]]
      set exit  $entry
    }
    lassign $here x1 y1
    lassign $entry x2 y2
    set total [expr {$total + abs($x2 - $x1) + abs($y2 - $y1)}]
    set here $exit
  }
  return $total
}

set all_chains [dict merge $chains $through_chains]
set clock_roots [dict create]
dict for {index elements} $all_chains {
  foreach element $elements {
    if {[dict get $element kind] ne "block"} {
      dict set clock_roots [dict get $element clock] 1
    }
  }
}

set handle [open $results/scan_chains.txt w]
puts $handle "# scan chains of $scan_level, written by the scan stitch of the placement stage"
puts $handle [format "%-8s %s" level $scan_level]
puts $handle [format "%-8s %d" chains [dict size $all_chains]]
foreach root [lsort [dict keys $clock_roots]] {
  set net    [$scan_block findNet $root]
  set driver [scan_driver $net]
  if {$driver eq ""} {
    puts $handle [format "%-8s %-12s port" clock $root]
  } else {
    set inst [$driver getInst]
    puts $handle [format "%-8s %-12s cell %s %s" clock $root [$inst getName] [[$inst getMaster] getName]]
  }
}

set summary {}
foreach index [lsort -integer [dict keys $all_chains]] {
  set elements [dict get $all_chains $index]
  set length   [scan_length $elements]
  set parity   [scan_parity $elements]
  set latches  0
  puts $handle ""
  puts $handle [format "chain %-3d %-13s %-14s %6d %d" $index scan_in\[$index\] scan_out\[$index\] $length $parity]
  foreach element $elements {
    switch [dict get $element kind] {
      flop {
        puts $handle [format "flop  %-3d %s %s %s" $index [dict get $element name] \
          [dict get $element clock] [dict get $element edge]]
      }
      latch {
        incr latches
        puts $handle [format "latch %-3d %s %s %s" $index [dict get $element name] \
          [dict get $element clock] [dict get $element edge]]
      }
      block {
        puts $handle [format "block %-3d %s %s %d %d %d" $index [dict get $element name] \
          [dict get $element master] [dict get $element chain] [dict get $element length] \
          [dict get $element parity]]
      }
    }
  }
  lappend summary [list $index $length $parity $latches [scan_wire_length $index $elements]]
}
close $handle

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

set handle [open $reports/5_place_scan.rpt w]
puts $handle [format "%-6s %8s %7s %8s %10s" chain length parity latches wire_um]
foreach row $summary {
  puts $handle [format "%-6d %8d %7d %8d %10.0f" {*}$row]
}
puts $handle ""
puts $handle [format "%-26s %d" "scan flops" [llength $flops]]
puts $handle [format "%-26s %d" "own chains" [dict size $chains]]
puts $handle [format "%-26s %d" "chains through partitions" [dict size $through_chains]]
puts $handle [format "%-26s %d" "lockup latches" $scan_latch_count]
puts $handle [format "%-26s %d" "chain-end flops" [dict size $through_chains]]
close $handle

puts "scan stitch: [dict size $all_chains] chains, [llength $flops] flops, $scan_latch_count lockup latches"
