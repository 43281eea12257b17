# Top clock tree

# The platform's clock wire estimate is 51 ohm/um. The tree runs on M4 and
# M5, and M5 has 19, so the estimate follows M5.
set clock_wire_layer M5

# a BUFx12 tree in LVT, like the flops
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L}

# The top's stations have no root gate; each partition gates its own clock.
set root_clock_gate {}

# Hold margin of 28 ps. The partitions' timing views carry no OCV, since
# write_timing_model ignores set_timing_derate, so a hold check at a
# partition pin misses 5% of the partition's clock tree and pin-to-register
# path (about 200 ps at FF). Flat timing read those paths 4 to 12 ps worse
# than the top did (run 37). The top covers that with 12 ps on top of its
# own 10 (see the budget document). The scan inputs into dispatch lose
# 22 ps more from the global route to extraction (run 52: scan_in[2] at
# +21.4 ps after the route stage's repair, -0.9 ps extracted), so the
# top's margin is 6 ps above those 22.
set hold_margin 28

# The tree's wires stay on M4 and up, which the estimate above assumes.
set clock_min_layer M4

# Leaf clusters of at most 12 registers within 12 um. Clusters of up
# to 30 over 28 um left 68 walker clock pins at 103 ps of slew at TT
# against 60 (run 33), from the leaf wire's resistance on M2 and M3.
set cts_cluster_diameter 12
set cts_cluster_size 12

# Partition clock pins by hand. The tree builder met the walkers' insertion
# delay (326 ps at SS in their views) with a chain ahead of the top's
# registers, but left the dispatch's clock pin 120 ps early for its 223 ps,
# and drove the walker pins over long wires (286 ps of slew at
# u_walker3/clk), run 30. Each partition clock pin now gets a chain of
# BUFx12 beside it, one at least, long enough to bring the pin to the mean
# arrival of the top's registers on that clock less the insertion delay that
# the partition's slow view gives.
set partition_delay_buffer BUFx12_ASAP7_75t_L
# one such buffer with a light load at SS, from the tree's own delay chain
set partition_delay_step 23.5

# max_clock_tree_path of a clock pin in a partition's slow view, in ps
proc view_insertion { cell pin } {
  set channel [open [file join [file dirname $::build_dir] $cell ${cell}_slow.lib]]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set arc [string first "max_clock_tree_path" $text $start]
  if { $start < 0 || $arc < 0 || ![regexp -start $arc {values\("([0-9.]+)"\)} $text -> value] } {
    error "no max_clock_tree_path for $cell/$pin in its slow view"
  }
  return $value
}

# Nets of a clock's tree, from its port through buffers and inverters
proc clock_tree_nets { clock_name } {
  set block [ord::get_db_block]
  set todo [list [[$block findBTerm $clock_name] getNet]]
  set nets {}
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock]
           || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        continue
      }
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend todo [$out getNet]
        }
      }
    }
  }
  return $nets
}

# The tree stage gives far sinks of the sparse clocks a buffer of their own,
# but only on the tree's own nets, which carry the clock's name. The tree's
# clock-net repair can already have put such sinks behind a wire buffer
# half-way along the wire: in run 51 three ring control output registers at
# x = 248 um hung on a BUFx6f 63 um west of them, whose net is not named
# after the clock, and their clock pins saw 72.7 ps of slew at TT against
# 60. Every other net of those trees gets the same treatment here.
proc split_far_sinks_behind_repair { } {
  global sparse_clocks sparse_reach cts_root_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cts_root_buffer]
  set reach [expr {round($sparse_reach * [$block getDefUnits])}]
  foreach clock_name $sparse_clocks {
    set added 0
    foreach net [clock_tree_nets $clock_name] {
      if { ![string match *${clock_name}* [$net getName]] } {
        incr added [split_far_sinks $net $reach $master]
      }
    }
    puts "$clock_name: $added buffers for sinks over $sparse_reach um from a repair buffer of its tree"
  }
}

# Mean clock arrival of a list of register clock pins (ps, SS estimate)
proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Registers below a net of a clock tree, through buffers
proc registers_below { net } {
  set pins {}
  set todo [list $net]
  while { [llength $todo] > 0 } {
    set net [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [[$inst getMaster] isBlock] } {
        continue
      }
      if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend todo [$out getNet]
          }
        }
      } else {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# Far sinks behind the tree's repair buffers come two stages and a long
# wire after their leaf: in run 51 the ring control's output registers at
# x = 248 um, 135 um east of their leaf, were clocked 53 to 82 ps after the
# mean of the ring_clk port registers at SS, against the project's 30 ps of
# port skew. The first repair buffer of each such chain is fed from higher
# up the tree, one level at a time, as long as that brings its registers
# nearer the mean arrival of the clock's registers.
# The far-sink buffers that the tree stage itself adds on the tree's own
# nets (split_far_sinks) head such chains too, though their output nets
# carry the clock's name: in run 55 ring_out_data[0,1,3,6] at x = 248 um hung
# on clknet_4_2__leaf_ring_clk_regs_far_0_buffer, fed over 120 um from its
# leaf buffer at x = 127 um, and were clocked 55.4 ps after the mean at SS
# in sign-off (52.9 ps at the tree stage with placement estimates, run 56);
# the search took only the chains behind repair buffers and passed it by.
proc raise_far_chains { } {
  global sparse_clocks
  set block [ord::get_db_block]
  foreach clock_name $sparse_clocks {
    set all_pins {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
        lappend all_pins $pin
      }
    }
    set heads {}
    foreach net [clock_tree_nets $clock_name] {
      if { ![string match *${clock_name}* [$net getName]] } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] } {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if { $out ne "NULL" && (![string match *${clock_name}* [$out getName]]
                                || [string match *_far_*_buffer [$inst getName]]) } {
          lappend heads $inst
        }
      }
    }
    foreach head $heads {
      set pins [registers_below [[$head findITerm Y] getNet]]
      if { $pins eq {} } {
        continue
      }
      set input [$head findITerm A]
      set start_net [$input getNet]
      set best_net $start_net
      set best [expr {abs([mean_arrival $pins] - [mean_arrival $all_pins])}]
      set first $best
      set net $start_net
      while { 1 } {
        # the tree buffer that drives this net, and the net that feeds it
        set up NULL
        foreach iterm [$net getITerms] {
          if { [$iterm isOutputSignal] } {
            set driver [$iterm getInst]
            if { [regexp {^BUF} [[$driver getMaster] getName]] } {
              set up [[$driver findITerm A] getNet]
            }
          }
        }
        if { $up eq "NULL" || ![string match *${clock_name}* [$up getName]] } {
          break
        }
        $input disconnect
        $input connect $up
        estimate_parasitics -placement
        set offset [expr {abs([mean_arrival $pins] - [mean_arrival $all_pins])}]
        if { $offset >= $best } {
          $input disconnect
          $input connect $best_net
          estimate_parasitics -placement
          break
        }
        set best $offset
        set best_net $up
        set net $up
      }
      puts [format "%s: %s (%d registers) fed from %s, %.1f ps from the mean arrival (was %.1f ps on %s)" \
        $clock_name [$head getName] [llength $pins] [$best_net getName] $best $first [$start_net getName]]
    }
  }
}

# Slow edges at the partitions' inputs. A partition's timing view has its
# arcs at one input transition, and its budget assumes an input driven by a
# BUFx4 (about 20 ps), so a slow edge at its pin shows in flat timing only.
# In run 54 a BUFx3 drove req_wake of u_walker3 over 22.4 fF, 141.5 ps at
# the pin once extracted: the walker's hold buffer at that port took
# 105.1 ps flat, and flat setup into its wake register missed by 21.6 ps
# where the top read +43.5 ps. Held to 80 ps over the whole top in a trial,
# the placement's repair put in 6,000 buffers. Each partition data input
# whose transition exceeds partition_input_slew at SS with placement
# estimates gets a buffer of the budget's kind beside its pin instead.
set partition_input_buffer BUFx4_ASAP7_75t_R
set partition_input_slew 50.0
proc buffer_slow_partition_inputs { } {
  global partition_input_buffer partition_input_slew
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $partition_input_buffer]
  estimate_parasitics -placement
  set scene [sta::find_scene slow]
  set slow {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" ||
           [lsearch -exact {clk ring_clk scan_en} $name] >= 0 } {
        continue
      }
      set pin [get_pins "[$inst getName]/$name"]
      set slew [expr {[get_property $pin slew_max] * 1.0}]
      if { $slew > $partition_input_slew } {
        lappend slow [list $iterm $slew]
      }
    }
  }
  set index 0
  foreach entry $slow {
    lassign $entry iterm slew
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master partition_input_buffer_$index]
    set next [odb::dbNet_create $block partition_input_$index]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $iterm connect $next
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s: %.1f ps at the pin, now behind %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $slew [$buffer getName]]
    incr index
  }
  puts "$index partition inputs over $partition_input_slew ps given a buffer beside their pin"
}

# Heavy loads on the partitions' outputs. A partition signs off each output
# driving the budget's 10 fF, and its timing view models its driver only
# near that load. In run 59 u_dispatch/lane_req_valid[0] drove 57 loads
# (48 fF) across the top: the view gave the far loads 114.8 ps of slew and
# flat timing 226.8 ps, and flat setup into u_walker3's wake register was
# 18 ps worse than the top's own figure. Each partition output whose net
# at the top carries more than the budget's load gets a buffer beside its
# pin, which then drives the whole net, so that the partition sees one
# buffer input and the top times the net with a cell it can repair.
set partition_output_buffer BUFx4_ASAP7_75t_R
set partition_output_load 10.0
proc net_load_ff { net } {
  sta::redirect_string_begin
  report_net -digits 2 [get_full_name $net]
  set report [sta::redirect_string_end]
  if { ![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $report -> low high] } {
    error "no capacitance for net [get_full_name $net] in report_net"
  }
  return [expr {$high eq "" ? $low : $high}]
}

proc buffer_loaded_partition_outputs { } {
  global partition_output_buffer partition_output_load
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $partition_output_buffer]
  estimate_parasitics -placement
  set loaded {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set load [net_load_ff [get_nets [[$iterm getNet] getName]]]
      if { $load > $partition_output_load } {
        lappend loaded [list $iterm $load]
      }
    }
  }
  set index 0
  foreach entry $loaded {
    lassign $entry iterm load
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block $master partition_output_buffer_$index]
    set stub [odb::dbNet_create $block partition_output_$index]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm Y] connect $net
    set box [$iterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts [format "%s/%s: %.1f fF on its net, now behind %s" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $load [$buffer getName]]
    incr index
  }
  puts "$index partition outputs over $partition_output_load fF given a buffer beside their pin"
}

proc balance_clock_pins { } {
  global partition_delay_buffer partition_delay_step
  buffer_slow_partition_inputs
  buffer_loaded_partition_outputs
  split_far_sinks_behind_repair
  estimate_parasitics -placement
  raise_far_chains
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $partition_delay_buffer]
  set index 0
  foreach clock {clk ring_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if { ![[$inst getMaster] isBlock] } {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if { [llength $arrivals] == 0 } {
      error "no top register on $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach inst [$block getInsts] {
      if { ![[$inst getMaster] isBlock] } {
        continue
      }
      set cell [[$inst getMaster] getName]
      set iterm [$inst findITerm $clock]
      set now [get_property [get_pins [$inst getName]/$clock] arrival_max_rise]
      set target [expr {$mean - [view_insertion $cell $clock]}]
      set count [expr {max(1, round(($target - $now) / $partition_delay_step))}]
      set net [$iterm getNet]
      $iterm disconnect
      set box [$iterm getBBox]
      for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block $master partition_clock_buffer_$index]
        set next [odb::dbNet_create $block partition_clock_$index]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $next
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        set net $next
        incr index
      }
      $iterm connect $net
      puts [format "%s/%s at %.1f ps, target %.1f ps (registers' mean %.1f, view %.1f): %d buffers" \
        [$inst getName] $clock $now $target $mean [expr {$mean - $target}] $count]
    }
  }
}

# ring_clk sinks further than 15 um from their driver get a buffer of their
# own (tree stage)
set sparse_clocks {ring_clk}
set sparse_reach 15
