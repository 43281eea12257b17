# Prints an SDC file and every project file that it sources, for the stage keys
set pending $argv
set seen {}
while { [llength $pending] } {
  set pending [lassign $pending file]
  if { $file in $seen || ![file exists $file] } {
    continue
  }
  lappend seen $file
  set channel [open $file]
  foreach {-> included} [regexp -all -inline {source\s+(constraints/\S+)} [read $channel]] {
    lappend pending $included
  }
  close $channel
}
puts [join $seen " "]
