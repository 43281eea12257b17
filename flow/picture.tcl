# Shapes of a placed level for its picture: die, macros, cells by unit and
# pins, one line each, for flow/picture.py to draw.
set flow_dir $::env(FLOW_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach sram $srams {
  read_lef [sram_lef $sram]
}
foreach partition $hard_partitions {
  read_lef [file dirname $::env(BUILD_DIR)]/$partition/$partition.lef
}
read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set channel [open $::env(PICTURE_SHAPES) w]
proc box_line { kind group box } {
  return [format "%s %s %d %d %d %d" $kind $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts $channel [box_line die - [$block getDieArea]]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    puts $channel [box_line macro - $box]
    set label [string map {\\ ""} [lindex [split [$inst getName] /] 0]]
    puts $channel [format "label %s %d %d %s" $label \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getOrient]]
    continue
  }
  set group -
  set index 0
  foreach pattern $picture_groups {
    if { [regexp $pattern [$inst getName]] } {
      set group $index
      break
    }
    incr index
  }
  puts $channel [box_line cell $group $box]
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $channel [box_line pin - $box]
    }
  }
}
close $channel
