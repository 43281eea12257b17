Runs 60 and 61: a build that repeats, and margins on the thin classes
=====================================================================

A second clean ``make signoff`` of run 59's design (commit 3600dbb, made
on another machine of the same kind) did not repeat run 59: its walker's
tree stage mirrored 9,156 instances where run 58's mirrored 9,155 and run
59's 9,154 from the same placement, its dispatch ended the eco stage at
-6.0 ps of setup and failed sign-off by 4.2 ps on the response slot paths,
and every top built on those partitions differed. This record covers the
search for the step that differs, the fixes for the classes whose margin
was thinner than that spread, and two builds made with them: run 60, at
commit 89e1864, stopped once its partitions were built, and run 61, one
unattended ``make signoff`` from a clean clone of commit ec612bf.

The step that differs
---------------------

Runs 58 and 59 hold byte-identical databases of every partition stage up
to placement (walker ``place.odb`` 2abaf39c in both, dispatch 41017ba3),
and their walker tree stages differ. Their logs agree line for line up to
the tree stage's ``optimize_mirroring``::

    run 58:  [INFO DPL-0020] Mirrored 9155 instances
             [INFO DPL-0022] HPWL after            86457.8 u
    run 59:  [INFO DPL-0020] Mirrored 9154 instances
             [INFO DPL-0022] HPWL after            86457.5 u

with the HPWL before it equal (88,739.5 um). The command visits its
candidates in the order of an unordered map keyed by net pointers
(``OptimizeMirroring`` in OpenROAD's detailed placer), so the order, and
with it which of two neighbouring cells is mirrored first, follows the
addresses that the allocator hands out in that run. Four trial runs of the
walker's tree stage from run 59's ``place.odb``, side by side at the
pinned 4 threads:

=============================== ============================= ==========
Tree stage                      ``cts.odb`` (sha256, first 8) Mirrored
=============================== ============================= ==========
as in run 59, trial c           37a9cec8 (equal to run 59's)  9,154
as in run 59, trial d           311ccba7                      9,156
without ``optimize_mirroring``  bf204834                      none
without it, a second run        bf204834                      none
=============================== ============================= ==========

The tree stage no longer calls ``optimize_mirroring`` (df2530f). It cost
the walker 2.6% of half-perimeter wire length at that point, and the
walker's route still ends with no overflowing gcell. The placement stage
keeps its own call: it gave byte-identical databases at all three levels in
runs 58 and 59 and at the partitions in runs 60 and 61, but it is the same
command and could differ on another machine. That stays listed as a
weakness.

Two builds of each partition stage from the same inputs, at the pinned
thread counts:

========= ========= ================= ================= =================
Level     Stage     first build       second build      equal
========= ========= ================= ================= =================
walker    place     run 59: 2abaf39c  run 60, 61: same  yes
walker    cts       trial a: bf204834 runs 60 and 61    yes
walker    route     trial a: 0245239c run 60            yes
walker    eco       trial a: 0b54ca57 run 60            yes
walker    final     trial a: 0b54ca57 run 60            yes
dispatch  place     run 60: 377bfd98  run 61            yes
dispatch  cts       run 60: 86b1c4f5  run 61            yes
dispatch  route     run 60: 6c9d3701  run 61            yes
========= ========= ================= ================= =================

Run 61's walker stages from the tree stage on read the walker's new wake
budget (below), which changes its hold repair only: its ``cts.odb`` is
bf204834 too.

Margins
-------

Response slot into the reorder buffers. Run 59's flat timing read
+67.4 ps on this class where the dispatch's own sign-off read +6.0 ps, and
the top's side (the response station's register, which launches 72 ps
after the mean arrival, its ``QN``, an inverter and the pin's BUFx4)
reached the dispatch pin 357 ps after the mean. The budget of
``wlk_rsp_valid``, ``_source`` and ``_slot`` went from 390 to 370 ps
(b6c1141), which the budget document derives.

Wake into the walkers. A trial walker built without the mirroring (trial
a, on run 59's placement) read +6.6 ps of setup at SS into its wake
register: its eco stage put a 30 ps hold buffer in front of it, since the
spine's 20 ps hold budget left setup and hold at SS about 20 ps between
them. Run 59's flat timing had the shortest wake path at the walker pin
150.8 ps after the mean at FF (and +123.3 ps of hold at the register), so
the hold budget of ``req_wake`` is 100 ps (bfc2592). Run 61's walker,
built with it from the same tree stage database::

    trial a:  walker final: slow WNS 6.6 ps, TNS 0.0 ps, hold 13.4 ps (extracted)
    run 61:   walker final: slow WNS 25.3 ps, TNS 0.0 ps, hold 13.4 ps (extracted)

Partition outputs at the top. Run 59's ``u_dispatch/lane_req_valid[0]``
drove 57 loads (48 fF) across the top, and the view's driver gave the far
loads half the slew that flat timing found. The top's tree stage now puts
a BUFx4 beside every partition output whose net carries more than the
budget's 10 fF (89e1864): 253 outputs on run 59's top placement, whose
tree stage then ended its repair at the same figures as before (+20.3 ps
setup and +62.0 ps hold at SS with placement estimates), and 239 in run 61.
The specification states the rule for every partition pin (f912645).

The boundary report (``scripts/boundary_slack.sh``, ec612bf) lists the 20
worst flat setup paths at SS and hold paths at FF that run between levels,
each beside the top's slack on the same partition pins through the views.
On run 59's databases:

========================================================= ========= ========= ==========
Path (worst of its kind)                                  flat      views     views less
                                                                              flat
========================================================= ========= ========= ==========
``u_dispatch/u_lane0/head[47]`` to ``u_walker3`` wake     +5.8 ps   +65.2 ps  +59.4 ps
``u_dispatch/u_lane0/head[47]`` to ``u_walker1`` wake     +35.4 ps  +96.1 ps  +60.7 ps
``pipe0_rsp_ready`` into ``u_reorder0`` (14 paths)        +41.8 ps  +43.1 ps  -10.4 to +1.3 ps
hold, ``scan_in[0]`` into ``u_reorder3``                  +2.9 ps   +17.1 ps  +14.2 ps
hold, ``u_walker0`` ``rsp_nexthop[1]`` to the station      +8.5 ps   +22.8 ps  +14.3 ps
hold, pipe inputs into the lanes (17 paths)               +8.6 ps   +25.4 ps  +14.4 to +19.5 ps
========================================================= ========= ========= ==========

The two wake paths are the only setup paths among the 20 whose views read
far better than flat; the rest come from the pipe ports, whose views
agree with flat timing within 11 ps. Every hold path reads 14 to 20 ps
better through the views, which the top's 28 ps hold margin covers.

Run 61
------

``make signoff`` from a clean clone of commit ec612bf with an empty build
folder, started at 17:33 on 23 December, beside the trials below on the
same 15 cores (the partitions' routes took 48 to 50 minutes where run 59's
took 35 to 38). Nothing in the clone was changed or run again. The
verdicts::

    SIGNOFF PASS walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dispatch (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
            fail setup/func/SS: -0.002024 ns (at least 0), wlk_rsp_slot[2] to u_reorder0/result_nexthop[11]$_DFFE_PP_/D; 2 of 9822 endpoints miss, by 0.003472 ns in all
    SIGNOFF FAIL gimli_lpm (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
            fail dispatch: build/signoff/dispatch/report.json says FAIL
    SIGNOFF PASS dispatch_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

============ ============= ============= ============================
Level        setup (SS)    hold          note
============ ============= ============= ============================
walker       +27.7 ps      +6.6 ps       +21.3 and +1.6 ps in run 59
dispatch     -2.0 ps       +3.5 ps (FF)  +6.0 and +5.7 ps in run 59
gimli_lpm    +50.9 ps      +9.3 ps (FF)  +43.1 and +17.1 ps in run 59
dispatch_eco +6.7 ps       +3.7 ps (FF)  0.59% of instances changed
============ ============= ============= ============================

The owner-override ECO passes on the failing frozen dispatch: its timing
round left setup at -10.4 ps, and its threshold round, which swaps cells
to a faster flavour in place and keeps every wire, brought it to +5.2 ps
with the flow's extraction.

The run's own checks: scan shift at every level, four-state reset, clock
gating and both flat timings pass; the targets check fails on port skew
(the dispatch's clk 40.0 ps at SS, the top's ``ring_clk`` 31.6 and 32.1 ps at
TT and FF, against 30). Flat timing of the frozen engine (the same figures
came from a run of ``scripts/flat_timing.sh`` by hand on the same databases
while the checks were queued)::

    flat timing: PASS func/slow PASS setup 30.4 (TNS 0.0) hold 13.3 ps, 216 s; shift/slow PASS setup 129.0 (TNS 0.0) hold 13.3 ps, 200 s;
                 func/fast PASS setup 236.3 (TNS 0.0) hold 4.4 ps, 192 s; shift/fast PASS setup 311.2 (TNS 0.0) hold 4.4 ps, 211 s

and with the ECO'd dispatch setup +7.1 ps at SS (``pipe2_rsp_ready`` into
``u_lane2/req_ready``, +30.4 ps with the frozen dispatch) and hold +4.0 ps
at FF.

The response slot class. In run 61's flat timing it has +36.3 ps, from
``u_response_station/slot[15]``, whose clock arrives 52 ps after the mean
of 592.0 ps, and whose edge reaches the dispatch pin 378.3 ps after the
mean. The top's side thus used 8 ps more than the new 370 ps budget, and
21 ps more than in run 59, where the top had no output buffers at the
partitions and a different tree. The budget split alone does not hold
this class; its cause is the skew of the two trees at both ends.

The dispatch's response slot paths: attempts
--------------------------------------------

Each trial ran in a scratch clone on run 60's dispatch databases, which
equal run 61's through the eco stage.

========================================== ================ ===============
Attempt                                    setup at SS      note
========================================== ================ ===============
budget 370 ps (run 61, sign-off)           -2.0 ps          eco stage as before
eco stage: setup repair on the extracted   -2.5 ps          +15.6 ps with the
parasitics, only the 80 changed nets                        changed nets
routed again (trial t1)                                     estimated
eco stage: only the 26 changed nets        -9.3 ps          the slew pick took
routed again (trial t2)                                     net4780 and
                                                            u_reorder0/net4279
tree stage: early port registers behind    not finished     the incremental
buffers, as in the walker (trial t3)                        route left 52 markers
========================================== ================ ===============

The stage's own extraction before any repair read -2.5 ps on run 60's
route. In t3 the tree stage found only two clk groups more than 18 ps
early with placement estimates: ``u_reorder0/result_nexthop[11]`` read
282.7 ps against a mean of 292.1 ps there, and 230.7 ps against the
budget's reference register at 283.7 ps once routed and extracted. Its
incremental eco route (2 nets, then a third after DRT-1231 on
``u_reorder0/tags[24][5]``) left 52 markers after 60 passes, as run 49's
had, and the stage went on to a full route, which had not ended when this
record was written. None of these changes is in the flow.

The threshold round. The owner-override ECO already closes its own
dispatch with a threshold round on its routed database: the resizer picks
swaps to a faster flavour of the same cell in one session, and a second
session makes them on the database, so every wire and the extraction stay
as they are (``flow/dispatch/eco_override_vt.tcl``). The same two sessions
on run 61's dispatch ``eco.odb`` with its ``final.spef`` and a margin of
15 ps (trial vt)::

    eco threshold: 27 swaps chosen (estimates on their nets): SS setup 15.4 ps, FF hold 3.5 ps (SS hold 10.2, FF setup 149.1)
    eco threshold: before (extracted): SS setup -2.7 ps, FF hold 3.5 ps (SS hold 10.2, FF setup 149.1)
    eco threshold: after (extracted): SS setup 15.4 ps, FF hold 3.5 ps (SS hold 10.2, FF setup 149.1)

The 27 cells are the slot distribution buffers (``place4780``,
``wire7179``), the slot compare, the bypass gates of ``u_reorder0`` and a
few of ``u_reorder1`` and ``u_reorder3``, all now SLVT (the dispatch had
2.1% SLVT at its tree stage, against a limit of 28%). The dispatch's eco
stage now ends with this round whenever setup at SS is under 15 ps after
its route (``eco_vt_setup_margin`` in its eco settings).

The dispatch's eco stage with the round, run as ``make dispatch-eco`` in a
scratch clone of the flow of this record's commit on run 61's route
database (inputs equal, so the stage's route is run 61's)::

    dispatch eco: after: SS setup -3.4 ps, FF hold 3.5 ps (SS hold 10.6, FF setup 149.4); 0 slew or capacitance misses, worst none (extracted)
    dispatch eco: threshold round, before: SS setup -2.7 ps, FF hold 3.5 ps (SS hold 10.2, FF setup 149.1) (extracted)
    dispatch eco: threshold round, after: SS setup 15.4 ps, FF hold 3.5 ps (SS hold 10.2, FF setup 149.1) (extracted, the same wires)
    dispatch eco: threshold round, 27 cells moved to another threshold flavour in place, none placed or routed again

The final stage, sign-off and the top built on this dispatch have not run.

What was not done
-----------------

- No clean ``make signoff`` has run with the eco stage's threshold round,
  so release 1.1 is not made; the next such run is its candidate.
- The dispatch's clk port skew (40.0 ps at SS in run 61) has the same cause
  as its setup miss, the ungated branch arriving early once routed, and
  the threshold round does not move it. The top's ``ring_clk`` port skew
  (31.6 and 32.1 ps at TT and FF) was not traced.
- The top's flow covers the views' missing derates with one setup
  uncertainty per partition; a figure per pin group was not made.
- The placement stage's ``optimize_mirroring`` stays, and repeated in every
  pair of builds seen.
- CI (``.ci/run`` with an empty HOME) passed on a clean clone of ec612bf
  in 34 minutes beside run 61; no release run (``--release``) was made.
