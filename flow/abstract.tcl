# Abstract of a partition for the top: its LEF, then a timing view for each
# corner, each written in a session of its own with only that corner loaded.
# With several corners loaded, the fast view got the slow clock-to-output.
source $::env(FLOW_DIR)/common.tcl
set source_db $build_dir/$::env(ABSTRACT_FROM).odb

read_views slow
read_db $source_db
write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef

foreach corner {slow typical fast} {
  exec env VIEW_CORNER=$corner openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $flow_dir/timing_view.tcl >@ stdout 2>@ stderr
}
