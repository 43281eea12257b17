# Clock tree at both corners, SRAM clocks on the register tree, then setup
# and hold repair against the tree's real latencies
source $::env(FLOW_DIR)/common.tcl
source $flow_dir/repair.tcl
source $flow_dir/$level/clock.tcl

read_views {slow fast}
read_db $build_dir/place.odb
read_constraints
apply_dont_use
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Loads of a clock net below its buffers and inverters, as the net that
# drives each of them
proc clock_leaves { net } {
  set leaves {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    } else {
      lappend leaves [list $net $iterm]
    }
  }
  return $leaves
}

# The root gate must stay the root of the gated branch: it keeps every sink
# it had before the tree. A level without a gate names none.
proc leaf_names { net } {
  return [lsort -unique [lmap leaf [clock_leaves $net] {[[lindex $leaf 1] getInst] getName}]]
}
set gate NULL
set gated_sinks {}
if { $root_clock_gate ne {} } {
  set gate [$block findInst $root_clock_gate]
  if { $gate eq "NULL" } {
    error "no root clock gate $root_clock_gate"
  }
  set gated_sinks [leaf_names [[$gate findITerm GCLK] getNet]]
}

# SRAM clock pins off their nets
# The tree builder gives macros a tree of their own, clocked well ahead of the
# registers, so each SRAM clock pin leaves its net for the build and goes
# back on the nearest leaf of the register tree afterwards.
set sram_clocks {}
# A partition's clock pins stay on the tree, which balances them by the
# insertion delay that their timing views give.
foreach inst [$block getInsts] {
  if { [lsearch -exact $srams [[$inst getMaster] getName]] >= 0 } {
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_clustering_size $cts_cluster_size \
  -repair_clock_nets -apply_ndr none

# Far sinks of a sparse clock. The ring_clk registers are few and spread
# out, so the tree's last level reaches some of them from 20 to 100 um away,
# and their clock pins saw up to 98 ps of slew at TT against 60 (runs 37 and
# 39). Sinks further than sparse_reach from their driver are grouped by
# distance, and each group gets a buffer of its own at its centre.
proc split_far_sinks { net reach master } {
  set block [ord::get_db_block]
  set driver NULL
  set far {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "NULL" } {
    return 0
  }
  lassign [$driver getLocation] driver_x driver_y
  set groups {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock]
         || [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { abs($x - $driver_x) + abs($y - $driver_y) <= $reach } {
      continue
    }
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] seed_x seed_y members
      if { abs($x - $seed_x) + abs($y - $seed_y) <= $reach } {
        lset groups $index 2 [concat $members [list $iterm]]
        set joined 1
        break
      }
    }
    if { !$joined } {
      lappend groups [list $x $y [list $iterm]]
    }
  }

  set count 0
  foreach group $groups {
    set members [lindex $group 2]
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set name "[$net getName]_far_$count"
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set group_net [odb::dbNet_create $block $name]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $group_net
    }
    $buffer setLocation [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  return $count
}

set sparse_master [[ord::get_db] findMaster $cts_root_buffer]
set reach [expr {round($sparse_reach * [$block getDefUnits])}]
foreach clock_name $sparse_clocks {
  set added 0
  foreach net [$block getNets] {
    if { [$net getSigType] eq "CLOCK" && [string match *${clock_name}* [$net getName]] } {
      incr added [split_far_sinks $net $reach $sparse_master]
    }
  }
  puts "$clock_name: $added buffers for sinks over $sparse_reach um from their driver"
}

# SRAM clock pins, each on a buffer of its own driven from the input of
# the nearest leaf buffer of its branch, so that it is clocked like the
# leaf's registers. Hung on the leaf net itself (run 25), a pin 38 um away
# put a 125 ps wire and 378 ps of slew on that leaf's registers once
# routed, and both SRAMs it clocked missed hold by 65 ps. The buffer sits
# just outside the SRAM's halo at its clock pin: beside the leaf buffer
# (run 33), the two shared a rail at a row end and made the partition's
# worst static drop, and the SRAM pin saw 160 ps of slew.
set sram_index 0
foreach entry $sram_clocks {
  lassign $entry iterm net_name
  set pin_box [$iterm getBBox]
  set best_driver NULL
  set best_distance 1e12
  foreach leaf [clock_leaves [$block findNet $net_name]] {
    set leaf_net [lindex $leaf 0]
    foreach driver [$leaf_net getITerms] {
      if { [$driver isOutputSignal] } {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if { $distance < $best_distance } {
          set best_distance $distance
          set best_driver $driver
        }
      }
    }
  }
  if { $best_driver eq "NULL" } {
    error "no leaf of [$iterm getInst] clock branch $net_name"
  }
  set leaf_buffer [$best_driver getInst]
  if { [regexp {^BUF} [[$leaf_buffer getMaster] getName]] } {
    set feed [[$leaf_buffer findITerm A] getNet]
  } else {
    set feed [$best_driver getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] \
    sram_clock_buffer_$sram_index]
  set sram_net [odb::dbNet_create $block sram_clock_$sram_index]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_net
  $iterm connect $sram_net
  set sram_box [[$iterm getInst] getBBox]
  set clear [expr {round(($macro_row_halo + 2.0) * 1000)}]
  if { [$pin_box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xMax] } {
    set x [expr {[$sram_box xMin] - $clear}]
  } else {
    set x [expr {[$sram_box xMax] + $clear}]
  }
  set y [$pin_box yMin]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr sram_index
  puts [format "%s clock on %s at its pin, fed like %s (%.1f um away)" [[$iterm getInst] getName] \
    [$buffer getName] [$leaf_buffer getName] [expr {$best_distance / 1000.0}]]
}
detailed_placement

# The tree's dummy loads join the branch, so only lost sinks count.
if { $gate ne "NULL" } {
  set tree_sinks [leaf_names [[$gate findITerm GCLK] getNet]]
  set lost {}
  foreach name $gated_sinks {
    if { [lsearch -sorted -exact $tree_sinks $name] < 0 } {
      lappend lost $name
    }
  }
  if { $lost ne {} } {
    error "[llength $lost] sinks left the root gate's branch: [lrange $lost 0 4]"
  }
  puts "root gate $root_clock_gate drives all [llength $gated_sinks] gated sinks\
    ([expr {[llength $tree_sinks] - [llength $gated_sinks]}] dummy loads added)"
}

# constraints again, now with propagated clocks and port budgets from the
# tree's mean arrival
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Clock pins balanced by hand, where a level's flow/LEVEL/clock.tcl asks
# for it: the top's partition clock pins, the walker's early port registers.
if { [info procs balance_clock_pins] ne {} } {
  balance_clock_pins
  detailed_placement
  estimate_parasitics -placement
}

set reports $build_dir/reports
proc corner_figures { } {
  set figures {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend figures [format "%s WNS %.1f ps, TNS %.1f ps, hold %.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  return [join $figures "; "]
}
set before_repair [corner_figures]
puts "after the tree: $before_repair"

# Slew and capacitance with margin: the held words of the ring station
# fan out to every SRAM, and placement estimates left them 30% over the
# limit once routed (run 14).
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}$repair_wire_args

# setup, then hold with margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# No optimize_mirroring here. It visits its candidates in the order of a
# hash table keyed by net addresses, so two runs from one database mirror
# different cells: the walker's stage mirrored 9,154, 9,155 and 9,156
# instances in three runs on byte-identical inputs (runs 58 and 59, and a
# trial), and everything after it differed. Without it two runs give
# byte-identical databases, for about 2.6% more wire length.
detailed_placement
global_connect
estimate_parasitics -placement

check_placement -verbose
check_supplies
check_constraints
write_db $build_dir/cts.odb

# skew and insertion delay of clk at each corner, rising edges
proc clock_section { report clock } {
  set start [string first "Clock $clock\n" $report]
  set end [string first "Clock " $report [expr {$start + 1}]]
  return [string range $report $start [expr {$end < 0 ? "end" : $end - 1}]]
}
set clock_lines {}
foreach corner {slow fast} {
  set skew ?
  set shortest ?
  set longest ?
  tee -quiet -variable skew_report [list report_clock_skew -scenes $corner -digits 1]
  tee -quiet -variable latency_report [list report_clock_latency -scenes $corner -digits 1]
  set channel [open $reports/cts_clock_$corner.txt w]
  puts $channel "$skew_report\n$latency_report"
  close $channel
  regexp {(-?[0-9.]+) setup skew} [clock_section $skew_report clk] -> skew
  regexp {(-?[0-9.]+)\s+(-?[0-9.]+) latency} [clock_section $latency_report clk] -> shortest longest
  lappend clock_lines [format "%s clk: skew %s ps, insertion %s to %s ps" \
    $corner $skew $shortest $longest]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $reports/cts_hold.txt
report_design_area > $reports/cts_area.txt

set figures [utilization]
write_summary cts [list \
  "before repair $before_repair" \
  "after repair [corner_figures] (placement parasitics)" \
  {*}$clock_lines \
  [format "cells %d, %.1f um2 of cells, utilization %.1f%%" \
    [dict get $figures cells] [dict get $figures cell_area] [dict get $figures utilization]] \
  "threshold mix (% of cells) [vt_mix]"]
