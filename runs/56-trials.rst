Run 56: make signoff at commit 91603bf, stopped, and trials on its databases
============================================================================

What was run
------------

``make signoff`` in the working checkout at commit 91603bf (whose flow is
run 55's, commit ba1fece) with an empty build folder, on 15 cores, from
17:38. The walker's sign-off gave SIGNOFF PASS (28 checks passed, the lock
among them, since this machine holds it), and its recorded figures were the
same as run 55's (``runs/signoff.csv`` unchanged). The owner-override ECO,
which ran the first, uncommitted version of the port-hold step below,
stopped with ``Error: eco_override_timing.tcl, 263 extra characters after
close-quote`` after its threshold round; the run was stopped at 19:45, before
the top's sign-off and the project's own checks. Its partitions' and top's
databases served the trials below. No figure of this run stands in the
README.

The top's ``ring_clk`` port skew, traced
----------------------------------------

A probe on the top's tree-stage database (placement estimates, SS) listed the
``ring_clk`` chain of every top register. ``ring_out_data[0,1,3,6]`` at
x = 248 um hung on ``clknet_4_2__leaf_ring_clk_regs_far_0_buffer``, which the
tree stage's far-sink split had placed at its registers and fed over 120 um
from its leaf buffer at x = 127 um::

    459.4 +52.9 u_ring_control/ring_out_data[0] <- clknet_4_2__leaf_ring_clk_regs_far_0_buffer (247,70) 459.2
          <- clkbuf_4_2__f_ring_clk_regs (127,89) 386.6 <- clkbuf_3_1_0_ring_clk_regs (98,89) 347.9 ...

The estimate (+52.9 ps from the mean of 406.5 ps) is within 2.5 ps of run
55's sign-off figure (55.4 ps). The far-chain search (``raise_far_chains``)
took as chain heads only buffers whose output net does not carry the
clock's name, that is the clock-net repair's buffers, and passed this one by.

Cause: the search's definition of a chain head. Fix (commit 2749e03): the
far-sink buffers that the tree stage adds on the tree's own nets head chains
too. Trial on run 56's placement (tree stage only, then route and final in a
folder of their own)::

    ring_clk: clknet_4_2__leaf_ring_clk_regs_far_0_buffer (4 registers) fed from clknet_1_0_0_ring_clk_regs,
      12.6 ps from the mean arrival (was 52.9 ps on clknet_4_2__leaf_ring_clk_regs)

Routed and extracted, the top's ``ring_clk`` registers spanned 403.2 to
444.2 ps about a mean of 421.9 ps at SS: 22.3 ps of port skew by the flow's
own extraction (sign-off's own figure comes from run 57).

Flat hold on the pipe valid ports
---------------------------------

Flat timing of the trial top with run 56's partitions (``flat_timing.sh``,
func/fast only) read hold -2.0 ps from ``pipe3_req_valid`` into
``u_dispatch/u_lane3/in_valid``, where the top's own final stage read
+23.6 ps. The top's flow report showed no clock uncertainty on paths
captured at ``u_dispatch/clk``, while the same top's ``ring_clk`` paths into
``u_dispatch`` carried 8.0 ps: the flow SDC's pin-level setup uncertainty on
``u_walker*/clk`` and ``u_dispatch/clk`` replaces the clock's own there,
hold included. A second trial top with the 8 ps restored on those pins
(commit 2749e03) read, in flat timing::

    flat timing: FAIL func/slow PASS setup 14.2 (TNS 0.0) hold 25.7 ps; shift/slow PASS setup 142.5 hold 25.7 ps;
      func/fast FAIL setup 234.4 (TNS 0.0) hold -10.0 ps; shift/fast FAIL setup 316.0 hold -10.0 ps
    worst hold path -10.0 ps from pipe0_req_valid to u_dispatch/u_reorder0/allocated[1]$_SDFFE_PP0P_/D

Its route stage's setup repair had taken the hold margin back on
``pipe0_req_valid`` (FF hold 26.1 ps before the stage's repair, 14.8 ps
after, global-route parasitics): the top's share of that path is bounded on
both sides. Inside the dispatch (run 56's final database, the flow's
constraints) the valid ports' fan-out splits into setup-critical lane logic
and registers with room to spare::

    pipe0_req_valid      setup 39.2 hold 14.4
    pipe3_req_valid      setup 38.2 hold 15.8
    u_lane0/in_valid$_SDFF_PP0_/D                 setup 211.4 hold 19.3
    u_reorder0/allocated[1]$_SDFFE_PP0P_/D        setup 160.1 hold 14.4
    u_reorder0/tag_pending$_SDFF_PP0_/D           setup 227.0 hold 17.5

Cause: flat timing reads the pipe valid ports 14.3 ps (run 55) to 24.4 ps
(this trial) below the partition's own hold figure, and the delay that
covers it can only go on the dispatch's short branches. Fix (commit
2749e03): the dispatch's flow repairs hold on ``pipe*_req_valid`` as if they
arrived 25 ps ahead of their budget; sign-off keeps the budget. Not tried
before run 57.

Flat hold with the ECO'd dispatch
---------------------------------

The ECO's timing round now holds each data port's hold slack, in the
dispatch's own analysis, at the frozen dispatch's figure less 0.5 ps, as the
top's hold repair was chosen against the frozen view. The first version held
every port to that figure: 297 ports were below it after the ECO's route,
and the round added 307 hold buffers, on ports with up to 85 ps to spare.
With a floor of 28 ps (commit 2749e03), a trial of the round on run 56's
ECO route, in a folder of its own::

    dispatch eco_timing: timing repair: 85 instances added, 0 resized in place, 0 moved; 170 nets changed
    dispatch eco_timing: port hold: 83 data ports below the frozen dispatch's hold slack less 0.5 ps
      and below 28.0 ps before the repair, 0 after (changed nets estimated)
    dispatch eco_timing: port hold, extracted: 0 data ports below the frozen dispatch's hold slack less 0.5 ps and below 28.0 ps
    dispatch eco_timing: 170 nets routed again, 0 router violations, route 10.1 min (1 attempts)
    dispatch eco_timing: threshold round, after: SS setup 5.9 ps, FF hold 4.4 ps (SS hold 14.6, FF setup 146.8)

The 85 added instances are 0.25% of the partition's, against the
specification's 3%. Flat timing with that ECO'd dispatch was not run.
