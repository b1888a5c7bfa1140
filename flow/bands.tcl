# Floorplan bands

# Bands from west to east in data-flow order, with the unit instances that each one holds
set bands {
  control      {u_reset_sync u_ahb_slave u_handshake u_regs u_table_loader}
  coarse_front {u_coarse_detect u_coarse_rsqrt u_coarse_weight u_coarse_assign u_coarse_delay}
  coarse_pulse {g_coarse*.u_alloc g_coarse*.u_table u_coarse_combine}
  fine_front   {u_interp u_fine_detect u_fine_rsqrt u_fine_weight u_fine_delay}
  fine_pulse   {u_fine_assign g_fine*.u_alloc g_fine*.u_table u_fine_combine}
}

# Units on the spine, a strip along the north edge of the whole block
# The ingress holds the input register at the west pins, the sample-enable tree whose leaves serve every band and
# the output register at the east pins. It goes on the spine with the top level's own cells (the reset tree and
# the two zero-forcing counters with their clock gates), which serve every band alike.
set spine_units {u_ingress u_gate_coarse_force u_gate_output_force ""}

# Unit of an instance: its name up to the first level that names an instance (u_), or none for the top level
proc unit_of {inst} {
  set path {}
  foreach level [split [string map {\\ ""} [$inst getName]] .] {
    lappend path $level
    if {[string match u_* $level]} {
      return [join $path .]
    }
  }
  return ""
}

# Band of a unit, or none for a unit on the spine
proc band_of {unit} {
  foreach {band units} $::bands {
    foreach pattern $units {
      if {[string match $pattern $unit]} {
        return $band
      }
    }
  }
  if {[lsearch -exact $::spine_units $unit] >= 0} {
    return ""
  }
  error "unit $unit is in no band of flow/bands.tcl"
}
