# Hold slack at each data port of the dispatch, for the owner-override
# ECO's timing round (eco_override_timing.tcl).
#
# The top's hold repair chose its delay on each path into and out of the
# dispatch against the frozen dispatch's timing view, and flat timing checks
# the two together. The ECO routes the whole partition again, which can make
# a port's path to its first register shorter: in run 55 flat hold with the
# ECO'd dispatch read -4.3 ps from pipe3_req_valid into u_lane3/in_valid
# where the frozen engine read +1.5 ps, with the top unchanged. The ECO's
# round therefore keeps each port's hold slack against its budget at least
# at the frozen dispatch's figure (less port_hold_tolerance) or at
# port_hold_floor, whichever is less, which keeps
# every flat hold path through the port at least as good as the frozen
# engine's, whatever the top's share of it, up to a floor.

set port_hold_tolerance 0.5

# A port whose hold slack here is at least port_hold_floor is left as it is,
# whatever it had in the frozen dispatch. Flat timing read pipe3_req_valid
# 14.3 ps below the partition's own figure in run 55 (+15.8 ps alone, +1.5 ps
# flat), from the top's clock trunk and the on-chip variation that the
# partition alone cannot see; the floor is twice that. Held to the frozen
# figure at every port, the ECO's round added 307 hold buffers in a trial
# on run 56's dispatch, on ports with up to 85 ps to spare.
set port_hold_floor 28.0

# Worst hold slack (ps) through each data port, over the loaded scenes. The
# clock, scan enable and reset ports are left out: their timing is the
# clocks', or held by the reset's own bound.
proc port_hold_slacks { } {
  set slacks {}
  foreach object [concat [all_inputs] [all_outputs]] {
    set port [get_full_name $object]
    if { [regexp {^(clk|ring_clk|scan_en|.*rst.*|.*reset.*)$} $port] } {
      continue
    }
    set slack [get_property $object slack_min]
    if { $slack eq "" || [string is double -strict $slack] == 0 } {
      error "port hold: no hold slack at port $port ($slack)"
    }
    dict set slacks $port [expr {$slack * 1.0}]
  }
  if { [dict size $slacks] == 0 } {
    error "port hold: no data port"
  }
  return $slacks
}

# In a session of its own: the table of a routed and extracted database
# (PORT_HOLD_DB, PORT_HOLD_SPEF) to PORT_HOLD_OUT, one "port slack" line each.
if { [info exists ::env(PORT_HOLD_OUT)] } {
  source $::env(FLOW_DIR)/common.tcl
  read_views {slow fast}
  read_db $::env(PORT_HOLD_DB)
  set ::clock_tree_built 1
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(PORT_HOLD_SPEF)
  }
  read_constraints
  set sram_cells [get_cells -filter "ref_name =~ fakeram*" *]
  unset_clock_uncertainty -hold [get_pins -of_objects $sram_cells -filter "name == clk"]
  set channel [open $::env(PORT_HOLD_OUT) w]
  dict for {port slack} [port_hold_slacks] {
    puts $channel [format "%s %.2f" $port $slack]
  }
  close $channel
}
