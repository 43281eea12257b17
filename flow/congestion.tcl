# Congestion estimate of a placed level: a global route on a copy of the
# placement, kept out of the stage's database. The clock nets are still
# unbuffered here, so the walker's 3,700-pin gated clock alone takes minutes.
source $::env(FLOW_DIR)/common.tcl

read_views slow
read_db $build_dir/place.odb
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25

set report $build_dir/reports/place_congestion.txt
file delete $report
global_route -allow_congestion -congestion_report_file $report

# overflowing gcells from the report, by kind; with none the router writes
# no report
set violations {}
if { [file exists $report] } {
  set channel [open $report]
  set violations [regexp -all -inline {violation type: (\w+) congestion} [read $channel]]
  close $channel
} else {
  set channel [open $report w]
  puts $channel "no congestion"
  close $channel
}
set counts [dict create]
foreach {-> kind} $violations {
  dict incr counts $kind
}
write_summary congestion [list "overflowing gcells by direction: [expr {[dict size $counts] ? $counts : {none}}]"]
