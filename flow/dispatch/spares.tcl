# Spare cells for ECOs, one cluster beside each first-stride SRAM next to
# its read data pins, where the unread spare bits [31:24] leave the macro.
# Every input is tied low and every output left open, but the flops take
# the core clock, so that they are timed and need no clock wiring in an ECO.
# Gates are dont_touch so repair leaves them alone. Flops are left free,
# because a dont_touch flop stops the clock tree builder (ODB-0370).

set spare_cells {
  AO22x1_ASAP7_75t_L 4
  INVx2_ASAP7_75t_L 4
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 2
  OR2x2_ASAP7_75t_L 2
  XOR2x1_ASAP7_75t_L 2
  DFFHQNx1_ASAP7_75t_L 4
}

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set tie_master [$db findMaster [lindex $tie_low 0]]
set clock_net [[$block findBTerm clk] getNet]
set spare_gates {}
set spare_count 0

foreach sram [$block getInsts] {
  if { ![[$sram getMaster] isBlock] || ![regexp {u_lane([0-3])/} [$sram getName] -> lane] } {
    continue
  }

  # 3 um east of the macro's pin edge, level with the read data pins
  set box [$sram getBBox]
  set x [expr {[$box xMax] + 3 * $micron}]
  set y [expr {[$box yMin] + 14 * $micron}]

  set tie_net [odb::dbNet_create $block spare_tie_${lane}_net]
  set tie [odb::dbInst_create $block $tie_master spare_tie_$lane]
  [$tie findITerm [lindex $tie_low 1]] connect $tie_net
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED

  foreach {cell count} $spare_cells {
    set master [$db findMaster $cell]
    for {set index 0} {$index < $count} {incr index} {
      set name spare_lane${lane}_[string tolower [lindex [split $cell _] 0]]_$index
      set spare [odb::dbInst_create $block $master $name]
      foreach iterm [$spare getITerms] {
        if { [[$iterm getMTerm] getName] eq "CLK" } {
          $iterm connect $clock_net
        } elseif { [$iterm isInputSignal] } {
          $iterm connect $tie_net
        }
      }
      $spare setLocation $x $y
      $spare setPlacementStatus PLACED
      if { ![string match DFF* $cell] } {
        lappend spare_gates $spare
      }
      incr spare_count
    }
  }
}
# supplies first: global_connect skips dont_touch instances
global_connect
foreach gate $spare_gates {
  $gate setDoNotTouch 1
}
puts "spares: $spare_count cells in four clusters"
