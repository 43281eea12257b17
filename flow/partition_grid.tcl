# Power grid of a partition. Rails on M1 and M2, upright M5 straps that
# also cross the SRAMs' M4 supply bars, and in dispatch flat M6 straps. The
# straps of the top layer are the partition's supply pins, which the top's
# grid reaches from the layer above.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $grid_top_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch(M5) \
  -offset $strap_offset(M5)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if { $grid_top_layer eq "M6" } {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch(M6) \
    -offset $strap_offset(M6)
  add_pdn_connect -grid core -layers {M5 M6}
}

# SRAM supply bars on M4 meet the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
  -halo "$macro_row_halo $macro_row_halo $macro_row_halo $macro_row_halo"
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
