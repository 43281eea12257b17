# Paths across partition boundaries, flat (sta, through boundary_slack.sh)
#
# The session links the engine as the flat timing check does, by sourcing
# that script with its exit taken over, then lists the worst setup or hold
# paths whose start and end lie in different levels, each with the
# partition pins that it crosses, for boundary_views.tcl to time again
# through the partitions' views.

set boundary_out $::env(BOUNDARY_OUT)
set boundary_count [expr {[info exists ::env(BOUNDARY_COUNT)] ? $::env(BOUNDARY_COUNT) : 20}]
set boundary_side $::env(BOUNDARY_SIDE)

# flat_timing.tcl ends with exit at its top level, which here only ends
# the sourced script, whatever its verdict. A give_up inside it still ends
# the session.
rename exit flat_exit
proc exit { {code 0} } {
  if { [info level] > 1 } {
    flat_exit $code
  }
  set ::flat_code $code
  return -code return
}
set ::flat_code ""
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
rename exit {}
rename flat_exit exit
if { $::flat_code eq "" || ![info exists ::verdict] } {
  puts "boundary: the flat session did not finish"
  exit 1
}

proc place_name { pin_name } {
  if { [regexp {^(u_walker[0-3]|u_dispatch)/} $pin_name -> place] } {
    return $place
  }
  return top
}

# The partition pin between two path points in different levels, from the
# net inside the partition, which carries the port's own name
proc crossing_pin { inside_pin place } {
  set net [get_nets -of_objects [get_pins $inside_pin]]
  set local [string range [get_full_name $net] [string length $place/] end]
  set pin [get_pins -quiet $place/$local]
  if { $pin eq "" } {
    error "no partition pin $place/$local between the levels"
  }
  return [get_full_name $pin]
}

set min_max [expr {$boundary_side eq "setup" ? "max" : "min"}]
set ends [find_timing_paths -path_delay $min_max -group_path_count 5000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
set channel [open $boundary_out w]
puts $channel "# $boundary_side, flat, $mode $corner: slack_ps start end crossings"
set listed 0
foreach end $ends {
  set start_name [get_full_name [get_property $end startpoint]]
  set end_name [get_full_name [get_property $end endpoint]]
  if { [place_name $start_name] eq [place_name $end_name] } {
    continue
  }
  # the path's pins come end first and hold the launch clock's tree too
  set names [lreverse [lmap pin [[$end path] pins] {get_full_name $pin}]]
  set first [lsearch -exact $names $start_name]
  if { $first < 0 } {
    error "startpoint $start_name is not on its own path"
  }
  set crossings {}
  set previous ""
  foreach name [lrange $names $first end] {
    if { $previous ne "" && [place_name $previous] ne [place_name $name] } {
      if { [place_name $previous] ne "top" } {
        lappend crossings [crossing_pin $previous [place_name $previous]]
      }
      if { [place_name $name] ne "top" } {
        lappend crossings [crossing_pin $name [place_name $name]]
      }
    }
    set previous $name
  }
  puts $channel [list [format %.1f [expr {[$end slack] * 1e12}]] $start_name $end_name $crossings]
  incr listed
  if { $listed >= $boundary_count } {
    break
  }
}
close $channel
puts "boundary: $listed $boundary_side paths across partition pins in $boundary_out"
if { $listed == 0 } {
  exit 1
}
exit 0
