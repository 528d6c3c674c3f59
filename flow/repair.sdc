# Riverain-ILU constraints for the flow's repair

# Read the functional constraints and free the test ports
# Placement, the clock tree and every repair time scan_en and test_mode as
# live inputs, so that the shift paths get hold repair along with the
# functional ones. Sign-off reads flow/func.sdc and flow/shift.sdc alone.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Time no setup from the test ports once the tree is built
# Both ports are constant in every sign-off mode (0 in func.sdc, 1 in
# shift.sdc) and static in use, so no sign-off check times a path from
# them. Against the gate copies, which the tree clocks about 0.5 ns before
# their registers, test_mode to a copy's SCE read -1.54 ns in route repair
# and drew chains of buffers. Placement still times them, which leaves its
# result as before.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
