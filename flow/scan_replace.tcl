# Scan flops. OpenROAD's scan_replace crashes on ASAP7, so each DFFHQN is
# rebuilt here as its SDFH twin of the same size and flavour. Both have only
# QN, so chains will invert. SE goes to scan_en and SI to a tie until the
# chains are stitched. The reset synchronizers' async-clear flops
# (DFFASRHQN) have no scan twin and stay as they are. The placement stage
# splits the one tie net among ties beside the flops.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]

set scan_tie [odb::dbNet_create $block scan_tie]
set tie [odb::dbInst_create $block $tie_master scan_tie_cell]
[$tie findITerm $tie_pin] connect $scan_tie

set swapped 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt] } {
    continue
  }
  set name [$flop getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] \
    ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$flop findITerm $pin] getNet]
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_tie
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}
puts "scan: $swapped flops replaced by SDFH"
