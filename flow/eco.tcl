# ECO on the routed database: slew, capacitance and hold repaired on the
# extracted parasitics, with only the nets that the repair touched routed
# again. Placement estimates left long nets of the walker up to 87 ps over
# the slew limit, and two SRAM address pins 5 ps short of hold at FF, once
# routed and extracted (run 27).
source $::env(FLOW_DIR)/common.tcl
source $flow_dir/repair.tcl
source $flow_dir/eco_route.tcl
source $flow_dir/$level/clock.tcl
source $flow_dir/port_skew.tcl
if { [file exists $flow_dir/$level/eco_settings.tcl] } {
  source $flow_dir/$level/eco_settings.tcl
}

read_views {slow fast}
read_db $build_dir/route.odb
set ::clock_tree_built 1
apply_dont_use
set block [ord::get_db_block]
set reports $build_dir/reports
set stage_start [clock seconds]

proc step_time { label start } {
  set seconds [expr {[clock seconds] - $start}]
  puts [format "eco: %s took %.1f min" $label [expr {$seconds / 60.0}]]
  return $seconds
}

# Extraction as in the final stage, read back once for each corner. Nets
# that the repair creates or changes get placement estimates. The
# routed database is extracted in a session of its own, because extraction
# rewrites every wire that it reads and drops the router's patches, which
# the detailed route would then find as violations on every net.
proc read_extracted { spef } {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc slack_figures { } {
  return [format "SS setup %.1f ps, FF hold %.1f ps (SS hold %.1f, FF setup %.1f)" \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e12}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] max] * 1e12}]]
}

# slew and capacitance misses: count, and the worst pin with its figures
proc electrical_figures { } {
  tee -quiet -variable report {report_check_types -max_slew -max_capacitance -violators}
  set misses 0
  set worst_slack 0
  set worst none
  foreach line [split $report \n] {
    if { [regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} \
            $line -> pin limit value slack] } {
      incr misses
      if { $slack < $worst_slack } {
        set worst_slack $slack
        set worst "$pin $value against $limit"
      }
    }
  }
  return "$misses slew or capacitance misses, worst $worst"
}

# The fill goes before the parasitics are read, since removing it
# disconnects supply pins, which the resizer takes for changed nets.
set start [clock seconds]
eco_record
step_time "record and global route" $start

# before
set start [clock seconds]
set env(EXTRACT_DB) $build_dir/route.odb
set env(EXTRACT_SPEF) $build_dir/eco_before.spef
exec openroad -exit -no_init -no_splash -threads 1 $flow_dir/extract.tcl \
  >& $build_dir/logs/eco_extract.log
source $platform_dir/setRC.tcl
estimate_parasitics -placement
read_extracted $build_dir/eco_before.spef
step_time "extraction of the routed database" $start

# constraints once the extraction is read, so that the port budgets count
# from the extracted mean clock arrival (see common.tcl)
read_constraints

# Sign-off judges the SRAM clock pins with the clocks' own hold
# uncertainty. The flow's extra 12 ps there covers the change from global
# route to extraction, which this stage no longer has to expect.
set sram_cells [get_cells -filter "ref_name =~ fakeram*" *]
unset_clock_uncertainty -hold [get_pins -of_objects $sram_cells -filter "name == clk"]
set before "[slack_figures]; [electrical_figures]"
puts "eco: before (extracted): $before"

# Early port registers on the extracted tree, for a level whose eco settings
# set eco_port_skew_goal. The tree stage balances the registers with
# placement estimates of the clock wires, and the route can leave some of
# them well ahead of their clock's other port registers: in run 61 the
# dispatch's reorder registers on the ungated branch came 40 ps ahead of
# the mean at SS in sign-off (9 ps with the tree stage's estimates), against
# the project's 30 ps of port skew, and the slot bypass into one of them
# missed setup by 2.0 ps. Each leaf net's port registers that are more than
# eco_port_skew_goal ahead of the mean of their clock's port registers get a
# buffer of eco_port_skew_buffer at their centre, and a second or third
# while they stay that early; a buffer that takes the net's latest one more
# than eco_port_skew_late past the mean comes out again. The
# new clock nets are routed with the rest in this stage, and the repairs
# below see the new arrivals.
proc port_skew_figures { clocks } {
  set lines {}
  foreach clock $clocks {
    set pins [port_register_pins $clock]
    set mean [pins_mean $pins]
    set offsets [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $mean}}]
    lappend lines [format "%s %d port registers %.1f to %+.1f ps from their mean %.1f ps at SS" $clock \
      [llength $pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
  }
  return [join $lines "; "]
}

proc delay_early_port_registers_extracted { clocks goal late master } {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set index 0
  foreach clock $clocks {
    set port_pins [port_register_pins $clock]
    set mean [pins_mean $port_pins]
    set groups [dict create]
    foreach pin $port_pins {
      if { [get_property $pin arrival_max_rise] - $mean < -$goal } {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend groups [[$iterm getNet] getName] $pin
      }
    }
    puts [format "eco: %s mean arrival of %d port registers %.1f ps at SS, %d leaf nets with registers over %.1f ps ahead" \
      $clock [llength $port_pins] $mean [dict size $groups] $goal]
    dict for {net_name pins} $groups {
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set location [list [expr {$sum_x / [llength $pins] / double($units)}] \
                         [expr {$sum_y / [llength $pins] / double($units)}]]
      set offsets [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $mean}}]
      set first [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      set stages 0
      while { $stages < 3 && [tcl::mathfunc::min {*}$offsets] < -$goal } {
        set count [llength [$block getInsts]]
        set buffer [insert_buffer -buffer_cell $master -load_pins $pins -location $location \
          -buffer_name eco_port_skew_$index -net_name eco_port_skew_clock_$index]
        set mean [pins_mean $port_pins]
        set trial [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $mean}}]
        # A buffer that would take the latest of them too late comes out
        # again (remove_buffers on that one instance).
        if { [tcl::mathfunc::max {*}$trial] > $late } {
          remove_buffers [list $buffer]
          if { [llength [$block getInsts]] != $count } {
            error "eco: removing [get_full_name $buffer] left [expr {[llength [$block getInsts]] - $count}] instances more or less"
          }
          set mean [pins_mean $port_pins]
          set offsets [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $mean}}]
          break
        }
        # insert_buffer puts the buffer in the loads' module and appends a
        # number to its names: the new net is found from a load
        [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
        set offsets $trial
        incr index
        incr stages
      }
      puts [format "eco: %s %d port registers on %s behind %d buffers, %.1f to %+.1f ps from the mean (were %.1f on average)" \
        $clock [llength $pins] $net_name $stages [tcl::mathfunc::min {*}$offsets] \
        [tcl::mathfunc::max {*}$offsets] $first]
    }
  }
  return $index
}

set port_skew_lines {}
if { [info exists eco_port_skew_goal] } {
  set start [clock seconds]
  lappend port_skew_lines "port skew before: [port_skew_figures $eco_port_skew_clocks] (extracted)"
  set port_skew_buffers [delay_early_port_registers_extracted $eco_port_skew_clocks \
    $eco_port_skew_goal $eco_port_skew_late $eco_port_skew_buffer]
  lappend port_skew_lines "port skew after $port_skew_buffers clock buffers:\
    [port_skew_figures $eco_port_skew_clocks] (new nets estimated)"
  puts "eco: [join $port_skew_lines {; }]"
  step_time "port skew" $start
}

# repair
set start [clock seconds]

# Slew and capacitance: only the nets that miss their limits on the
# extracted parasitics, each repaired on its own. repair_design would visit
# every net, and its margin would take in many that pass (166 nets at 40%
# for 13 missed pins in run 46). The new wires are only estimated, so the
# repair aims with the level's own margins and longest wire, as at
# placement: with no margin, a BUFx16f at the driver end of a 95 um wire
# left 449 ps at its far load once routed (run 46).
# Nets within 5% of the library's 320 ps are taken too: one at 320.7 ps in
# sign-off had passed this stage's extraction (run 45). A level whose whole
# netlist is routed again in this stage takes nets from a lower slew of its
# own (eco_slew_pick in its eco settings), since the new route can change a
# net's far-load slew well beyond that margin.
if { ![info exists eco_slew_pick] } {
  set eco_slew_pick 304
}
set_max_transition $eco_slew_pick [current_design]
tee -quiet -variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set missed_nets {}
foreach line [split $report \n] {
  if { [regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
    set object [get_pins -quiet $pin]
    if { $object ne "" } {
      dict set missed_nets [get_full_name [get_nets -of_objects $object]] 1
    }
  }
}
set wire_length 0
if { [info exists max_wire_length] } {
  set wire_length [sta::distance_ui_sta $max_wire_length]
}
foreach name [dict keys $missed_nets] {
  rsz::repair_net_cmd [get_nets $name] $wire_length $slew_margin $cap_margin
}
puts "eco: [dict size $missed_nets] nets over a limit (slew from $eco_slew_pick ps) repaired: [dict keys $missed_nets]"
set_max_transition 304 [current_design]

# Hold, on the endpoints under a margin of 2 ps. The nets left alone keep
# their wires and read the same extraction in sign-off, so only the wires
# of the hold buffers themselves can differ, and those add delay.
set eco_hold_margin 2
repair_timing -hold -hold_margin $eco_hold_margin -verbose

# Hold repair can leave endpoints under its margin (RSZ-0064). Each gets a
# buffer of its own in front of it, the slowest that the platform allows
# (the HB delay cells fall under its bar on xp sizes), where its setup at SS
# can spare the delay. The endpoints are listed by name first, since an
# edit frees the path objects of the timer.
set hold_buffer BUFx2_ASAP7_75t_R
set setup_spare 100
set short_endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
                -group_path_count 100 -endpoint_path_count 1] {
  lappend short_endpoints [list [get_full_name [$path pin]] [expr {[$path slack] * 1e12}]]
}
set hold_buffers 0
foreach endpoint $short_endpoints {
  lassign $endpoint name hold_slack
  set pin [get_pins $name]
  set setup_paths [find_timing_paths -path_delay max -scenes slow -to $pin]
  set setup_slack [expr {[[lindex $setup_paths 0] slack] * 1e12}]
  if { $setup_slack < $setup_spare } {
    puts [format "eco: %s hold %.1f ps left, setup %.1f ps too short for a buffer" \
      $name $hold_slack $setup_slack]
    continue
  }
  insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
    -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
  puts [format "eco: %s hold %.1f ps, setup %.1f ps: buffer eco_hold_%d" \
    $name $hold_slack $setup_slack $hold_buffers]
  incr hold_buffers
}
set repair_seconds [step_time repair $start]
puts "eco: after repair (extracted, changed nets estimated): [slack_figures]; [electrical_figures]"

# placement
set start [clock seconds]
eco_legalize
lassign [eco_changed_nets] added resized moved changed_nets
set changes "$added instances added, $resized resized, $moved moved;\
  [llength $changed_nets] nets changed"
puts "eco: $changes"
step_time legalization $start

# fill, as in the route stage
set fill_cells {}
foreach vt $vt_tags {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}

set start [clock seconds]
lassign [eco_route $changed_nets $fill_cells $reports/eco_drc.rpt] rerouted violations attempts
set route_seconds [step_time "global and detailed route ($attempts attempts)" $start]
write_db $build_dir/eco.odb

# after, on this session's own extraction once the database is written
set start [clock seconds]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco_after.spef
read_extracted $build_dir/eco_after.spef
set after "[slack_figures]; [electrical_figures]"
puts "eco: after (extracted): $after"
if { [info exists eco_port_skew_goal] } {
  lappend port_skew_lines "port skew after the route: [port_skew_figures $eco_port_skew_clocks] (extracted)"
  puts "eco: [lindex $port_skew_lines end]"
}
step_time "extraction after" $start
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -digits 1 > $reports/eco_hold_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/eco_setup_slow.txt

# Threshold round, for a level whose eco settings set eco_vt_setup_margin:
# setup still short of it is taken by moving cells to a faster threshold
# flavour in place, in sessions of their own, which keeps every wire and so
# this extraction (as in the owner-override ECO, eco_override_vt.tcl). The
# reports above are from before the round.
set threshold_lines {}
if { [info exists eco_vt_setup_margin] && $violations == 0 &&
     [sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 < $eco_vt_setup_margin } {
  set env(ECO_VT_SPEF) $build_dir/eco_after.spef
  set env(ECO_VT_SETUP_MARGIN) $eco_vt_setup_margin
  foreach step {choose apply} {
    set env(ECO_VT_STEP) $step
    exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $flow_dir/dispatch/eco_override_vt.tcl \
      >@ stdout 2>@ stderr
  }
  set channel [open $reports/eco_threshold_summary.txt]
  set threshold_lines [lmap line [lrange [split [string trim [read $channel]] \n] 0 2] {string cat "threshold round, $line"}]
  close $channel
}
file delete $build_dir/eco_before.spef $build_dir/eco_after.spef

set minutes [format %.1f [expr {([clock seconds] - $stage_start) / 60.0}]]
write_summary eco [list \
  "before: $before (extracted)" \
  "after: $after (extracted)" \
  {*}$threshold_lines \
  {*}$port_skew_lines \
  "$changes, $hold_buffers of the added on hold endpoints by hand" \
  "$rerouted nets routed again, $violations router violations" \
  "repair [format %.1f [expr {$repair_seconds / 60.0}]] min, route\
   [format %.1f [expr {$route_seconds / 60.0}]] min ($attempts attempts), stage $minutes min"]
if { $violations > 0 } {
  error "eco: $violations router violations"
}
