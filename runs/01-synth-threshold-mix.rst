Synthesis threshold mix
=======================

The first synthesis of ``dispatch`` offered ABC the LVT, RVT and SLVT
libraries at SS, with ``abc_speed.script`` and the period as ``-D 943``.
ABC's delay mapping picked SLVT for a third of the cells::

    30847 3.87E+03 dispatch
    SL 10526 34.1%   L 6650 21.6%   R 13667 44.3%

The specification allows at most 28% SLVT. Since the resizer can still swap
a cell to SLVT where a path needs it, we now synthesize to LVT and RVT only
(``synth_vt_tags`` in ``flow/platform.tcl``) and keep all three flavours
loaded for placement repair.

=============  ===========  ===========
dispatch       before       after
=============  ===========  ===========
cells          30,847       31,624
area (um2)     3,870        3,963
SLVT           34.1%        0%
=============  ===========  ===========

Placement later met timing in both partitions with no SLVT at all in the
walker, and a handful of VT swaps in dispatch (run 05). The mix is printed by
every synthesis and placement summary.
