# Timing view of a partition at one corner
source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)

read_views $corner
read_db $build_dir/$::env(ABSTRACT_FROM).odb

# The view is written without the inputs' driving cells: write_timing_model
# would count the clock port's driver into every arc.
proc set_driving_cell { args } {}
read_constraints
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $build_dir/${design}_$corner.lib
