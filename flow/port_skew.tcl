# Port skew: registers on a level's port paths, as sign-off's port-skew rule
# counts them, their mean clock arrival, and the tree stage's steps that
# bring them to it (buffer_branch_sinks, delay_early_port_registers), which
# a level's balance_clock_pins calls with its own settings (port_skew_clocks,
# port_skew_buffer, port_skew_goal, port_skew_late, cts_buffers,
# sparse_clocks). The eco stage of a level that sets eco_port_skew_goal uses
# the first two.

# Registers on the port paths: those that a port reaches, the
# resets' synchronizers included, without the scan ports, which sign-off's
# functional mode holds still and scan_en reaches every register. Names are
# compared as the timer gives them: run 53 compared the timer's names with
# the database's, which differ in their escapes, so only the registers
# without an index in their name were found (14 of clk's and 4 of
# ring_clk's), and station/out_data[0], 31 ps early at SS in sign-off, was
# never looked at. Run 54 left out the resets as well, and sign-off, which
# counts their synchronizers (248 and 93 port registers), found
# ring_reset_sync/stage_n[0] 35.7 ps early, once the station registers
# beside it on its leaf had gone behind their own buffer.
proc port_register_pins { clock } {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if { ![regexp {^(scan_en|scan_in.*)$} [get_full_name $port]] } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { ![regexp {^scan_out} [get_full_name $port]] } {
      lappend outputs $port
    }
  }
  set names [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to $outputs -startpoints_only -only_cells]] {
    dict set names [get_full_name $cell] 1
  }
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if { ![[$inst getMaster] isBlock]
         && [dict exists $names [get_full_name [get_cells -of_objects $pin]]] } {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    error "no port registers found on $clock"
  }
  return $pins
}

proc clock_mean { clock } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Mean clock arrival at SS over a list of clock pins (the slow scene's
# latest rising arrival)
proc pins_mean { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Registers on a branch of the tree. The tree builder left three clk
# registers of the walker on nets that drive leaf buffers (run 53): walk[6].stage/
# out_address[0] hung 20 um from clkbuf_5_31__f_gated_clk on a net that
# spans 25 by 36 um beside the level 6 SRAM, and its clock pin saw 60.1 ps
# of slew at TT once routed (36.5 ps with placement estimates), against
# 60. Such a register gets a leaf buffer of the tree's own kind beside it,
# so that it is reached as the leaves' registers are. The ring_clk nets
# are left as they are: their far sinks have buffers of their own
# (split_far_sinks) and the near ones stay on the net by design.
proc buffer_branch_sinks { } {
  global cts_buffers sparse_clocks
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
  set index 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set sparse 0
    foreach clock_name $sparse_clocks {
      if { [string match *${clock_name}* [$net getName]] } {
        set sparse 1
      }
    }
    if { $sparse } {
      continue
    }
    set buffers 0
    set sinks {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      if { [regexp {^(BUF|INV)} $cell] } {
        set output [$inst findITerm Y]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          incr buffers
        }
      } elseif { [[$inst getMaster] isSequential] && ![regexp {^ICG} $cell] } {
        lappend sinks $iterm
      }
    }
    if { $buffers == 0 } {
      continue
    }
    foreach iterm $sinks {
      set inst [$iterm getInst]
      set buffer [odb::dbInst_create $block $master branch_sink_buffer_$index]
      set leaf [odb::dbNet_create $block branch_sink_clock_$index]
      $leaf setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      $iterm connect $leaf
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      puts "[$inst getName]: on branch net [$net getName] beside $buffers buffers, now behind [$buffer getName]"
      incr index
    }
  }
  puts "$index registers on branch nets given a leaf buffer"
  estimate_parasitics -placement
}

proc delay_early_port_registers { } {
  global port_skew_buffer port_skew_goal port_skew_late port_skew_clocks
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_skew_buffer]
  set index 0
  foreach clock $port_skew_clocks {
    set mean [clock_mean $clock]
    set groups [dict create]
    set late 0.0
    # On the sparse ring_clk every register is a candidate: sign-off counts
    # 93 of its 100 as port registers, among them ring_reset_sync/
    # stage_n[0], which hangs on a branch net of the tree one buffer above
    # the leaves and came out 35.7 ps early in run 54, and which the port
    # search above does not reach.
    if { [lsearch -exact $::sparse_clocks $clock] >= 0 } {
      set port_pins {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        if { ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
          lappend port_pins $pin
        }
      }
    } else {
      set port_pins [port_register_pins $clock]
    }
    puts "$clock: [llength $port_pins] registers considered"
    foreach pin $port_pins {
      set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
      set late [expr {max($late, $offset)}]
      if { $offset < -$port_skew_goal } {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend groups [[$iterm getNet] getName] $iterm
      }
    }
    puts [format "%s: mean arrival %.1f ps, latest port register %.1f ps after it, %d early groups" \
      $clock $mean $late [dict size $groups]]
    dict for {net_name iterms} $groups {
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set x [expr {round($sum_x / [llength $iterms])}]
      set y [expr {round($sum_y / [llength $iterms])}]
      set feed [$block findNet $net_name]
      set first [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins] - $mean}]
      set stages 0
      set low $first
      set high $first
      while { $stages < 3 } {
        set buffer [odb::dbInst_create $block $master port_skew_buffer_$index]
        set net [odb::dbNet_create $block port_skew_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        set offsets [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $mean}}]
        if { [tcl::mathfunc::max {*}$offsets] > $port_skew_late } {
          foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $feed
          }
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $net
          estimate_parasitics -placement
          break
        }
        incr index
        incr stages
        set feed $net
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        if { $low >= -$port_skew_goal } {
          break
        }
      }
      puts [format "%s: %d port registers on %s behind %d buffers, %.1f to %.1f ps from the mean (was %.1f on average)" \
        $clock [llength $pins] $net_name $stages $low $high $first]
    }
  }
}

