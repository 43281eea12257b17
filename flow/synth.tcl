# Synthesis of one level with its module hierarchy kept
yosys -import

set flow_dir $::env(FLOW_DIR)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$::env(LEVEL)/setup.tcl

# standard cells and SRAMs as black boxes, at the slow corner
set slow_libs [corner_libs slow $synth_vt_tags]
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach sram $srams {
  read_liberty -overwrite -setattr liberty_cell -lib [sram_lib $sram]
}

# RTL, with hardened partitions left as black boxes. Every file is read and
# slang elaborates only what the level instantiates.
set rtl_files [lsort [glob rtl/*.sv]]

set slang_args [list --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach module [concat $srams $hard_partitions] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init

# slang gives each black-box instance the walker's generate loop variable as
# a parameter, which no netlist reader accepts, so those are dropped.
foreach module $hard_partitions {
  set cells [tee -q -s result.string dump t:$module]
  foreach {-> name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}
hierarchy -check -top $design

# Generic synthesis. ABC's own pass is skipped here and runs once on the
# mapped cells below. Carry chains use the Kogge-Stone map, and no full
# adder cells are extracted because FAx1 and HAxp5 are slow at SS.
synth -top $design -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
renames -wire
opt -purge

# flops
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lvt_seq [lsearch -inline $slow_libs *SEQ_LVT*]
dfflibmap -liberty $lvt_seq {*}$dont_use_args
opt
setundef -zero

# logic, mapped for delay against the clock period
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell [lindex $min_buffer 0]"
puts $channel "set_load 3.898"
close $channel

set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script \
  {*}$liberty_args {*}$dont_use_args -constr $constraints -D $clock_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# reports
tee -o $build_dir/reports/synth_check.txt check
tee -o $build_dir/reports/synth_stat.txt stat -top $design {*}$liberty_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v.tmp
file rename -force $build_dir/synth.v.tmp $build_dir/synth.v

# summary: cells, area and threshold mix of the whole level
set channel [open $build_dir/reports/synth_stat.txt]
set stat [read $channel]
close $channel
set hierarchy [string range $stat [string first "=== design hierarchy ===" $stat] end]
set counts [dict create L 0 R 0 SL 0]
set cells 0
set area 0.0
foreach line [split $hierarchy \n] {
  if { [regexp {^\s+([0-9]+)\s+([0-9.Ee+-]+)\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count cell_area vt] } {
    dict incr counts $vt $count
    incr cells $count
    set area [expr {$area + $cell_area}]
  }
}
set channel [open $build_dir/reports/synth_summary.txt w]
puts $channel [format "  %s synth: %d cells, %.1f um2 (LVT %d, RVT %d, SLVT %d)" $design $cells $area \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
close $channel
