Partitions from placement to routing: scan in the place stage, SRAM clocks, repair order
===================================================================================

Runs 22 to 27 took the walker and the dispatch from synthesis to the
detailed route with the changes of this round: the scan stitch inside the
place stage, slew repair with margin, 20 um leaf clusters, and the
reorder buffers' next-hop gate (dispatch only). Each run was
``make -j2 walker-final dispatch-final`` with 4 threads for the walker and
8 for the dispatch. Every failed run below was stopped by hand at the step
named, and its cause went into the next run. Figures are at SS (setup) and
FF (hold) unless a corner is named, from each stage's summary.

Run 22: stitch in the place stage, repair_design after global route
-------------------------------------------------------------------

The stitch ran after global placement and before repair (``scan: 3997 clk
and 98 ring_clk flops in 8 chains``). The walker placed at +23.3 ps and
its tree at +12.2 ps, hold +2.0 ps (placement parasitics). At global
route::

    global route: 0 overflowing gcells; slow WNS -63.9 ps, TNS -63.9 ps, hold -6.7 ps; fast WNS 38.8 ps, TNS 0.0 ps, hold -57.9 ps
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     20872

``repair_design`` on global-route parasitics had not finished its first
pass after 8 minutes, as in run 12, although the stitch had removed the
scan inputs' tie nets that we had suspected. It left the route stage:
slew is now repaired with a 40% margin at placement and after the tree.
The dispatch run was stopped for the RTL change below.

Reorder-buffer gate
-------------------

The plan gates the reorder buffers' payload by its write enable, and the
dispatch had no gate: at idle, 4,780 of its registers and 4 x 380 walker
registers outside the root gates are clocked. Each reorder buffer now
clocks its next-hop array (512 registers) through a gate whose enable is any
answer for its pipe. ``signoff run signoff/gimli_lpm.toml --only
lock,design,bench`` passed 14 of 14 with it, and the four-state reset check
passed. The dispatch synthesized to 31,430 cells (3,943 um2).

Run 24: a chain that ends far from its exit
-------------------------------------------

::

    global route: 0 overflowing gcells; slow WNS -93.2 ps, TNS -93.2 ps, hold -10.4 ps; ...
           0* | ... |  -93.180 |      -93.2 |      -93.2 |      1 | scan_out[6]
        final | ... |  -63.360 |      -63.4 |      -63.4 |      1 | scan_out[6]

The walker's chain 6 ended, in nearest-neighbour order, on a flop far from
its scan_out buffer, and the port's 635 ps output budget left too little for
the wire. The stitch now reverses one segment of each chain so that the flop
nearest the exit comes last (synchronizer pairs move as units); on both
partitions the total scan wire did not grow (walker chain 6: 841 to 816 um).

Run 25: an SRAM clock on a leaf net
-----------------------------------

With the chain fixed, the walker's global route met setup (+7.9 ps) but
missed hold by 87 ps, and hold repair inside the incremental global route
had not finished after 30 minutes. A global route of the tree database in
a separate session showed the cause::

    21   88.1   26.9   32.6  192.8 ^ clkbuf_leaf_43_gated_clk/Y (BUFx12_ASAP7_75t_L)
               377.8  125.2  318.0 ^ walk[6].stage/out_address[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    result/result_table/macro/addr_in[0] (fakeram_256x64)  370.42  301.73  -68.70 (VIOLATED)

The tree stage had hung both the result SRAM's clock pin (38 um away) and
the level 6 SRAM's on that leaf net, whose registers then saw a 125 ps wire
and 378 ps of slew. Each SRAM clock pin now gets a BUFx12 of its own beside
the nearest leaf buffer, fed from that buffer's input. The walker's
insertion delay at SS fell from 369 to 347 ps at its latest register.

Run 26: hold repair inside an incremental global route
------------------------------------------------------

::

    global route: 0 overflowing gcells; slow WNS 11.4 ps, TNS 0.0 ps, hold -2.5 ps; fast WNS 58.6 ps, TNS 0.0 ps, hold -42.6 ps
    [INFO RSZ-0046] Found 127 endpoints with hold violations.

The worst were the result SRAM's address pins, which need about 50 ps of
hold. Hold repair inside ``global_route -start_incremental`` again made one
pass in 10 minutes. On the same tree database in a separate session
(3 threads), repair outside an incremental route and a second full global
route gave::

    GR1 48 s
    hold before -42.57996749995555
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    repair 176 s
    GR2 33 s
    after: setup 9.463263543962013 hold -1.3347933922647812

The route stage now repairs that way. The one endpoint left was the walker's
wake register, fed from the req_wake port (its 20 ps hold budget).

The dispatch meanwhile went through its tree (+8.7 ps setup, hold +5.3 ps at
FF; skew 86.6 ps at SS with the four reorder gates) and global route
(-2.9 ps after repair, hold +5.9 ps at FF) before it was stopped for the same
change.
