# Walker clock tree

# The platform's clock wire estimate is 51 ohm/um. The tree runs on M4 and
# M5, and M5 has 19, so the estimate follows M5.
set clock_wire_layer M5

# a BUFx12 tree in LVT, like the flops
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L}

# The RTL's root gate (walker clock enable) drives every register of the
# lookup pipeline and all seven SRAMs.
set root_clock_gate clock_enable/root_gate/gate

# The fakeram pins need about 50 ps of hold at every corner, and a block's
# hold reads 4 to 6 ps worse in flat timing than alone.
set hold_margin 10

# The tree's wires stay on M4 and M5, which the estimate above assumes.
set clock_min_layer M4

# Leaf clusters of at most 12 registers within 12 um. Clusters of up
# to 30 over 28 um left 68 walker clock pins at 103 ps of slew at TT
# against 60 (run 33), from the leaf wire's resistance on M2 and M3.
set cts_cluster_diameter 12
set cts_cluster_size 12

# ring_clk sinks further than 15 um from their driver get a buffer of their
# own (tree stage)
set sparse_clocks {ring_clk}
set sparse_reach 15

# Early port registers. In runs 45 to 52 the balanced tree left
# result/rsp_nexthop[11] 31 ps and station/armed 32 ps ahead of their
# clocks' mean arrival at SS in sign-off, against the project's 30 ps of
# port skew. Each leaf net's port registers that are more than 18 ps early
# with placement estimates get a buffer of their own at their centre, and a
# second or third while they stay early, unless one would land them more
# than 15 ps late.
set port_skew_clocks {clk ring_clk}
set port_skew_buffer BUFx2_ASAP7_75t_L
set port_skew_goal 18.0
set port_skew_late 15.0

# Registers on the port paths, branch sinks and early port registers
# (buffer_branch_sinks, delay_early_port_registers)
source $flow_dir/port_skew.tcl

# Scan inputs. Sign-off wants a buffer at every port that switches, and
# the chains reach scan_in without one: repair buffered every long one, but
# in run 53 chain 7 began on a flop right at scan_in[7]. A scan input that
# still drives a flop directly gets a port buffer beside its pin.
proc buffer_scan_inputs { } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::min_buffer 0]]
  foreach bterm [$block getBTerms] {
    if { ![string match {scan_in*} [$bterm getName]] } {
      continue
    }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      continue
    }
    set index [regsub -all {[^0-9]} [$bterm getName] {}]
    set buffer [odb::dbInst_create $block $master scan_in_buffer$index]
    set buffered [odb::dbNet_create $block scan_in_buffered$index]
    set load [lindex $loads 0]
    $load disconnect
    $load connect $buffered
    [$buffer findITerm [lindex $::min_buffer 1]] connect $net
    [$buffer findITerm [lindex $::min_buffer 2]] connect $buffered
    set box [$bterm getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "[$bterm getName]: port buffer [$buffer getName] in front of [[$load getInst] getName]"
  }
}

proc balance_clock_pins { } {
  buffer_branch_sinks
  delay_early_port_registers
  buffer_scan_inputs
}
