Walker clock tree
=================

``make walker-cts`` builds the walker's clock tree from ``place.odb`` with
the slow and fast views loaded together, 8 threads, 1.9 minutes for the
stage. The tree uses BUFx12 (LVT) with the clock wires estimated on M5
(``flow/walker/clock.tcl``). The seven SRAM clock pins are taken off
``gated_clk`` for the build and then put on the nearest leaf buffer of the
gated branch, 11 to 30 um from each pin::

    result/result_table/macro clock on clknet_leaf_109_gated_clk, driver 21.8 um away
    walk\[5\].stage/node_table.node_table/macro clock on clknet_leaf_105_gated_clk, driver 29.9 um away
    root gate clock_enable/root_gate/gate drives all 3720 gated sinks (15 dummy loads added)

The stage's check found every one of the 3,720 sinks still below the root
gate. Its "15 dummy loads" are 15 loads on the branch that were not sinks
before the tree. The builder itself reports 271 dummy loads on ``gated_clk``
(CTS-0207), and the check does not count buffers whose outputs are left
open.

The builder treats the root gate as a macro sink of ``clk`` and gives it a
two-buffer path of its own, so the gate stays the root of the gated branch
(depth 4 to 5 below it), and the 286 ungated registers get a separate tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 1 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 286 sinks.
    [INFO CTS-0010]  Clock net "gated_clk" has 3713 sinks.
    [INFO CTS-0018]     Created 355 clock buffers.

After the tree the SDC is read again with ``::clock_tree_built`` set, so the
port budgets count from the tree's mean arrival. Setup then missed by 9.5 ps
on a single endpoint, the wake register (the 800 ps wake budget, already the
worst path at placement). Three resizes fixed it. The fast corner had 290
hold misses, nearly all on SRAM address and write-enable pins, which took
531 hold buffers for the 10 ps margin::

    0* | ... |   -9.516 | ... | clock_enable/wake$_SDFF_PP0_/D
    final | ... |    5.438 | ... | clock_enable/wake$_SDFF_PP0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    0 | 0 | 0 | 0 | +0.0% | -35.959 | -1455.797 | walk[3].stage/node_table.node_table/macro/we_in
    [INFO RSZ-0032] Inserted 531 hold buffers.

RSZ-0062 means only that the 20 ps setup margin was not reached. Every
endpoint has positive slack.

==========================  =============  =============
placement parasitics        slow (SS)      fast (FF)
==========================  =============  =============
WNS after the tree          -9.5 ps        45.9 ps
hold after the tree         -5.2 ps        -36.0 ps
WNS after repair            6.8 ps         51.6 ps
TNS after repair            0              0
hold after repair           9.5 ps         8.7 ps
clk insertion (rise)        265 to 361 ps  151 to 218 ps
clk sink spread             95.5 ps        67.6 ps
==========================  =============  =============

Cells grew from 19,346 to 20,529 (2,973.5 um2, utilization 51.0%). The mix
is L 55.9%, R 43.4%, SL 0.7%. The latest sink at both corners is the level 1
SRAM's clock pin, which hangs on a leaf 21 um away. The earliest is an input
register of the ungated tree.

``report_clock_skew`` gives 244 ps at SS, but that pair is the root gate's
own clock pin (95.5 ps, near the root) against its enable register
(311.7 ps). It is the gating check of the root gate, not a pair of
registers, and it has the whole cycle less the spread to meet.

Two earlier attempts stopped in the stage's own script, not in the tools.
The first counted the tree's dummy loads as new sinks of the root gate, and
the check now looks only for sinks that left the branch. The second stopped
in ``report_clock_skew -clocks clk`` (``can't read "clks"``), so the skew is
now taken from the report of all clocks.

Not checked: hold with routed parasitics, the gating check's slack by
itself, and sign-off's clock-pin slew and port-skew limits (5% or 30 ps for
ASAP7), which the 95 ps sink spread may not meet on port paths.
