Floorplan check on a bad database
=================================

``scripts/check_floorplan.tcl`` must fail when the layout drifts from the
floorplan. We made a copy of the placed walker (run 04) with two faults, one
SRAM turned from R0 to MY and the port ``rsp_valid`` moved from the south to
the north edge, and ran the check on it::

    LEVEL=walker DB=/tmp/walker_place_bad.odb openroad -exit -no_init scripts/check_floorplan.tcl

    ok   utilization 48.8% within 44% to 53% (target 52%)
    ok   flow's utilization target 52% is the specification's
    ok   flow routes signals up to M5 (target M5)
    ok   no signal pin above M5
    ok   no signal wire above M5 (0 found)
    FAIL every port on its edge (* south) {rsp_valid (not south)}
    FAIL 7 macros in their orientation {result/result_table/macro is MY, not R0}
    FAIL macros fixed, inside the core, not overlapping {result/result_table/macro overlaps walk\[6\].stage/node_table.node_table/macro}
    FAIL no row within the 1.0 um keep-out of a macro (160 found)
    ok   4095 scan flops, 0 plain flops left
    ok   SE of every scan flop driven from scan_en (0 not)
    Error: check_floorplan.tcl, 256 check_floorplan: 4 check(s) failed on /tmp/walker_place_bad.odb

The exit status was 1. Turning the macro about its origin also moved it onto
its neighbour and over the rows, which the overlap and keep-out checks caught
as well. The same check passes on the real database.
