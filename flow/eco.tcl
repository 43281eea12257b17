# ECO on the routed database: the slew and hold misses that only extraction
# shows are repaired on the extracted parasitics, and only the nets that the
# repair touched are routed again. Placement estimates left long nets of the
# walker up to 87 ps over the slew limit, and two SRAM address pins 5 ps
# short of hold at FF, once routed and extracted (run 27).
source $::env(FLOW_DIR)/common.tcl
source $flow_dir/repair.tcl
source $flow_dir/$level/clock.tcl

read_views {slow fast}
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints
apply_dont_use
set block [ord::get_db_block]
set reports $build_dir/reports

proc extracted { } {
  global platform_dir build_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_before.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco_before.spef
  }
}
proc corner_figures { } {
  set figures {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend figures [format "%s WNS %.1f ps, hold %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return [join $figures "; "]
}
proc slew_misses { } {
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators}
  return [llength [regexp -all -inline {VIOLATED} $report]]
}

extracted
set before [corner_figures]
set before_slew [slew_misses]
puts "eco: before: $before; $before_slew slew or capacitance misses (extracted)"

# every instance's place and cell, to find what the repair touched
foreach inst [$block getInsts] {
  set was([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.2
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# wires of every net on a new, moved or resized instance go, and are routed
# again with the new nets
set touched_nets {}
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists was($name)] && \
       [lindex $was($name) 0] eq [$inst getLocation] && \
       [lindex $was($name) 1] eq [[$inst getMaster] getName] } {
    continue
  }
  incr touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $touched instances new, moved or resized; [dict size $touched_nets] nets to route again"

global_connect
global_route -end_incremental -allow_congestion
set fill_cells {}
foreach vt $vt_tags {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
write_db $build_dir/eco.odb

extracted
set after [corner_figures]
set after_slew [slew_misses]
file delete $build_dir/eco_before.spef
write_summary eco [list \
  "before: $before; $before_slew slew or capacitance misses (extracted)" \
  "after: $after; $after_slew slew or capacitance misses (extracted)" \
  "$touched instances new, moved or resized, [dict size $touched_nets] nets routed again,\
   $violations router violations"]
if { $violations > 0 } {
  error "eco: $violations router violations"
}
