# Riverain-ILU constraints for the flow's repair

# Read the functional constraints and free the test ports
# Placement, the clock tree and every repair time scan_en and test_mode as
# live inputs, so that the shift paths get hold repair along with the
# functional ones. Sign-off reads flow/func.sdc and flow/shift.sdc alone.
source [file join [file dirname [info script]] func.sdc]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
