# Incremental placement and routing of an edited routed database. A stage
# calls eco_record before its edits, then eco_legalize, eco_changed_nets
# and eco_route. Every net whose pins changed, or that touches a new, resized
# or moved cell, is routed again, and every other wire stays as it is.

namespace eval eco {
  variable cells
  variable pins
}

proc eco_net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# Each instance's place and cell and each net's pins. Fill goes first, so
# that new cells find room, and the global router starts watching the
# netlist for the edits.
proc eco_record { } {
  global min_layer max_layer clock_min_layer
  set block [ord::get_db_block]
  remove_fillers
  array unset eco::cells
  array unset eco::pins
  foreach inst [$block getInsts] {
    set eco::cells([$inst getName]) [list [$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getName]]
  }
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      set eco::pins([$net getName]) [eco_net_pins $net]
    }
  }
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.2
  global_route -start_incremental
}

# Only new and resized cells move: the rest are locked for the legalizer
# and placed again after it.
proc eco_legalize { } {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [info exists eco::cells($name)] && [$inst getPlacementStatus] eq "PLACED" &&
         [lindex $eco::cells($name) 2] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Counts of added, resized and moved instances, and the names of the nets
# to route again
proc eco_changed_nets { } {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set moved 0
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![info exists eco::cells($name)] } {
      incr added
    } elseif { [lindex $eco::cells($name) 2] ne [[$inst getMaster] getName] } {
      incr resized
    } elseif { [lindex $eco::cells($name) 0] ne [$inst getLocation] ||
               [lindex $eco::cells($name) 1] ne [$inst getOrient] } {
      incr moved
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net isSpecial] } {
      continue
    }
    if { ![info exists eco::pins($name)] || $eco::pins($name) ne [eco_net_pins $net] } {
      dict set nets $name 1
    }
  }
  return [list $added $resized $moved [dict keys $nets]]
}

proc eco_unrouted_nets { } {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] && [$net getWire] eq "NULL" &&
         [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend names [$net getName]
    }
  }
  return $names
}

# Routes the named nets again and returns the number of nets routed and the
# router's violations. Without -allow_congestion, the incremental global
# route takes in every net through a congested gcell as well. The detailed
# route keeps every wire left in place. It can stop with DRT-1231 on a pin
# of an unchanged net whose access changed beside a new cell: that net loses
# its wire too, and the route starts again. The markers are written after
# every pass (REPORT-N.rpt), so that a route that does not converge shows
# where it is stuck.
proc eco_route { net_names fill_cells report } {
  global eco_reroute_all
  set block [ord::get_db_block]
  foreach name $net_names {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental -allow_congestion
  set routed [llength [eco_unrouted_nets]]
  puts "eco: $routed nets to route in the detailed route"

  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # A level that sets eco_reroute_all has every signal wire destroyed here,
  # and the detailed route takes the whole level again within its guides.
  if { [info exists eco_reroute_all] && $eco_reroute_all } {
    set routed 0
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr routed
      }
    }
    puts "eco: every signal wire destroyed, $routed nets to route within their guides"
  }

  set log [file rootname $report].log
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      tee -file $log [list detailed_route -output_drc $report -drc_report_iter_step 1 -verbose 1]
    } message]
    if { !$failed } {
      break
    }
    set channel [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if { $pins eq {} || $attempt >= 3 } {
      error "eco: detailed route failed: $message"
    }
    foreach {match pin} $pins {
      set iterm [$block findITerm $pin]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        error "eco: detailed route failed on pin $pin"
      }
      set net [$iterm getNet]
      puts "eco: DRT-1231 on $pin, net [$net getName] loses its wire"
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
        incr routed
      }
    }
  }

  return [list $routed [detailed_route_num_drvs] $attempt]
}
