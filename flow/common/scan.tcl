# =============================================================================
# scan.tcl : scan twins of the kit's flip-flops
# =============================================================================

# DFFHQNxN and DFFLQNxN have a scan twin of the same drive and flavour
# (SDFHxN, SDFLxN) with the same QN. Flops with an asynchronous set or reset
# have none.
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
    return "SDF${edge}x${drive}_$flavour"
  }
  return ""
}

proc scan_excluded {inst_name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# Master that an instance will have once the flops are swapped.
proc scan_master {inst} {
  set master [$inst getMaster]
  set twin   [scan_twin [$master getName]]
  if {$twin eq "" || [scan_excluded [$inst getName]]} {
    return $master
  }
  return [[ord::get_db] findMaster $twin]
}
