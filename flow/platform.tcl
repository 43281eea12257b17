# ASAP7 views and cell choices shared by Yosys and OpenROAD sessions

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LVT comes first, so flops, ties and clock buffers are LVT. Synthesis maps
# to LVT and RVT only: with SLVT offered, ABC's delay mapping made a third of
# the cells SLVT, over the 28% allowed. The resizer may still swap a cell
# to SLVT where a path needs it.
set vt_tags {L R SL}
set synth_vt_tags {L R}
set vt_names {L LVT R RVT SL SLVT}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# corners: name, Liberty corner tag
set corners {slow fast typical}
set corner_tag(slow) SS
set corner_tag(fast) FF
set corner_tag(typical) TT

proc corner_libs { corner {vts {}} } {
  global lib_dir vt_tags vt_names corner_tag
  if { $vts eq {} } {
    set vts $vt_tags
  }
  set tag $corner_tag($corner)
  set libs {}
  foreach vt $vts {
    set name [dict get $vt_names $vt]
    foreach group {AO OA SIMPLE} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${name}_${tag}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
  }
  return $libs
}

# SRAMs have a typical view only, used at every corner with a 10% derate
set srams {fakeram7_128x64 fakeram7_256x32 fakeram_256x64}
proc sram_lef { name } {
  return $::platform_dir/lef/$name.lef
}
proc sram_lib { name } {
  return $::lib_dir/$name.lib
}

# The platform bars x1p*/xp* sizes for routability and the scan flops and
# clock gates from mapping. DFFHQx4 has no scan twin, so flops must map to
# DFFHQN, which the scan step swaps for SDFH.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t
