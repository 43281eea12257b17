# Top power grid. The M9 and M8 mesh carries the whole engine from the bump
# pads, M7 reaches dispatch's M6 supply pins and the spine, M6 reaches the
# walkers' M5 supply pins, and M5 with the M1 and M2 rails feeds the top's
# own cells in the spine and channels.
#
# Bumps: each rail's pads are 50 um apart in both directions, 16 um wide, and
# VDD and VSS columns alternate every 25 um. Each M9 strap runs under one
# column of its rail's pads, so the pads feed it at points along the strap.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 10.9 -pitch 25 -offset 6.25
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50 -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the V6 spacing rule and the wire checks between
# M8 and M9, so these connections set their own cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions' supply pins: walker straps on M5, dispatch straps on M6
define_pdn_grid -name walker -voltage_domains CORE -macro -cells walker
add_pdn_connect -grid walker -layers {M5 M6}
define_pdn_grid -name dispatch -voltage_domains CORE -macro -cells dispatch
add_pdn_connect -grid dispatch -layers {M6 M7} -cut_pitch 0.078

pdngen
