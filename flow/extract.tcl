# Extraction of routed wires

# Capacitance scale of each corner's extracted wires
# Sign-off reads the slow corner with 12% more wire capacitance than the
# extraction's nominal and the fast corner with 12% less, so the flow does
# the same to repair against the same figures.
set ::capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Extract routed wires into a nominal SPEF
# Extraction rewrites the routed wires in the database (the detailed router
# then stops on non-orthogonal segments), so a session that routes again or
# saves the database reads the SPEF of another session instead.
proc extract_spef {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  write_spef $spef
}

# Read a nominal SPEF into each corner at its capacitance scale
# OpenSTA drops every parasitic that a corner holds when it reads a SPEF
# into it. Given the net signatures of the database that the SPEF was
# extracted from (net_signatures, flow/reroute.tcl), every net whose pins
# changed since then is estimated again on placement beside the extracted
# wires of the rest, and the estimate then goes back to source (placement
# or global_routing), which the nets that repair changes next are timed on.
proc read_corner_spefs {spef corners {opened {}} {source placement}} {
  foreach corner $corners {
    set scaled [file rootname $spef]_$corner.spef
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT [dict get $::capacitance_scale $corner] PF/" $spef > $scaled
    read_spef -corner $corner $scaled
    file delete $scaled
  }
  if {$opened ne {}} {
    estimate_changed_nets $opened $source
  }
}

# Extract routed wires into every corner
# With two corners defined, extract_parasitics annotated neither (the slow
# corner read no wire at all in the first run), so the result goes through a
# SPEF that is read into each corner.
proc extract_routed {corners} {
  set spef [file join [file dirname $::env(RESULTS)] extracted_[pid].spef]
  extract_spef $spef
  read_corner_spefs $spef $corners
  file delete $spef
}
