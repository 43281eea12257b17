Scan stitch and flush on the placed partitions
==============================================

``flow/scan_stitch.tcl`` stitched copies of the placed walker and dispatch
(runs 04 and 05) into eight chains each. The make targets don't call it yet.
We ran it through ``scripts/scan_stitch_run.tcl``, which reads one database,
stitches it and writes the copy::

    FLOW_DIR=$PWD/flow BUILD_DIR=$PWD/build/scan/walker \
      SCAN_DB_IN=build/walker/place.odb SCAN_DB_OUT=build/scan/walker_stitched.odb \
      openroad -exit -no_init -no_splash -threads 4 scripts/scan_stitch_run.tcl

    scan: 3997 clk and 98 ring_clk flops in 8 chains, 256 ties removed      (walker, 2.9 s)
    scan: 4682 clk and 98 ring_clk flops in 8 chains, 300 ties removed      (dispatch, 4.3 s)

Each flop's clock pin was traced back to its port. In the walker the path
runs through the root clock gate (``clock_enable/root_gate/gate``), and the
dispatch has no gate. Chain 7 holds every ring_clk flop, and chains 0 to 6
share the clk flops in strips along the core's long side (x in the walker,
y in the dispatch). The four async-clear flops of the reset synchronizers
and the dispatch's 16 spare DFFHQN flops are not scan flops and stay out.
Each synchronizer's first stage is followed in its chain by its second
stage, and no chain ends on a first stage or on a reset synchronizer flop.
The last QN of each chain drives the scan_out buffer that ``buffer_ports``
had already placed, so no cell was added and the placement stays legal
(``check_placement`` is clean). The wire columns give the Manhattan length
from the scan_in pin, through the flops, to the scan_out buffer.

=====  ========  ============  ================  ==============  ==================
chain  clock     walker flops  walker wire (um)  dispatch flops  dispatch wire (um)
=====  ========  ============  ================  ==============  ==================
0      clk       571           1130              668             1356
1      clk       571           1051              669             1304
2      clk       571           1048              669             1243
3      clk       571           984               669             1211
4      clk       571           927               669             1248
5      clk       571           948               669             1316
6      clk       571           874               669             1248
7      ring_clk  98            332               98              323
total            4095          7294              4780            9249
=====  ========  ============  ================  ==============  ==================

Flush
-----

``scripts/scan_flush.py`` writes the netlist from the database, traces each
chain there (one SI on each link, ending at its own scan_out, every scan
flop in a chain, no synchronizer flop at the end) and compares it with the
chain report. It then simulates the netlist in Icarus with cell models that
Yosys builds from the TT Liberty (the ICG gets a model of its own and
registers switch 1 ps after the edge) and the SRAM models in
``tb/models``. scan_en is held high and both clocks run at 10 ns. Each chain
takes a walking one, a walking zero and an LFSR sequence 37 bits longer
than the chain, and every bit must leave scan_out exactly the chain length
later, inverted when that length is odd::

    scripts/scan_flush.py walker build/scan/walker_stitched.odb \
      build/scan/walker/reports/scan_chains.txt build/scan/flush_walker

    chain 0 length 571 inversion 1: 0 of 674 bits wrong
    ...
    chain 7 length 98 inversion 0: 0 of 201 bits wrong
    scan flush: PASS: walker, 8 chains                                  (52 s)

    chain 0 length 668 inversion 0: 0 of 771 bits wrong
    chain 1 length 669 inversion 1: 0 of 772 bits wrong
    ...
    scan flush: PASS: dispatch, 8 chains                                (77 s)

Dispatch's chain 0 is one flop shorter than the others, so both polarities
were checked.

To see it fail, we moved the SI of the 200th flop of the walker's chain 3
(``arbiter/issue_address[3]``) onto a tie-low net, in a copy of the
stitched database. The trace stops the script before simulating::

    scan flush: chain 3 traced 199 flops to open, last arbiter/lane\[1\].queue/entry\[3\]\[26\]$_DFFE_PP_
    scan flush: FAIL: chain 3 has 199 flops in the database and 571 in the report

The same broken netlist, simulated with the walker's bench, lost chain 3
alone::

    chain 3: bit 0 came out 0 after edge 571, expected 1
    chain 3 length 571 inversion 1: 349 of 674 bits wrong

The bench also failed (306 of 674 bits wrong) when we compared chain 0 one
cycle late on the good netlist, and the script failed when the chain report
gave 572 flops for chain 0 or when the database was missing.

Sign-off checks
---------------

``signoff run signoff/walker.toml -D stage=../scan/walker_stitched --only crossings,structure``
now passes both. Run 09's constant scan_out and unread scan_in failures
are gone::

    PASS  structure    6 of 6 items passed, 22 s
    PASS  crossings    6 of 6 items passed, 36 s

Crossings did not search the shift mode. The same run on the dispatch
stopped in the netlist reader, before either check ran::

    ERROR: Cannot add cell `\spare_tie_0' because a signal with the same name was already created

The spare cells' ties and their nets share names (``spare_tie_0`` to
``spare_tie_3``), as the split ties did in run 09. This comes from the
placed dispatch, not from the stitch. The flush renames those nets in its
own netlist and prints that it did so.

Not done
--------

The stitch is not yet called from the place stage. There it belongs after
global placement and ahead of ``repair_design``, so that repair buffers the
new scan nets. The scan_in ports drive their first SI directly. Nothing
yet joins the partitions' chains at the top, and the shift SDC has no
budgets for the scan ports. The flush doesn't time the shift and cannot
see mixed clocks, because both clocks run in phase. The stitch rules out
mixed clocks by its construction. A new scan_out buffer is only created
when a port has none, and neither level needed one, so that branch has not
run.
