# Threshold round of the owner-override ECO: setup that the timing round
# leaves short, on its routed database (eco.odb) and its extraction, by
# moving cells to a faster threshold flavour of the same cell, in a session
# of its own. The kit's flavours of a cell differ only in their implant
# layers, so each keeps its footprint, its pins and its wires, and the
# extraction still holds after the swap: nothing is placed or routed again.
#
# Two sessions (ECO_VT_STEP): "choose" lets the resizer pick the swaps and
# writes them to reports/eco_threshold_swaps.txt; "apply" makes them on a
# fresh read of eco.odb and writes it. In a single session, the resizer's
# swaps took the wires off 175 nets of the swapped cells (a trial on run
# 53's dispatch), while a swap made on the database keeps them.
#
# The timing round cannot do this itself: its global router watches the
# netlist, and it routed again every net of each swapped cell. In a trial on
# run 53's dispatch its three swaps gave +6.0 ps of setup at SS with
# estimates, and -14.8 ps once routed and extracted, since a 66-load net of
# u_reorder3 that a swapped AO32 reads came back with a detour (137.6 ps
# into one of its loads, 113.8 ps before).
source $::env(FLOW_DIR)/common.tcl
source $flow_dir/$level/clock.tcl

read_views {slow fast}
read_db $build_dir/eco.odb
set ::clock_tree_built 1
apply_dont_use
set block [ord::get_db_block]
set spef $::env(ECO_VT_SPEF)
set setup_margin $::env(ECO_VT_SETUP_MARGIN)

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
proc threshold_family { master } {
  return [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
}

source $platform_dir/setRC.tcl
estimate_parasitics -placement
read_extracted $spef
read_constraints
# as in the timing round: sign-off judges the SRAM clock pins with the
# clocks' own hold uncertainty
set sram_cells [get_cells -filter "ref_name =~ fakeram*" *]
unset_clock_uncertainty -hold [get_pins -of_objects $sram_cells -filter "name == clk"]
set before [slack_figures]
puts "eco threshold: before (extracted): $before"

array set cells {}
foreach inst [$block getInsts] {
  set cells([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set instance_count [llength [$block getInsts]]
proc unrouted_count { } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" } {
      incr count
    }
  }
  return $count
}

# The global router hears every swap, and a swap crashed the session while
# it had not been started (GRouteDbCbk::instItermsDirty). It is started
# here as in the timing round and never ended, so that it routes nothing.
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.2
global_route -start_incremental
set swap_file $build_dir/reports/eco_threshold_swaps.txt

if { $::env(ECO_VT_STEP) eq "choose" } {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
  # Only threshold swaps: no cell added, removed or moved, and each changed
  # cell still of its own family
  set swaps {}
  set problems {}
  if { [llength [$block getInsts]] != $instance_count } {
    lappend problems "instance count [llength [$block getInsts]], was $instance_count"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![info exists cells($name)] } {
      lappend problems "$name added"
      continue
    }
    lassign $cells($name) location orient master
    set now [[$inst getMaster] getName]
    if { $location ne [$inst getLocation] || $orient ne [$inst getOrient] } {
      lappend problems "$name moved"
    }
    if { $master ne $now } {
      if { [threshold_family $master] ne [threshold_family $now] } {
        lappend problems "$name from $master to $now"
      } else {
        lappend swaps [list $name $master $now]
      }
    }
  }
  if { $problems ne {} } {
    error "eco threshold: not a threshold swap: [lrange $problems 0 9]"
  }
  set channel [open $swap_file w]
  foreach swap $swaps {
    puts $channel $swap
  }
  close $channel
  puts "eco threshold: [llength $swaps] swaps chosen (estimates on their nets): [slack_figures]"
  exit
}

# apply
set channel [open $swap_file]
set swaps [split [string trim [read $channel]] \n]
close $channel
set unrouted [unrouted_count]
foreach swap $swaps {
  lassign $swap name master now
  set inst [$block findInst $name]
  if { $inst eq "NULL" || [[$inst getMaster] getName] ne $master } {
    error "eco threshold: $name is not a $master"
  }
  $inst swapMaster [[ord::get_db] findMaster $now]
}
if { [unrouted_count] != $unrouted } {
  error "eco threshold: the swaps left [unrouted_count] nets without wires, where $unrouted had none"
}

# the same wires, so the same extraction, on the swapped cells
read_extracted $spef
set after [slack_figures]
puts "eco threshold: after (extracted): $after"
write_db $build_dir/eco.odb

set channel [open $build_dir/reports/eco_threshold_summary.txt w]
puts $channel "before: $before (extracted)"
puts $channel "after: $after (extracted, the same wires)"
puts $channel "[llength $swaps] cells moved to another threshold flavour in place, none placed or routed again"
foreach swap $swaps {
  puts $channel "  [lindex $swap 0] [lindex $swap 1] to [lindex $swap 2]"
}
close $channel
