# Hand-off views of a routed level that the flow has not already written:
# its abstract LEF, and the constraints of each mode written out whole
# (flow/handoff_sdc.tcl, a session a mode), with every sourced file and the
# sign-off helpers' clock arrivals resolved to figures.
source $::env(FLOW_DIR)/common.tcl

read_views slow
read_db $build_dir/final.odb
set handoff $build_dir/handoff
file mkdir $handoff
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

foreach mode {func shift} {
  exec env HANDOFF_MODE=$mode openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) \
    $flow_dir/handoff_sdc.tcl >@ stdout 2>@ stderr
}
