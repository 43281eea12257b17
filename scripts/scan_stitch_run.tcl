# Stitch a copy of a placed database: SCAN_DB_IN to SCAN_DB_OUT, with the
# chain report in BUILD_DIR/reports
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl

read_db $::env(SCAN_DB_IN)
set scan_buffers_added 0
source $flow_dir/scan_stitch.tcl

# a new scan_out buffer stands on the pin until legalized
if { $scan_buffers_added } {
  detailed_placement
}
check_placement
write_db $::env(SCAN_DB_OUT)
