Dispatch placement
==================

``make dispatch-place`` on the 55.458 x 212.49 um core, 8 threads, 5 to 7
minutes for the stage. Outline: 3,961 um2 of cells from synthesis, 349 um2
of scan flops and 15% for the tree and hold repair give 4,960 um2 at
routing, which with the four SRAMs (1,404 um2) is 11,790 um2 of core at
54%. The height is the top's core height (see the top's setup).

The first run stopped in its own checks::

    [WARNING ODB-0383] spare_lane1_ao22x1_2 is marked do not touch and will be skipped in global connections.
    Warning: There are 16 unclocked register/latch pins.
      spare_lane0_dffhqnx1_0/CLK
    Error: place.tcl, 39 check_setup is not clean

``global_connect`` skips dont_touch instances, so the spare gates had no
supply, and the spare flops, whose clock pins were tied low, were unclocked.
The spares now get their supplies before they are made dont_touch, and the
spare flops take the core clock. The place stage also checks every supply
pin of every instance itself (``check_supplies``), because the grid check
alone did not see the floating spares.

With that fixed the stage passed, but with no slack at all::

    dispatch place: WNS 0.0 ps, TNS 0.0 ps at SS with placement parasitics (hold 40.1 ps, ideal clocks)
    dispatch place: cells 32080, 4400.7 um2 of cells, 1404.5 um2 of macros, utilization 49.3%

    wlk_rsp_source[7] (in)                       425.0   (420 ps budget)
    ... u_reorder0 slot decode: AND3x1, AND4x1, AND2x2 (fanout 9), NOR3x1, BUFx2 (fanout 14), NAND2x1, OA21x2
    u_reorder0/nexthops[19][11]$_DFFE_PP_/D      886.5   slack 0.0

    pipe0_req_valid (in)                         502.7   (495 ps budget)
    ... u_lane0 accept, u_reorder0 free slot, u_lane0 ready: 9 gates
    u_lane0/req_ready$_SDFF_PP0_/D               886.0   slack 0.5

Both worst paths are port budgets: a response's source and slot decoded
into 128 write enables of the reorder buffer, and a pipe's valid through the
slot allocation into its registered ready. Repair closes them to zero and
stops, which leaves nothing for the clock tree. We now repair to 20 ps past
zero at every level (``setup_margin``), see the table for the result.

Spares: 88 cells in four clusters, 3 um east of each first-stride SRAM
level with its read-data pins.

============================  ==========  ==========
dispatch                      margin 0    margin 20
============================  ==========  ==========
WNS at SS (ps)                0.0         18.1
TNS (ps)                      0.0         0.0
hold, ideal clocks (ps)       40.1        40.1
cell area (um2)               4,400.7     4,400.9
utilization                   49.3%       49.3%
SLVT share                    0%          0.4%
============================  ==========  ==========

The worst path with the margin is again a response slot into a reorder
buffer (``wlk_rsp_slot[7]`` to ``u_reorder3/nexthops[17][11]``). Global
routing of a copy of the placement (``make dispatch-congestion``) found no
overflowing gcell. ``signoff run signoff/dispatch.toml --early
build/dispatch/place.odb``: SIGNOFF PARTIAL, with lock, placement (taps),
exceptions, constrained and sdc passing.

The picture (``dispatch_place.png``: lanes 0 to 3 red, green, blue and
orange, reorder buffers 0 to 3 purple, cyan, magenta and brown) shows each
lane beside its SRAM except lane 2, which the placer pulled east toward the
spine ports within its own band, and the reorder buffers filling the east
half of their pipes' bands.
