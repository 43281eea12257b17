# Runs one stage of one level unless the content of its inputs is unchanged.
#   tclsh flow/stage.tcl LEVEL STAGE OUTPUTS -- INPUTS
# The key is a hash of the stage name and of every input file's content. An
# earlier stage enters through its own key file, so a stage reruns exactly
# when something upstream really changed, whatever the file dates say.

set level [lindex $argv 0]
set stage [lindex $argv 1]
set outputs [lindex $argv 2]
set inputs [lrange $argv [expr {[lsearch -exact $argv --] + 1}] end]

set root [pwd]
set build_dir $root/build/$level
file mkdir $build_dir/logs $build_dir/reports
set key_file $build_dir/$stage.key
set log_file $build_dir/logs/$stage.log

foreach input $inputs {
  if { ![file exists $input] } {
    puts stderr "$level $stage: missing input $input"
    exit 1
  }
}
set digest [exec sha256sum {*}[lsort -unique $inputs]]
set key [lindex [exec sha256sum << "$level $stage\n$digest"] 0]

set current 1
if { ![file exists $key_file] } {
  set current 0
} else {
  set channel [open $key_file]
  set old_key [string trim [read $channel]]
  close $channel
  if { $old_key ne $key } {
    set current 0
  }
}
foreach output $outputs {
  if { ![file exists $build_dir/$output] } {
    set current 0
  }
}
if { $current } {
  puts "$level $stage: up to date"
  exit 0
}

# tool and environment
file delete $key_file
set env(LEVEL) $level
set env(FLOW_DIR) $root/flow
set env(BUILD_DIR) $build_dir
set env(TMPDIR) /tmp
if { ![info exists env(NUM_CORES)] } {
  set env(NUM_CORES) 8
}
if { $stage eq "synth" } {
  set command [list yosys -c $root/flow/synth.tcl]
} else {
  set command [list openroad -exit -no_init -no_splash -threads $env(NUM_CORES) \
    $root/flow/$stage.tcl]
}

puts "$level $stage: running, log in build/$level/logs/$stage.log"
set start [clock seconds]
set failed [catch { exec {*}$command >& $log_file } message]
set minutes [format %.1f [expr {([clock seconds] - $start) / 60.0}]]
if { $failed } {
  puts stderr "$level $stage: FAILED after $minutes min"
  puts stderr [exec tail -n 30 $log_file]
  exit 1
}

set summary $build_dir/reports/${stage}_summary.txt
if { [file exists $summary] } {
  set channel [open $summary]
  puts -nonewline [read $channel]
  close $channel
}
set channel [open $key_file w]
puts $channel $key
close $channel
puts "$level $stage: done in $minutes min"
