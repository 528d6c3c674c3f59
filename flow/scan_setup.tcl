# Setup from the test ports

# Leave out setup from the test ports
# Sign-off holds scan_en and test_mode constant in func and times them at
# 40 ns in shift. The flow leaves them free for hold repair on shift paths,
# and their 3.2 ns core budget to every scan flop only drew repair to paths
# that neither mode has (-1.3 ns at the capture registers' SCE pins).
proc release_scan_setup {} {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
