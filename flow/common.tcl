# Shared set-up of the OpenROAD stages
set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
set level $::env(LEVEL)
source $flow_dir/platform.tcl
source $flow_dir/$level/setup.tcl
set_thread_count $::env(NUM_CORES)

# Technology, cells, SRAMs and hardened partitions. Each corner gets its own
# Liberty, and the standard-cell views come first so that the SDC units are
# the cells' ps and fF.
proc read_views { corner_list } {
  global tech_lef cell_lefs srams hard_partitions build_dir platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach sram $srams {
    read_lef [sram_lef $sram]
  }
  foreach partition $hard_partitions {
    read_lef [file dirname $build_dir]/$partition/$partition.lef
  }

  define_corners {*}$corner_list
  foreach corner $corner_list {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach sram $srams {
      read_liberty -corner $corner [sram_lib $sram]
    }
    foreach partition $hard_partitions {
      read_liberty -corner $corner \
        [file dirname $build_dir]/$partition/${partition}_$corner.lib
    }
  }
}

# The flow SDC must match every name it gives, so a warning while reading it
# stops the stage.
# After the tree, the port budgets count from the register whose clock
# arrival is nearest the mean (at_mean_arrival of the sign-off's sdc.tcl),
# which is picked when the SDC is read, from the parasitics in place at that
# moment; OpenSTA cannot unset such a delay, so the SDC is read only once.
# Each stage after the tree therefore has its parasitics before it reads the
# SDC. Read without them, the dispatch's reference register was clocked
# 14 ps ahead of the extracted mean, and its route stage saw +15.9 ps on the
# pipe valid ports where sign-off saw +1.2 ps (run 49).
proc read_constraints { } {
  global platform_dir
  tee -variable messages [list read_sdc $::env(FLOW_SDC)]
  if { [regexp -nocase -line {^.*(warning|error).*$} $messages line] } {
    error "constraint problem: $line"
  }
  source $platform_dir/setRC.tcl
}

# Every endpoint is constrained, every register clocked and no loop or clock
# left unexplained. Missing port delays are reported but do not stop the
# flow: the asynchronous resets carry a set_max_delay bound instead. A level
# may list endpoints that its abstracts leave unconstrained, each with its
# reason in its setup (known_unconstrained).
proc check_constraints { } {
  global known_unconstrained
  tee -quiet -variable messages { check_setup -verbose -unconstrained_endpoints -no_clock \
    -multiple_clock -loops -generated_clocks }
  set remaining {}
  foreach line [split $messages \n] {
    set known 0
    if { [info exists known_unconstrained] } {
      foreach pattern $known_unconstrained {
        if { [string match $pattern [string trim $line]] } {
          set known 1
        }
      }
    }
    if { !$known } {
      lappend remaining $line
    }
  }
  set remaining [join $remaining \n]
  if { ![regexp {^\s*(Warning: There are [0-9]+ unconstrained endpoints\.)?\s*$} $remaining] } {
    puts $messages
    error "check_setup is not clean"
  }
  if { [string trim $messages] ne "" } {
    puts "check_setup: only the known endpoints below are unconstrained"
    puts $messages
  }
  check_setup -verbose -no_input_delay -no_output_delay
}

# Every supply pin of every instance is on a supply net, and each supply net
# passes the grid check
proc check_supplies { } {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if { $floating ne {} } {
    error "[llength $floating] supply pins unconnected: [lrange $floating 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# place_macro moves a macro onto the pin tracks, sometimes past the core
# edge it was meant to touch. This places it and steps it back inside by
# one track pitch at a time.
proc place_macro_inside { inst x y orientation } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set step 0.048
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    set box [$inst getBBox]
    set inside 1
    if { [$box xMax] > [$core xMax] } {
      set x [expr {$x - $step}]
      set inside 0
    }
    if { [$box yMax] > [$core yMax] } {
      set y [expr {$y - $step}]
      set inside 0
    }
    if { [$box xMin] < [$core xMin] } {
      set x [expr {$x + $step}]
      set inside 0
    }
    if { [$box yMin] < [$core yMin] } {
      set y [expr {$y + $step}]
      set inside 0
    }
    if { $inside } {
      return
    }
  }
  error "[$inst getName] does not fit inside the core at ($x, $y)"
}

# Every macro is placed and fixed, on the manufacturing grid, inside the
# core and clear of the others
proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lsearch -all -inline -not -exact [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
  set problems {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if { [$macro getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend problems "$name is [$macro getPlacementStatus]"
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
         [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend problems "$name lies outside the core"
    }
    lassign [$macro getOrigin] x y
    if { $x % $grid || $y % $grid } {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if { [$other getName] > $name &&
           min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
           min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin]) } {
        lappend problems "$name overlaps [$other getName]"
      }
    }
  }
  if { $problems ne {} } {
    error "illegal macros: [join $problems {; }]"
  }
  puts "macros: [llength $macros] placed legally"
}

# Dont-use list for the resizer, from the platform's patterns
proc apply_dont_use { } {
  global dont_use
  set_dont_use $dont_use
}

proc write_summary { stage lines } {
  global build_dir level
  set channel [open $build_dir/reports/${stage}_summary.txt w]
  foreach line $lines {
    puts $channel "  $level $stage: $line"
  }
  close $channel
}

# Standard-cell area without fill and taps, and macro area, over the core
proc utilization { } {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if { [$master isBlock] } {
      set macro_area [expr {$macro_area + $area}]
    } elseif { [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL} } {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  return [dict create cells $cells cell_area $cell_area macro_area $macro_area \
    core_area $core_area \
    utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
}

# share of each threshold flavour among the standard cells
proc vt_mix { } {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] && ![string match TAPCELL* $name] } {
      dict incr counts $vt
      incr total
    }
  }
  set mix {}
  dict for {vt count} $counts {
    lappend mix $vt [format %.1f [expr {$total ? 100.0 * $count / $total : 0}]]
  }
  return $mix
}

# Places ports in the given order along one edge of the die, spread evenly
# from one coordinate to another, on tracks of the layer that no supply wire
# of that layer covers. South and north edges take a vertical layer, west and
# east edges a horizontal one.
proc place_pin_row { ports edge layer from to } {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  set micron [$block getDbUnitsPerMicron]
  set width [$tech_layer getWidth]
  set clearance [expr {[$tech_layer getSpacing] + $width}]

  if { $edge in {south north} } {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }

  # tracks under supply wires of this layer
  set blocked {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [[$wire getTechLayer] getName] ne $layer } {
          continue
        }
        if { $edge in {south north} } {
          lappend blocked [list [expr {[$wire xMin] - $clearance}] [expr {[$wire xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
        }
      }
    }
  }
  set low [expr {round($from * $micron)}]
  set high [expr {round($to * $micron)}]
  set free {}
  foreach track $tracks {
    if { $track < $low || $track > $high } {
      continue
    }
    set taken 0
    foreach span $blocked {
      if { $track >= [lindex $span 0] && $track <= [lindex $span 1] } {
        set taken 1
        break
      }
    }
    if { !$taken } {
      lappend free $track
    }
  }

  set count [llength $ports]
  if { $count > [llength $free] } {
    error "$count ports but [llength $free] free $layer tracks on the $edge edge"
  }

  # each port takes the free track nearest its even share of the span
  set step [expr {double([llength $free]) / $count}]
  set depth [expr {0.2}]
  set index 0
  foreach port $ports {
    set track [lindex $free [expr {int(($index + 0.5) * $step)}]]
    set along [expr {double($track) / $micron}]
    switch $edge {
      south { set location [list $along [expr {[$die yMin] / double($micron)}]] }
      north { set location [list $along [expr {[$die yMax] / double($micron)}]] }
      west { set location [list [expr {[$die xMin] / double($micron)}] $along] }
      east { set location [list [expr {[$die xMax] / double($micron)}] $along] }
    }
    set size [list [expr {double($width) / $micron}] $depth]
    if { $edge in {west east} } {
      set size [lreverse $size]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Port names of a bus, lowest bit first, or the scalar port itself
proc bus_bits { name } {
  set block [ord::get_db_block]
  if { [$block findBTerm $name] ne "NULL" } {
    return [list $name]
  }
  set prefix "$name\["
  set bits {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if { [string first $prefix $port] == 0 } {
      lappend bits [list [string range $port [string length $prefix] end-1] $port]
    }
  }
  if { $bits eq {} } {
    error "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
