# The paths that boundary_slack.tcl listed, timed again at the top through
# the partitions' timing views (openroad, through boundary_slack.sh)
source $::env(FLOW_DIR)/common.tcl
set side $::env(BOUNDARY_SIDE)
set corner [expr {$side eq "setup" ? "slow" : "fast"}]
set min_max [expr {$side eq "setup" ? "max" : "min"}]

read_views $corner
read_db $build_dir/final.odb
read_spef $build_dir/final.spef
set ::clock_tree_built 1
read_sdc constraints/gimli_lpm_func.sdc

proc place_name { name } {
  if { [regexp {^(u_walker[0-3]|u_dispatch)/} $name -> place] } {
    return $place
  }
  return top
}

proc start_object { name } {
  set port [get_ports -quiet $name]
  if { $port ne "" } {
    return $port
  }
  return [get_cells [file dirname $name]]
}

set input [open $::env(BOUNDARY_FLAT)]
set output [open $::env(BOUNDARY_OUT) w]
puts $output "# $side: flat_ps views_ps start end crossings"
set compared 0
foreach line [split [read $input] \n] {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign $line flat_slack start end crossings
  set options {}
  set throughs $crossings
  if { [place_name $start] eq "top" } {
    lappend options -from [start_object $start]
  }
  if { [place_name $end] eq "top" } {
    lappend options -to [get_pins -quiet $end] 
    if { [get_pins -quiet $end] eq "" } {
      set options [lreplace $options end end [get_ports $end]]
    }
  } else {
    lappend options -to [get_pins [lindex $crossings end]]
    set throughs [lrange $crossings 0 end-1]
  }
  foreach pin $throughs {
    lappend options -through [get_pins $pin]
  }
  set ends [find_timing_paths -path_delay $min_max -group_path_count 1 {*}$options]
  if { $ends eq {} } {
    set views_slack none
  } else {
    set views_slack [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
  }
  puts $output [list $flat_slack $views_slack $start $end $crossings]
  incr compared
}
close $input
close $output
puts "boundary: $compared $side paths timed through the views"
if { $compared == 0 } {
  exit 1
}
