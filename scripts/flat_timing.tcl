# Flat timing of gimli_lpm across its partitions, one mode and corner a session (run by flat_timing.sh)

proc env_or { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set problems {}
proc problem { text } {
  lappend ::problems $text
  puts "FLAT FAIL: $text"
}

# Stops the session at once, for inputs that leave nothing to time
proc give_up { text } {
  set lines [list "flat $::mode $::corner: FAIL" "failure: $text"]
  if { [info exists ::out_dir] } {
    set channel [open $::out_dir/summary.txt w]
    puts $channel [join $lines \n]
    close $channel
  }
  puts "FLAT FAIL: $text"
  puts [lindex $lines 0]
  exit 1
}

# Messages of a command, for commands whose warnings count as failures
proc captured { script } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $script } result]
  set text [sta::redirect_string_end]
  if { $failed } {
    append text "\nError: $result"
  }
  return $text
}

proc message_lines { text } {
  return [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
}

set root [file dirname [file dirname [file normalize [info script]]]]
set mode [env_or FLAT_MODE func]
set corner [env_or FLAT_CORNER slow]
if { $mode ni {func shift} } {
  give_up "FLAT_MODE is $mode, not func or shift"
}
if { $corner ni {slow fast} } {
  give_up "FLAT_CORNER is $corner, not slow or fast"
}

# inputs, named before the session moves to the project root
set levels {gimli_lpm walker dispatch}
set variable_name(gimli_lpm) TOP
set variable_name(walker) WALKER
set variable_name(dispatch) DISPATCH
foreach level $levels {
  set prefix FLAT_$variable_name($level)
  set netlist($level) [file normalize [env_or ${prefix}_NETLIST $root/build/$level/final.v]]
  set spef($level) [file normalize [env_or ${prefix}_SPEF $root/build/$level/final.spef]]
}
set out_dir [file normalize [env_or FLAT_OUT $root/build/flat]]/${mode}_$corner
set development [env_or FLAT_DEVELOPMENT ""]
foreach level $development {
  if { $level ni $levels } {
    give_up "FLAT_DEVELOPMENT names $level, not one of $levels"
  }
}
cd $root
file mkdir $out_dir
set start [clock seconds]

puts "flat $mode $corner"
if { $development ne "" } {
  puts "DEVELOPMENT RUN without SPEF for [join $development {, }]: this is not a flat sign-off"
}

# every input file, Liberty included
if { ![info exists ::env(FLOW_HOME)] } {
  give_up "FLOW_HOME is not set, so the platform Liberty cannot be found"
}
source $root/flow/platform.tcl
set libraries [corner_libs $corner]
foreach sram $srams {
  lappend libraries [sram_lib $sram]
}
set missing {}
foreach file $libraries {
  if { ![file readable $file] } {
    lappend missing "Liberty $file"
  }
}
foreach level $levels {
  if { ![file readable $netlist($level)] } {
    lappend missing "$level netlist $netlist($level)"
  }
  if { $level ni $development && ![file readable $spef($level)] } {
    lappend missing "$level SPEF $spef($level)"
  }
}
if { $missing ne {} } {
  give_up "missing input: [join $missing {; }]"
}

# Liberty, standard cells first so that the session's units are ps and fF.
# The SRAMs have a typical view only, which serves every corner.
suppress_msg 1212
foreach file $libraries {
  read_liberty $file
}

# Netlists, one walker module for all four copies. Fill, decap and tap
# cells have no Liberty and link as black boxes (warning 198), which the
# check below settles. Any other message stops the session.
set messages {}
foreach level {walker dispatch gimli_lpm} {
  append messages [captured { read_verilog $netlist($level) }]
}
append messages [captured { link_design gimli_lpm }]
set lines [lsearch -all -inline -not -regexp [message_lines $messages] {Warning 198:}]
if { $lines ne {} } {
  give_up "reading and linking the netlists gave [llength $lines] warnings or errors, first: [lindex $lines 0]"
}

# Partitions must link as netlists, never as black boxes or abstracts, and
# only cells without pins may stay black.
set partitions {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  lappend partitions [get_full_name $cell] [get_property $cell ref_name]
}
set expected {u_dispatch dispatch u_walker0 walker u_walker1 walker u_walker2 walker u_walker3 walker}
if { [lsort -stride 2 $partitions] ne [lsort -stride 2 $expected] } {
  give_up "the top holds the partitions {$partitions}, not {$expected}"
}
set black_boxes {}
set physical 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  if { [get_property $cell liberty_cell] eq "NULL" } {
    set master [get_property $cell ref_name]
    if { [regexp {^(FILLER|DECAP|TAPCELL)} $master] } {
      incr physical
    } else {
      lappend black_boxes "[get_full_name $cell] ($master)"
    }
  }
}
if { $black_boxes ne {} } {
  give_up "[llength $black_boxes] instances have no Liberty view: [lrange $black_boxes 0 9]"
}
puts "time: linked at [expr {[clock seconds] - $start}] s"
puts "linked: [llength [get_cells -hierarchical -filter {is_hierarchical == 0} *]] leaf instances, $physical of them fill, decap or tap cells"

# Parasitics, the top first. A partition's SPEF read under -path joins its
# boundary nets to the top's network of the same net, and a later read of
# the top's SPEF would replace those networks with its own part alone.
set spef_reads [list gimli_lpm ""]
foreach {instance level} $expected {
  lappend spef_reads $level $instance
}
foreach {level instance} $spef_reads {
  if { $level in $development } {
    continue
  }
  if { $instance eq "" } {
    set messages [captured { read_spef $spef($level) }]
  } else {
    set messages [captured { read_spef -path $instance $spef($level) }]
  }
  set lines [message_lines $messages]
  if { $lines ne {} } {
    problem "read_spef of $level [expr {$instance eq {} ? {} : "at $instance "}]gave [llength $lines] warnings or errors, first: [lindex $lines 0]"
  }
}
puts "time: parasitics read at [expr {[clock seconds] - $start}] s"

proc place_of { name } {
  if { [regexp {^(u_walker[0-3]|u_dispatch)/} $name -> instance] } {
    return $instance
  }
  return top
}

proc level_of { name } {
  set place [place_of $name]
  if { $place eq "top" } {
    return gimli_lpm
  }
  return [dict get $::expected $place]
}

# Every driver with a load must carry parasitics that reach every load.
# Drivers without a load (CTS dummy loads, unread SRAM outputs and a few gate
# outputs that the flow left dangling) have no wire to annotate and are only
# counted. The report lists unannotated drivers, then partially annotated
# drivers, each followed by its loads that the network misses.
set report [captured { report_parasitic_annotation -report_unannotated }]
set unannotated {}
set partial {}
set floating 0
set skipped 0
set section ""
set driver ""
foreach line [split $report \n] {
  if { [regexp {^Found [0-9]+ (partially )?unannotated} $line -> partly] } {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    continue
  }
  if { $section eq "partial" } {
    if { [regexp {^ (\S.*\S)\s*$} $line -> driver] } {
      dict set missed $driver {}
    } elseif { [regexp {^  (\S.*\S)\s*$} $line -> load] && $driver ne "" } {
      dict lappend missed $driver $load
    }
    continue
  }
  if { ![regexp {^ (\S.*\S)\s*$} $line -> name] } {
    continue
  }
  if { [level_of $name] in $development } {
    incr skipped
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    set pin [sta::find_port_pin $name]
  }
  if { $pin eq "NULL" } {
    problem "report_parasitic_annotation names $name, which is no pin"
    continue
  }
  set loads 0
  set pins [$pin connected_pin_iterator]
  while { [$pins has_next] } {
    set other [$pins next]
    if { [$other is_load] && ![$other is_hierarchical] } {
      incr loads
    }
  }
  $pins finish
  if { $loads } {
    lappend unannotated $name
  } else {
    incr floating
  }
}

# A partially annotated driver counts unless its network misses a part
# that lies in a level read without SPEF. A net between two instances
# always runs through the top.
if { [info exists missed] } {
  dict for {name loads} $missed {
    set places [lsort -unique [lmap pin [concat [list $name] $loads] {place_of $pin}]]
    if { [llength $places] > 1 } {
      lappend places top
    }
    set counted 1
    foreach place $places {
      if { [level_of $place/] in $development } {
        set counted 0
      }
    }
    if { $counted } {
      lappend partial "$name (misses [llength $loads] loads, first [lindex $loads 0])"
    } else {
      incr skipped
    }
  }
}
set channel [open $out_dir/unannotated.txt w]
puts $channel [join [concat $unannotated $partial] \n]
close $channel
# Zero is the default limit. Each driver that misses parasitics is listed
# in unannotated.txt, and a limit above zero must come with its reason.
set unannotated_limit [env_or FLAT_UNANNOTATED_LIMIT 0]
set annotation "[llength $unannotated] loaded drivers unannotated and [llength $partial] partially annotated (limit $unannotated_limit), $floating drivers without a load"
if { $development ne "" } {
  append annotation ", $skipped unchecked in levels without SPEF"
}
puts "parasitics: $annotation"
if { [llength $unannotated] + [llength $partial] > $unannotated_limit } {
  problem "$annotation, first: [lrange [concat $unannotated $partial] 0 4]"
}

# ASAP7's clock gates have a conditional clock arc for SE high that passes
# only the falling edge, and OpenSTA then drops the unconditional arc, so
# with scan_en held high every gated register would go unclocked. In shift
# the gates' SE pins are taken off scan_en, which leaves the gate open to
# the clock as it is in silicon. The flops keep scan_en by case analysis.
set opened_pins {}
if { $mode eq "shift" } {
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set pin [get_pins [get_full_name $gate]/SE]
    set net [get_nets -quiet -of_objects $pin]
    if { $net ne "" } {
      disconnect_pin $net $pin
      lappend opened_pins [get_full_name $pin]
    }
  }
  puts "shift: [llength $opened_pins] clock gates taken off scan_en"
}

# constraints, with clocks propagated through the built trees
set ::clock_tree_built 1
set sdc constraints/gimli_lpm_$mode.sdc
set messages [captured { read_sdc $sdc }]
foreach line [message_lines $messages] {
  problem "$sdc: $line"
}

# The top's SDC knows no crossing, because the top's own logic has none.
# The partitions' crossings keep the bounds that their own SDCs give them.
set messages [captured { read_sdc constraints/ring_crossing.sdc }]
foreach line [message_lines $messages] {
  problem "ring_crossing.sdc: $line"
}

# The SRAMs' typical view gets the partitions' 10% on top of the 5% OCV.
set sram_cells [get_lib_cells -quiet [lmap sram $srams {string cat */ $sram}]]
if { [llength $sram_cells] != [llength $srams] } {
  problem "found [llength $sram_cells] of the [llength $srams] SRAM Liberty cells for the derate"
}
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Every register clocked, every endpoint constrained
set setup_report [captured { check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks }]
set channel [open $out_dir/check_setup.txt w]
puts $channel $setup_report
close $channel
set unclocked {}
set unconstrained {}
set other {}
set section other
foreach line [split $setup_report \n] {
  if { [string trim $line] eq "" } {
    continue
  }
  if { [regexp {^\s+(\S+)\s*$} $line -> name] } {
    if { $section eq "unconstrained" && $name in $opened_pins } {
      continue
    }
    lappend $section $name
    continue
  }
  if { [regexp {unclocked register/latch pin} $line] } {
    set section unclocked
  } elseif { [regexp {unconstrained endpoint} $line] } {
    set section unconstrained
  } else {
    set section other
    lappend other [string trim $line]
  }
}
set constraint_counts "[llength $unclocked] unclocked register pins, [llength $unconstrained] unconstrained endpoints"
if { $opened_pins ne {} } {
  append constraint_counts " (beside the [llength $opened_pins] clock gate SE pins taken off scan_en)"
}
puts "constraints: $constraint_counts"
if { $unclocked ne {} || $unconstrained ne {} || $other ne {} } {
  problem "check_setup is not clean: $constraint_counts[expr {$other eq {} ? {} : ", [lindex $other 0]"}] (see check_setup.txt)"
}

puts "time: constraints read at [expr {[clock seconds] - $start}] s"

# slack
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
if { $setup_wns < 0 } {
  problem [format "setup WNS %.1f ps" $setup_wns]
}
if { $hold_wns < 0 } {
  problem [format "hold WNS %.1f ps" $hold_wns]
}
set endpoints [sta::endpoint_count]

# worst paths
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $out_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -digits 1 > $out_dir/hold_paths.txt
report_checks -path_delay min_max -group_path_count 10 -format end -digits 1 > $out_dir/endpoints.txt
set excerpt [captured { report_checks -path_delay min_max -group_path_count 3 -format end -digits 1 }]
set excerpt [lsearch -all -inline -not -regexp [split [string trim $excerpt] \n] {^\s*$|Warning}]
proc worst_path { side } {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if { $ends eq {} } {
    return "none"
  }
  set path [lindex $ends 0]
  return [format "%.1f ps from %s to %s" [expr {[get_property $path slack] * 1.0}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set worst_setup [worst_path max]
set worst_hold [worst_path min]

# clock latency and skew across the levels
report_clock_latency -digits 1 > $out_dir/clock_latency.txt
report_clock_skew -setup -digits 1 > $out_dir/clock_skew_setup.txt
report_clock_skew -hold -digits 1 > $out_dir/clock_skew_hold.txt
set latency_lines {}
foreach clock {clk ring_clk} {
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    if { ![regexp {^(u_walker[0-3]|u_dispatch)/} $name -> place] } {
      set place top
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early eq "" || $late eq "" } {
      continue
    }
    set key $clock,$place
    if { ![info exists earliest($key)] } {
      set earliest($key) $early
      set latest($key) $late
      set total($key) 0.0
      set registers($key) 0
    }
    set earliest($key) [expr {min($earliest($key), $early)}]
    set latest($key) [expr {max($latest($key), $late)}]
    set total($key) [expr {$total($key) + ($early + $late) / 2.0}]
    incr registers($key)
  }
  foreach place {top u_dispatch u_walker0 u_walker1 u_walker2 u_walker3} {
    set key $clock,$place
    if { [info exists registers($key)] } {
      lappend latency_lines [format "%-8s %-10s %6d registers, latency %6.1f to %6.1f ps, mean %6.1f ps" \
        $clock $place $registers($key) $earliest($key) $latest($key) [expr {$total($key) / $registers($key)}]]
    }
  }
}
set skew_lines {}
foreach side {setup hold} {
  set channel [open $out_dir/clock_skew_$side.txt]
  set text [read $channel]
  close $channel
  foreach line [split $text \n] {
    regexp {^Clock (\S+)$} $line -> clock
    if { [regexp {^\s*(-?[0-9.]+) \S+ skew$} $line -> skew] } {
      lappend skew_lines "$clock $side skew $skew ps"
    }
  }
}

# summary
set runtime [expr {[clock seconds] - $start}]
set verdict [expr {$problems eq {} ? "PASS" : "FAIL"}]
set lines {}
lappend lines "flat $mode $corner: $verdict"
if { $development ne "" } {
  lappend lines "development run without SPEF for [join $development {, }]: not a flat sign-off"
}
foreach level $levels {
  lappend lines "$level netlist $netlist($level)"
  lappend lines "$level SPEF [expr {$level in $development ? {none (development)} : $spef($level)}]"
}
lappend lines "parasitics: $annotation"
lappend lines "constraints: $sdc and ring_crossing.sdc, $constraint_counts, $endpoints endpoints"
lappend lines [format "setup WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
lappend lines [format "hold WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
lappend lines "worst setup path $worst_setup"
lappend lines "worst hold path $worst_hold"
lappend lines {*}$skew_lines
foreach clock {clk ring_clk} {
  set reference [lsearch -inline -glob [array names ::clock_arrival::chosen] $clock,*]
  lappend lines [format "%s mean register arrival %.1f ps, port delays counted from %s" $clock \
    [mean_clock_arrival $clock] [expr {$reference eq {} ? {the clock source} : [string range $reference [string length $clock,] end]}]]
}
lappend lines {*}$latency_lines
lappend lines "worst endpoints:" {*}$excerpt
foreach text $problems {
  lappend lines "failure: $text"
}
lappend lines "runtime $runtime s"
set channel [open $out_dir/summary.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

exit [expr {$verdict eq "PASS" ? 0 : 1}]
