# walker partition, placed four times at the top
set design walker
set hard_partitions {}
set clock_period_ps 943

# Outline. The first synthesis at QUEUE_DEPTH 12 gave 2,564 um2 of cells,
# 2,867 with the scan flops. Placement met timing without growing them,
# and a block that meets timing grows 8 to 10% through the clock tree and
# hold repair, so about 3,125 um2 at routing. With the seven SRAMs
# (4,575 um2) that is 14,806 um2 of core at 52%. The width leaves seven
# 7.75 um pin channels beside the 117 um of SRAMs and comes out of the top's
# 2:1 outline (see its setup).
set core_width 171.288
set core_height 86.40
set utilization_target 52

# Rows end 1 um from each macro, which keeps the SRAM pins free for access.
set macro_row_halo 1.0

# signals on M1 to M5, supply pins on the M5 straps
set min_layer M2
set max_layer M5
set power_grid $flow_dir/partition_grid.tcl
set grid_top_layer M5
set strap_pitch(M5) 5.4
set strap_offset(M5) 2.7

# Placement. Repair aims 20 ps past zero, because the clock tree and
# routing still cost slack after this stage (dispatch placed at exactly 0 ps
# without it).
set place_density 0.6
set setup_margin 20

# picture: queues and arbiter, the six levels, the result stage
set picture_groups {^arbiter/ ^walk..1 ^walk..2 ^walk..3 ^walk..4 ^walk..5 ^walk..6 ^result/}
