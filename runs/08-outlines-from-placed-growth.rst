Outlines from the placed growth
===============================

Runs 04, 05 and 07 sized both partitions for 15% of cell growth from the
scan netlist to routing, the middle of what the closing notes report for
blocks of this size (8 to 24%, the more the further timing was missed).
Placement measured it:

==========  ===============  ==============  ===========
level       scan netlist     placed          growth
==========  ===============  ==============  ===========
walker      2,866.5 um2      2,819.8 um2     -1.6%
dispatch    4,313.0 um2      4,400.9 um2     +2.0%
==========  ===============  ==============  ===========

Both met timing at placement with margin, so the tree and hold repair are
what is left to add, and the low end of that range applies. At 15% the
routed utilization would have landed near 50.7% in the walker and 51.4% in
dispatch, against 52% and 54%. We sized both again for 9%:

==========  ==================  ==================  =========================
level       core before (um)    core after (um)     core area after (um2)
==========  ==================  ==================  =========================
walker      172.584 x 87.75     171.288 x 86.40     14,799 (52% of 7,700)
dispatch    55.458 x 212.49     53.784 x 210.33     11,312 (54% of 6,105)
top die     430.38 x 215.19     426.06 x 213.03     2:1, spine 36.99 um
==========  ==================  ==================  =========================

The top's channels stay at 10.692 um, and the walkers' pin channels become
7.75 um. The routed utilization is the figure that decides: the clock tree
and hold runs will show whether 9% holds.

Result of ``make place`` on the new outlines, then ``make LEVEL-congestion``
and ``make LEVEL-check`` for each level::

    walker place: WNS 37.0 ps, TNS 0.0 ps at SS with placement parasitics (hold 30.4 ps, ideal clocks)
    walker place: cells 19296, 2818.0 um2 of cells, 4574.6 um2 of macros, utilization 50.0%
    dispatch place: WNS 18.5 ps, TNS 0.0 ps at SS with placement parasitics (hold 40.6 ps, ideal clocks)
    dispatch place: cells 31963, 4388.8 um2 of cells, 1404.5 um2 of macros, utilization 51.2%
    gimli_lpm place: WNS 87.5 ps, TNS 0.0 ps at SS with placement parasitics (hold 35.7 ps, ideal clocks)
    gimli_lpm place: cells 2737, 372.8 um2 of cells, 71913.8 um2 of macros, utilization 80.3%

No level has an overflowing gcell in the global route estimate, and the
floorplan check passes at every level. The worst paths are the same ones as
before: the wake budget into the walker (37.0 ps), a response slot into a
reorder buffer in dispatch (18.5 ps), and dispatch's lane valid across the
spine to walker 1's wake at the top (87.5 ps). That last path gained 49 ps
over run 07 because repair now split the 16 loads of dispatch's
``lane_req_valid[3]`` output (5 remain), which had cost it about 100 ps.
