Walker outline at QUEUE_DEPTH 12
================================

``QUEUE_DEPTH`` went from 8 to 12 while the first runs were under way, and the
walker grew from 14,840 to 19,732 cells. Its outline is derived again from
this synthesis::

    walker synth: 19732 cells, 2563.8 um2 (LVT 11102, RVT 8630, SLVT 0)
    walker floorplan: ... cells 19733 (2866.5 um2) ... scan flops 4095

2,564 um2 of cells, 299 um2 more for the scan flops, and about 15% for the
clock tree and hold repair give 3,300 um2 at routing. With the seven SRAMs
(4,575 um2) the core must be 15,140 um2 for 52%. The walker's width and
height then come from the top: at 2:1, with dispatch at 54% spanning the
top's height and channels of 10.152 um, a 172.584 x 87.75 um core (die
173.664 x 88.83) closes the outline with a 35.9 um spine. That width leaves
seven pin channels of 7.9 um beside the 117 um of SRAMs.

The first floorplan of this outline stopped at the end of placement::

    Error: place.tcl, 35 illegal macros: result/result_table/macro lies outside the core; ...
    [INFO MPL-0035] Macro walk\[2\]...macro placed. Bounding box (33.156um, 46.320um), (49.876um, 88.320um)

``place_macro`` moves each SRAM up onto the M4 pin tracks (0.048 um), here
30 nm past the core's top edge, against which the SRAMs were meant to sit.
``place_macro_inside`` in ``flow/common.tcl`` now places a macro and steps it
back one track at a time until it lies inside the core (here 18 nm below the
edge).
