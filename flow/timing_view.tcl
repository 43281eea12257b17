# Timing view of a partition at one corner
source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)

read_views $corner
read_db $build_dir/$::env(ABSTRACT_FROM).odb

# The view is written without the inputs' driving cells: write_timing_model
# would count the clock port's driver into every arc.
proc set_driving_cell { args } {}
# From the final database the clocks are propagated through the tree and
# the extracted parasitics are read; earlier views use placement estimates.
if { $::env(ABSTRACT_FROM) eq "final" } {
  set ::clock_tree_built 1
}
# parasitics ahead of the constraints (see common.tcl)
if { $::env(ABSTRACT_FROM) eq "final" } {
  read_spef $build_dir/final.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}
read_constraints

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build_dir/${design}_$corner.lib
