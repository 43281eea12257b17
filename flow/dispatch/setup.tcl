# dispatch partition, a strip along the top's west edge
set design dispatch
set hard_partitions {}
set clock_period_ps 943

# Outline. The first synthesis gave 3,961 um2 of cells, 4,313 with the
# scan flops. As in the walker, about 9% more through the clock tree and
# hold repair gives 4,700 um2 at routing, which with the four SRAMs
# (1,404 um2) is 11,307 um2 of core at 54%. The strip is as tall as the
# top's core allows, whose 2:1 outline then fixes the height and so the
# width (see the top's setup).
set core_width 53.784
set core_height 210.33
set utilization_target 54

set macro_row_halo 1.0

# East ports lie within the spine, which runs between the walker rows of
# the top (y = 87.48 to 124.47 on this die).
set spine_bottom 88.5
set spine_top 123.5

# signals on M1 to M6, supply pins on the M6 straps
set min_layer M2
set max_layer M6
set power_grid $flow_dir/partition_grid.tcl
set grid_top_layer M6
set strap_pitch(M5) 5.4
set strap_offset(M5) 2.7
set strap_pitch(M6) 5.4
set strap_offset(M6) 2.7

# Placement. Repair aims 20 ps past zero, because the clock tree and
# routing still cost slack after this stage (dispatch placed at exactly 0 ps
# without it).
set place_density 0.6
set setup_margin 20

# picture: the four lanes and reorder buffers
set picture_groups {^u_lane0/ ^u_lane1/ ^u_lane2/ ^u_lane3/ ^u_reorder0/ ^u_reorder1/ ^u_reorder2/ ^u_reorder3/}
