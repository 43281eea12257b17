Top: clock tree against the partitions' insertion delay, and routing
====================================================================

Runs 30 to 34 took ``gimli_lpm`` from synthesis to GDS on the partitions'
views of run 29 (LEF and one Liberty a corner, written from each final
database with extracted parasitics and propagated clocks). The views give the
partitions' clock trees as ``max_clock_tree_path``: 326.4 ps (walker) and
222.5 ps (dispatch) on ``clk`` at SS, 97.9 and 83.2 ps on ``ring_clk``.
Figures are at SS with placement parasitics unless named.

Run 30: the stock tree
----------------------

The tree builder took the macro insertion delay: it put 16 delay buffers
(380 ps) ahead of the top's register tree, so the top's registers sat at
about 614 ps, level with the walkers' registers behind their pins. It left
the dispatch's clock pin at 272 ps, 120 ps earlier than its 223 ps asks, and
drove two walker pins from one buffer over long wires::

    2   49.0   23.3   38.0  232.7 ^ clkbuf_1_1_1_clk/Y (BUFx12_ASAP7_75t_L)
              286.4   93.9  326.6 ^ u_walker3/clk (walker)

    gimli_lpm cts: after repair slow WNS -341.1 ps, TNS -5891.4 ps, hold 10.5 ps; ...
    gimli_lpm cts: slow clk: skew 400.0 ps, insertion 241.9 to 612.8 ps

The pipe inputs into the dispatch missed by up to 40 ps, since their budgets
count from the top's registers' mean arrival. The worst paths were the
flow's own bound on ``scan_en`` into the partitions' ``ring_clk`` scan flops,
whose input delay also counts from that 614 ps.

Fix: after the tree, the top's clock settings (``flow/gimli_lpm/clock.tcl``)
put a chain of BUFx12 beside every partition clock pin, at least one, long
enough to bring the pin to the registers' mean arrival less the view's
insertion delay. In a session on run 30's tree::

    u_dispatch/clk at 272.4 ps, target 391.8 ps (registers' mean 614.3, view 222.5): 5 buffers
    u_walker1/clk at 326.4 ps, target 287.9 ps (registers' mean 614.3, view 326.4): 1 buffers
    u_dispatch/pipe3_req_valid (dispatch) 1124.1 1058.1   66.0 (MET)

Runs 31 and 32: scan_en
-----------------------

With the pins balanced, only ``scan_en`` failed: first its one-cycle bound
into the ``ring_clk`` scan flops (-502.8 ps, run 31; one ring_clk cycle now
bounds it), then its single-cycle paths into the walkers' ``clk`` scan
flops at global route::

    global route after repair: 0 overflowing gcells; slow WNS -42.1 ps, TNS -78.4 ps, hold 18.5 ps; ...
     2   10.8   14.9   38.9  986.2 v rebuffer2290/Y (BUFx12f_ASAP7_75t_SL)
               32.8    9.7  995.9 v u_walker3/scan_en (walker)
                     -269.0  953.7   library setup time

``scan_en`` crosses the die to four walkers and each spreads it to 4,000
scan flops, all after the 600 ps mean arrival. Both sign-off modes hold it
constant, so the flow's constraints now give it no input delay: the resizer
repairs its slew and load only, and its loads are listed as known
unconstrained in the top's setup. Reading the same input delay once from the
port (max) and once from the registers' mean (min) did not work: the second
``set_input_delay`` took the reference pin for both.

Run 34
------

::

    gimli_lpm place: WNS 93.7 ps, TNS 0.0 ps at SS with placement parasitics (hold 33.7 ps, ideal clocks)
    gimli_lpm cts: after repair slow WNS 19.1 ps, TNS 0.0 ps, hold 16.0 ps; fast WNS 241.7 ps, TNS 0.0 ps, hold 9.3 ps (placement parasitics)
    gimli_lpm cts: slow clk: skew 368.2 ps, insertion 345.4 to 608.6 ps
    global route after repair: 0 overflowing gcells; slow WNS 31.5 ps, TNS 0.0 ps, hold 17.4 ps; fast WNS 250.9 ps, TNS 0.0 ps, hold 1.7 ps

The flow's skew figure counts the partition pins, which are meant to be
early; the top's own registers are judged by the sign-off run (run 35).

Its final stage read +53.3 ps at SS and hold -6.4 ps (SS) and -1.6 ps (FF),
extracted, the hold misses from the ``scan_in`` ports into the top's own
chain flops. Run 35, its sign-off, then found that the stitch's top-first
order changed the dispatch's scan_in pins (run 37's record), and run 36
rebuilt the top with the partitions first.
