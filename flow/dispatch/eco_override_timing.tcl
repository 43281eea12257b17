# Timing round of the owner-override ECO, on its clean route
# (eco_route.odb, from eco_override.tcl), in a session of its own.
#
# The route of the whole edited partition came out clean in run 51 but
# left setup 18.2 ps short at SS on the wlk_rsp port budgets into
# u_reorder0 (a BUFx5 with 28 loads took 152.4 ps where the frozen route's
# took 129.2 ps) and hold 0.46 ps short at FF on one scan path, on nets
# that the ECO itself does not touch. Neither routing it again from M4 (a
# probe in run 51) nor a timing-driven global route closes that, so this
# round repairs the misses that extraction shows: hold with delay buffers
# here, whose nets alone are routed again, and setup after that by
# threshold swaps in place (eco_override_vt.tcl), which keep every wire.
# Every start cell keeps its place; only new cells are placed
# (eco_legalize), and the fill gives way to them and returns around them.
source $::env(FLOW_DIR)/common.tcl
source $flow_dir/eco_route.tcl
source $flow_dir/$level/clock.tcl

read_views {slow fast}
read_db $build_dir/eco_route.odb
set ::clock_tree_built 1
apply_dont_use
set block [ord::get_db_block]
set reports $build_dir/reports
set stage_start [clock seconds]

# Setup aims 5 ps past zero: the nets that the repair leaves alone keep
# their wires and read the same extraction in sign-off, which read setup
# 1.7 ps below this round's own figure in a trial (run 52). Hold aims 2 ps
# past zero, as in the partition's eco stage.
set timing_setup_margin 5
set timing_hold_margin 2

proc slack_figures { } {
  return [format "SS setup %.1f ps, FF hold %.1f ps (SS hold %.1f, FF setup %.1f)" \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] max] * 1e12}]]
}
proc read_extracted { spef } {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Fill out and the global router watching, ahead of the parasitics (the
# fill's supply pins would read as changed nets otherwise)
eco_record

# extraction of the clean route in a session of its own
set env(EXTRACT_DB) $build_dir/eco_route.odb
set env(EXTRACT_SPEF) $build_dir/eco_timing_before.spef
exec openroad -exit -no_init -no_splash -threads 1 $flow_dir/extract.tcl \
  >& $build_dir/logs/eco_timing_extract.log
source $platform_dir/setRC.tcl
estimate_parasitics -placement
read_extracted $build_dir/eco_timing_before.spef
read_constraints
# as in the partition's eco stage: sign-off judges the SRAM clock pins with
# the clocks' own hold uncertainty
set sram_cells [get_cells -filter "ref_name =~ fakeram*" *]
unset_clock_uncertainty -hold [get_pins -of_objects $sram_cells -filter "name == clk"]
set before [slack_figures]
puts "eco timing: before (extracted): $before"
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
  > $reports/eco_timing_setup_before.txt

# Setup is left to the threshold round (eco_override_vt.tcl), on this
# round's routed and extracted result. The resizer's setup moves did not
# serve here: on run 53's dispatch its buffering stopped with RSZ-0074 on
# u_reorder3/_03831_, whose incremental global route reached one of its
# four pins, and with that net left alone it failed to buffer every other
# net it tried (RSZ-0075) and resized drivers instead; a larger driver
# moved in legalization (u_reorder0/place5538, run 54), and a faster
# flavour had its nets routed again by the global router, which cost setup
# (a trial on run 53's dispatch: +6.0 ps with estimates, -14.8 ps
# extracted). Hold repair adds delay buffers only.
#
# Each data port keeps its frozen hold slack up to a floor (port_hold.tcl).
# The frozen dispatch's table comes from its final database and extraction
# in a session of its own. A port below its target has its minimum port
# delay lowered for the repair by what brings the repair's target to that
# figure, and set back after it.
source $flow_dir/dispatch/port_hold.tcl
set frozen_ports $reports/eco_port_hold_frozen.txt
exec env PORT_HOLD_DB=[file dirname $build_dir]/dispatch/final.odb \
  PORT_HOLD_SPEF=[file dirname $build_dir]/dispatch/final.spef PORT_HOLD_OUT=$frozen_ports \
  openroad -exit -no_init -no_splash -threads 1 $flow_dir/dispatch/port_hold.tcl \
  >& $build_dir/logs/eco_port_hold.log
set frozen_slacks {}
set channel [open $frozen_ports]
foreach line [split [string trim [read $channel]] \n] {
  if { ![regexp {^(\S+) (-?[0-9.]+)$} $line -> port slack] } {
    error "eco timing: unparsed line in $frozen_ports: $line"
  }
  dict set frozen_slacks $port $slack
}
close $channel

# Ports short of their target: the frozen figure less the tolerance, or
# the floor, whichever is less (port_hold.tcl)
proc port_shortfalls { } {
  global frozen_slacks port_hold_tolerance port_hold_floor
  set short {}
  dict for {port slack} [port_hold_slacks] {
    if { ![dict exists $frozen_slacks $port] } {
      error "eco timing: port $port is not in the frozen dispatch's table"
    }
    set frozen [dict get $frozen_slacks $port]
    set target [expr {min($frozen - $port_hold_tolerance, $port_hold_floor)}]
    if { $slack < $target } {
      dict set short $port [list $frozen $slack $target]
    }
  }
  if { [dict size [port_hold_slacks]] != [dict size $frozen_slacks] } {
    error "eco timing: [dict size [port_hold_slacks]] data ports here, [dict size $frozen_slacks] in the frozen table"
  }
  return $short
}

# The port delays as the constraints set them, one line a port and edge
# (write_sdc); a line for a port is evaluated again with its value lowered,
# without -add_delay, which would keep the smaller of the two values and so
# never set the delay back (a probe on run 56's dispatch).
set sdc_copy $build_dir/eco_port_delays.sdc
write_sdc -no_timestamp $sdc_copy
set channel [open $sdc_copy]
set delay_lines {}
foreach line [split [read $channel] \n] {
  if { [regexp {^set_(input|output)_delay (-?[0-9.]+) (.* -min .*\[get_ports \{([^ {}]+)\}\])$} $line \
          -> direction value rest port] } {
    dict lappend delay_lines $port [list $direction $value $rest]
  }
}
close $channel
file delete $sdc_copy
proc set_port_min_delay { port lower } {
  global delay_lines
  if { ![dict exists $delay_lines $port] } {
    error "eco timing: no minimum port delay for $port in the constraints"
  }
  foreach entry [dict get $delay_lines $port] {
    lassign $entry direction value rest
    eval "set_${direction}_delay [expr {$value - $lower}] [string map {{ -add_delay } { }} $rest]"
  }
}

set short_before [port_shortfalls]
dict for {port figures} $short_before {
  lassign $figures frozen slack target
  set lower [expr {max(0.0, $target - $timing_hold_margin)}]
  set_port_min_delay $port $lower
}
puts "eco timing: [dict size $short_before] ports below their target\
  ([join [lrange [dict keys $short_before] 0 9] {, }])"

repair_timing -hold -hold_margin $timing_hold_margin -verbose
dict for {port figures} $short_before {
  set_port_min_delay $port 0.0
}
set short_after [port_shortfalls]
set port_line "port hold: [dict size $short_before] data ports below the frozen dispatch's hold slack less\
  $port_hold_tolerance ps and below $port_hold_floor ps before the repair, [dict size $short_after] after\
  (changed nets estimated)"
dict for {port figures} $short_after {
  lassign $figures frozen slack
  append port_line [format "; %s %.1f ps against %.1f" $port $slack $frozen]
}
puts "eco timing: $port_line"
puts "eco timing: after repair (extracted, changed nets estimated): [slack_figures]"

eco_legalize
lassign [eco_changed_nets] added resized moved changed_nets
set changes "$added instances added, $resized resized in place, $moved moved; [llength $changed_nets] nets changed"
puts "eco timing: $changes"
# The buffering move also resizes drivers. A resized start cell must keep
# its place, as every other one does.
set displaced {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists eco::cells($name)] &&
       [lrange $eco::cells($name) 0 1] ne [list [$inst getLocation] [$inst getOrient]] } {
    lappend displaced $name
  }
}
if { $displaced ne {} } {
  error "eco timing: [llength $displaced] start cells moved: [lrange $displaced 0 9]"
}

set fill_cells {}
foreach vt $vt_tags {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
set start [clock seconds]
lassign [eco_route $changed_nets $fill_cells $reports/eco_timing_drc.rpt] rerouted violations attempts
# Markers left by the incremental route: every signal wire goes and the
# detailed route takes the whole partition within its guides, as the
# partition's eco stage does (eco_settings.tcl).
if { $violations > 0 } {
  puts "eco timing: the incremental route left $violations violations; every signal wire goes"
  set rerouted 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  # A detailed route within the incremental global route's guides left the
  # same 66 markers as the incremental route itself in run 58 (shorts
  # between pipe input nets on M5 at the west edge, and around the new hold
  # buffers 9 to 11 um in): the whole partition gets a new global route
  # first, as in the ECO's own route (eco_override.tcl), and that routed
  # clean.
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.2
  pin_access
  global_route -allow_congestion -critical_nets_percentage 10 -resistance_aware
  tee -file $reports/eco_timing_full.log [list detailed_route -output_drc $reports/eco_timing_drc.rpt \
    -drc_report_iter_step 1 -verbose 1]
  set violations [detailed_route_num_drvs]
  incr attempts
}
set route_minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
write_db $build_dir/[expr {$violations > 0 ? "eco_timing_unclean.odb" : "eco.odb"}]

# after, on this session's own extraction once the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_timing_after.spef
read_extracted $build_dir/eco_timing_after.spef
set after [slack_figures]
puts "eco timing: after (extracted): $after"
set short_final [port_shortfalls]
set port_final "port hold, extracted: [dict size $short_final] data ports below the frozen dispatch's hold slack less\
  $port_hold_tolerance ps and below $port_hold_floor ps"
dict for {port figures} $short_final {
  lassign $figures frozen slack
  append port_final [format "; %s %.1f ps against %.1f" $port $slack $frozen]
}
puts "eco timing: $port_final"

# Setup still short of the margin: the threshold round, on this
# extraction, in a session of its own
set threshold_lines {}
if { $violations == 0 &&
     [sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 < $timing_setup_margin } {
  set env(ECO_VT_SPEF) $build_dir/eco_timing_after.spef
  set env(ECO_VT_SETUP_MARGIN) $timing_setup_margin
  foreach step {choose apply} {
    set env(ECO_VT_STEP) $step
    exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $flow_dir/dispatch/eco_override_vt.tcl \
      >@ stdout 2>@ stderr
  }
  set channel [open $reports/eco_threshold_summary.txt]
  set threshold_lines [lmap line [lrange [split [string trim [read $channel]] \n] 0 2] {string cat "threshold round, $line"}]
  close $channel
}
file delete $build_dir/eco_timing_before.spef $build_dir/eco_timing_after.spef

set minutes [format %.1f [expr {([clock seconds] - $stage_start) / 60.0}]]
write_summary eco_timing [list \
  "before: $before (extracted)" \
  "after: $after (extracted)" \
  "timing repair: $changes" \
  $port_line \
  $port_final \
  "$rerouted nets routed again, $violations router violations, route $route_minutes min ($attempts attempts)" \
  {*}$threshold_lines \
  "stage $minutes min"]
if { $violations > 0 } {
  error "eco timing: $violations router violations"
}
