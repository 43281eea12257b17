# Constraints of one mode of a routed level, written out whole
source $::env(FLOW_DIR)/common.tcl
set mode $::env(HANDOFF_MODE)

read_views slow
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
tee -variable messages [list read_sdc constraints/${design}_$mode.sdc]
if { [regexp -nocase -line {^.*(warning|error).*$} $messages line] } {
  error "constraint problem: $line"
}
write_sdc -digits 4 -no_timestamp $build_dir/handoff/${design}_$mode.sdc
