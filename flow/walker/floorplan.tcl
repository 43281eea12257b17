# Walker floorplan, drawn for the north walkers (R0), whose spine is south.
# The seven SRAMs sit in walk order along the north edge, pins to the west,
# so each level's decode and pointer logic lies in the channel west of its
# SRAM and below it, and hands the next address to the next channel east.
# Every port is on the south edge, so the south walkers (MX) face the spine
# with the same order. Requests enter at the west end, where the queues are,
# and responses leave at the east end beside the result stage.

# The core leaves one row of the die at the north and south edges, so that
# the edge rails stay inside the die, and two sites at each end of the rows.
set margin_x 0.108
set margin_y 0.27
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# SRAMs in walk order: level 1 to 6, then the result table
set block [ord::get_db_block]
set walk_order {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [regexp {walk\\?\[([0-9])\\?\]} $name -> level_index] } {
    lappend walk_order [list $level_index $inst]
  } elseif { [string match result* $name] } {
    lappend walk_order [list 7 $inst]
  }
}
set walk_order [lmap entry [lsort -integer -index 0 $walk_order] {lindex $entry 1}]
if { [llength $walk_order] != 7 } {
  error "expected seven walker SRAMs, found [llength $walk_order]"
}

# Equal channels west of each SRAM: the last SRAM ends on the east edge.
set sram_width 0.0
foreach sram $walk_order {
  set sram_width [expr {$sram_width + [[$sram getMaster] getWidth] / 1000.0}]
}
set channel [expr {($core_width - $sram_width) / 7}]
set site_width 0.054
set x 0.0
foreach sram $walk_order {
  set master [$sram getMaster]
  set x [expr {$x + $channel}]
  set left [expr {$margin_x + round($x / $site_width) * $site_width}]
  set bottom [expr {$margin_y + $core_height - [$master getHeight] / 1000.0}]
  place_macro_inside $sram $left $bottom R0
  set x [expr {$x + [$master getWidth] / 1000.0}]
}

# taps, then the grid, whose straps the pins avoid
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
source $power_grid

# Channel mouths. Every net to an SRAM's pins turns into its channel in the
# 6 um above the SRAM's lower edge, and with cells there at 43% the mouth
# west of the level 5 SRAM overflowed 34 gcells by a track (run 65). A 20%
# blockage leaves the mouths nearly empty. The row ends beside the SRAMs
# stay outside it, since the placer drops rows under a blockage and would
# then find their end caps off the rows.
set west [expr {$margin_x}]
foreach sram $walk_order {
  set box [$sram getBBox]
  set bottom [expr {[$box yMin] / 1000.0}]
  create_blockage -region [list [expr {$west + 1.4}] $bottom [expr {[$box xMin] / 1000.0 - 1.4}] \
    [expr {$bottom + 6.0}]] -max_density 20
  set west [expr {[$box xMax] / 1000.0}]
}

# Pins, west to east: the four sources' requests (source 0 first), wake and
# credits, then ring, resets, scan and clocks, then the response.
set request_ports {}
for {set source 0} {$source < 4} {incr source} {
  lappend request_ports [lindex [bus_bits req_valid] $source]
  foreach {bus width} {req_dest 24 req_root 7 req_default 16 req_slot 5} {
    lappend request_ports {*}[lrange [bus_bits $bus] [expr {$source * $width}] \
      [expr {($source + 1) * $width - 1}]]
  }
}
lappend request_ports req_wake {*}[bus_bits req_credit]
set middle_ports [concat [bus_bits ring_in_valid] [bus_bits ring_in_data] \
  [bus_bits ring_out_valid] [bus_bits ring_out_data] ring_clk ring_rst_n rst_n clk \
  scan_en [bus_bits scan_in] [bus_bits scan_out]]
set response_ports [concat [bus_bits rsp_valid] [bus_bits rsp_source] [bus_bits rsp_slot] \
  [bus_bits rsp_nexthop]]

proc along { share } {
  global margin_x core_width
  return [expr {$margin_x + $share * $core_width}]
}
place_pin_row $request_ports south M5 [along 0.01] [along 0.62]
place_pin_row $middle_ports south M5 [along 0.64] [along 0.80]
place_pin_row $response_ports south M5 [along 0.82] [along 0.99]
