# Floorplan of one level, then its scan flops
source $::env(FLOW_DIR)/common.tcl

read_views slow
read_verilog $build_dir/synth.v
link_design $design
read_constraints
apply_dont_use

# outline, macros, taps, power grid and pins
source $flow_dir/$level/floorplan.tcl
source $flow_dir/scan_replace.tcl
check_constraints

# reports
set figures [utilization]
set flops [llength [get_cells -hierarchical -filter "ref_name =~ SDFH*"]]
write_summary floorplan [list \
  [format "core %.1f um2, macros %.1f um2, cells %d (%.1f um2), utilization %.1f%% before placement" \
    [dict get $figures core_area] [dict get $figures macro_area] [dict get $figures cells] \
    [dict get $figures cell_area] [dict get $figures utilization]] \
  "scan flops $flops"]

write_db $build_dir/floorplan.odb
