# Tie cells after global placement. Synthesis leaves one tie per module and
# value, and the scan step one tie for every SI pin. Each tie net is split
# into groups of nearby loads, each with its own tie at the group's centre.
# The resizer's repair_tie_fanout ignores -max_fanout and gives every load
# its own tie (3,355 in the walker), so this is done here.

proc split_ties { max_fanout } {
  global tie_high tie_low
  set block [ord::get_db_block]
  set db [ord::get_db]
  set band 5000
  set created 0

  foreach tie [list $tie_high $tie_low] {
    set master [$db findMaster [lindex $tie 0]]
    set port [lindex $tie 1]
    foreach inst [$block getInsts] {
      if { [$inst getMaster] ne $master } {
        continue
      }
      set net [[$inst findITerm $port] getNet]
      if { $net eq "NULL" } {
        continue
      }

      # loads in a serpentine order of 5 um bands
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend loads [list $row $key $iterm]
      }
      if { [llength $loads] <= $max_fanout } {
        continue
      }
      set loads [lsort -integer -index 1 $loads]
      set loads [lsort -integer -index 0 $loads]

      # the first group stays on the existing tie
      for {set first $max_fanout} {$first < [llength $loads]} {incr first $max_fanout} {
        set group [lrange $loads $first [expr {$first + $max_fanout - 1}]]
        # Verilog keeps nets and instances in one name space, so they differ.
        set name [$inst getName]_group$first
        set group_net [odb::dbNet_create $block ${name}_net]
        set group_tie [odb::dbInst_create $block $master $name]
        [$group_tie findITerm $port] connect $group_net
        set sum_x 0
        set sum_y 0
        foreach load $group {
          set iterm [lindex $load 2]
          $iterm disconnect
          $iterm connect $group_net
          lassign [[$iterm getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        $group_tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $group_tie setPlacementStatus PLACED
        incr created
      }
    }
  }
  puts "ties: $created added, at most $max_fanout loads each"
}
