# Holds a placed level and its flow settings to the floorplan and scan targets
#   LEVEL=walker [DB=build/walker/place.odb] openroad -exit -no_init scripts/check_floorplan.tcl
# Prints one line per check and ends with an error when any fails.

set level $::env(LEVEL)
set db_file [expr {[info exists ::env(DB)] ? $::env(DB) : "build/$level/place.odb"}]
set flow_dir [file normalize flow]
source $flow_dir/platform.tcl
source $flow_dir/$level/setup.tcl

# Targets of the specification for each level: routed utilization, top
# signal layer, the die edge of each port group and the orientation of each
# macro group. Utilization is judged with a margin, which is wider before
# the clock tree and hold repair have added their cells.
array set target {
  walker,utilization 52
  walker,top_layer M5
  walker,pins {* south}
  walker,macros {fakeram* R0}
  dispatch,utilization 54
  dispatch,top_layer M6
  dispatch,pins {pipe* west * east}
  dispatch,macros {fakeram* MY}
  gimli_lpm,utilization {}
  gimli_lpm,top_layer M7
  gimli_lpm,pins {pipe* west * south}
  gimli_lpm,macros {u_walker0 R0 u_walker1 R0 u_walker2 MX u_walker3 MX u_dispatch R0}
}
# A routed level must round to its target, as the sign-off targets script
# (scripts/targets.py) judges it.
set placed_margin {8 1}
set routed_margin {0.5 0.5}

read_db $db_file
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures 0
proc verdict { ok text } {
  global failures
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  if { !$ok } {
    incr failures
  }
}

# utilization: cells without fill, taps and macros over the core
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP} } {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $macro_area) * $micron * $micron / ([$core dx] * [$core dy])}]
set goal $target($level,utilization)
if { $goal ne {} } {
  set margin [expr {[regexp {place|floorplan} [file tail $db_file]] ? $placed_margin : $routed_margin}]
  set low [expr {$goal - [lindex $margin 0]}]
  set high [expr {$goal + [lindex $margin 1]}]
  verdict [expr {$utilization >= $low && $utilization <= $high}] \
    [format "utilization %.1f%% within %g%% to %g%% (target %g%%)" $utilization $low $high $goal]
  verdict [expr {$utilization_target == $goal}] "flow's utilization target $utilization_target% is the specification's"
}

# routing layers: the flow's setting, the signal pins and the supply pins
set top_layer $target($level,top_layer)
set top_number [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
verdict [expr {$max_layer eq $top_layer}] "flow routes signals up to $max_layer (target $top_layer)"
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set number [[$box getTechLayer] getRoutingLevel]
      if { [$bterm getSigType] ni {POWER GROUND} && $number > $top_number } {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $high_pins] == 0}] "no signal pin above $top_layer [lrange $high_pins 0 4]"
set high_wires 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if { [[$shape getTechLayer] getRoutingLevel] > $top_number } {
      incr high_wires
    }
  }
}
verdict [expr {$high_wires == 0}] "no signal wire above $top_layer ($high_wires found)"

# pin sides: the first pattern that matches a port names its edge
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  foreach {pattern edge} $target($level,pins) {
    if { [string match $pattern $name] } {
      break
    }
  }
  set box [$bterm getBBox]
  switch $edge {
    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
    west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
    east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
  }
  if { [llength [$bterm getBPins]] == 0 || !$on_edge } {
    lappend misplaced "$name (not $edge)"
  }
}
verdict [expr {[llength $misplaced] == 0}] \
  "every port on its edge ($target($level,pins)) [lrange $misplaced 0 4]"

# macros: orientation, fixed, inside the core, clear of each other
set wrong {}
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  foreach {pattern orientation} $target($level,macros) {
    if { [string match $pattern [[$inst getMaster] getName]] || [string match $pattern [$inst getName]] } {
      if { [$inst getOrient] ne $orientation } {
        lappend wrong "[$inst getName] is [$inst getOrient], not $orientation"
      }
      break
    }
  }
}
verdict [expr {[llength $macros] > 0 && [llength $wrong] == 0}] \
  "[llength $macros] macros in their orientation [lrange $wrong 0 2]"
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  if { [$macro getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend illegal "[$macro getName] not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend illegal "[$macro getName] outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$other getName] > [$macro getName] &&
         min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) &&
         min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin]) } {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
verdict [expr {[llength $illegal] == 0}] "macros fixed, inside the core, not overlapping [lrange $illegal 0 2]"

# keep-outs: no row and no standard cell within the halo of a macro
set halo [expr {round($macro_row_halo * $micron)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo + 1}]
  set y0 [expr {[$box yMin] - $halo + 1}]
  set x1 [expr {[$box xMax] + $halo - 1}]
  set y1 [expr {[$box yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { min($x1, [$row_box xMax]) > max($x0, [$row_box xMin]) &&
         min($y1, [$row_box yMax]) > max($y0, [$row_box yMin]) } {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "no row within the $macro_row_halo um keep-out of a macro ($intruders found)"

# channels between the top's partitions are at most 12 um
if { $level eq "gimli_lpm" } {
  set widest 0.0
  foreach macro $macros {
    set box [$macro getBBox]
    foreach other $macros {
      set other_box [$other getBBox]
      set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
      set gap [expr {([$other_box xMin] - [$box xMax]) / double($micron)}]
      if { $overlap_y > 0 && $gap > 0 } {
        set nearer 0
        foreach third $macros {
          set third_box [$third getBBox]
          if { [$third_box xMin] >= [$box xMax] && [$third_box xMin] < [$other_box xMin] &&
               min([$box yMax], [$third_box yMax]) > max([$box yMin], [$third_box yMin]) } {
            set nearer 1
          }
        }
        if { !$nearer && $gap > $widest } {
          set widest $gap
        }
      }
    }
  }
  verdict [expr {$widest <= 12.0}] [format "widest channel between partitions %.2f um (at most 12)" $widest]
  verdict [expr {abs([$die dx] - 2 * [$die dy]) <= 2 * $micron}] \
    [format "outline %.2f x %.2f um is 2:1" [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}]]
}

# scan: every flop but the reset synchronizers' async-clear ones is an SDFH
# whose SE is driven from the scan_en port, through buffers at most
proc driven_from_port { net port } {
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $port } {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set scan_flops 0
set plain_flops {}
set unconnected {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match SDFH* $name] } {
    incr scan_flops
    set se_net [[$inst findITerm SE] getNet]
    if { $se_net eq "NULL" || ![driven_from_port $se_net scan_en] } {
      lappend unconnected [$inst getName]
    }
  } elseif { [regexp {^DFF(HQN|HQ|LQN|LQ)} $name] && ![string match spare_* [$inst getName]] } {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
  "$scan_flops scan flops, [llength $plain_flops] plain flops left [lrange $plain_flops 0 2]"
verdict [expr {$scan_flops > 0 && [llength $unconnected] == 0}] \
  "SE of every scan flop driven from scan_en ([llength $unconnected] not) [lrange $unconnected 0 2]"

if { $failures } {
  error "check_floorplan: $failures check(s) failed on $db_file"
}
puts "check_floorplan: $level passes on $db_file"
