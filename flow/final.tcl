# Final database, extracted timing at both corners and the merged GDS, from
# the eco or the route stage (FINAL_FROM)
source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/clock.tcl

read_views {slow fast}
read_db $build_dir/$::env(FINAL_FROM).odb
set ::clock_tree_built 1

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# extraction, read back once for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
# constraints once the parasitics are read, so that the port budgets count
# from the extracted mean clock arrival (see common.tcl)
read_constraints

set reports $build_dir/reports
set lines {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  lappend lines [format "%s WNS %.1f ps, TNS %.1f ps, hold %.1f ps (extracted)" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  report_checks -path_delay max -scenes $corner -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
    > $reports/final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -digits 1 > $reports/final_hold_$corner.txt
  report_clock_skew -scenes $corner -digits 1 > $reports/final_skew_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt

# GDS: the DEF merged with the cells' layouts. The SRAMs have no layout in
# the kit, so their cells stay empty. The layer file names the LEFs relative
# to the DEF's folder, or the signal vias go missing.
# A top takes each partition's LEF and routed GDS.
set lefs [list $tech_lef {*}$cell_lefs {*}[lmap sram $srams {sram_lef $sram}]]
set partition_gds {}
foreach partition $hard_partitions {
  lappend lefs [file normalize $build_dir/../$partition/$partition.lef]
  lappend partition_gds [file normalize $build_dir/../$partition/final.gds]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build_dir/final.lyt \
  --lef-files {*}$lefs --reference-dir $build_dir
set cell_gds [lmap vt $vt_tags {file join $platform_dir gds asap7sc7p5t_28_${vt}_220121a.gds}]
lappend cell_gds {*}$partition_gds
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/final.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$build_dir/final.gds \
  -rd tech_file=$build_dir/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >& $build_dir/logs/final_gds.log

write_summary final [concat $lines [list "GDS build/$level/final.gds"]]
