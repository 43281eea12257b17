One clean ``make signoff``: every frozen level signed off
=========================================================

``make signoff`` ran from a fresh clone of main with an empty build folder
and an empty HOME (``HOME=/tmp/cleanhome TMPDIR=/tmp make signoff``),
started at commit 38cabea. Before the first stage that the later commits
touch had started, the clone was moved to 5257b99, whose only change to a
stage input is the owner-override ECO script (the stages that had run,
synthesis and the partitions' floorplans, have the same inputs at both).
Every stage of the walker, the dispatch and the top then ran once from
empty, and the partitions' stages as run stand for the results below.

Two things were done by hand after that, each on a cause that the run
showed, in the same folder and with the commands that ``make signoff``
runs:

* The top's first sign-off failed one check (below). The top's tree stage
  was fixed (commit d232008), the top was built again from its tree stage
  (``make gimli_lpm-handoff``: synthesis, floorplan and placement came up to
  date by their content keys, as did every partition stage), and its
  sign-off ran again with the Makefile's command line
  (``signoff run signoff/gimli_lpm.toml -j 12 --record``).
* The owner-override ECO's route did not converge (below). Its script was
  changed (commit 12115da) and ``make dispatch_eco-final`` ran again.

The own checks ran in the ``make signoff`` chain. Those that read the top's
sign-off report or the ECO's database (targets, handoff-reports,
flat-eco) ran again with their make targets once those were in.

Sign-off verdicts
-----------------

::

    SIGNOFF PASS walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dispatch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gimli_lpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  drc          3 of 3 items passed, 2836 s
            note: the deck ran on 190 of the die's 946 windows; --seed draws others

The lock check is not applicable in a clone outside the project's working
tree; ``signoff lock`` in the working tree passes (3 of 3 locked files
equal).

================================ ============= ============= =============
Figure (sign-off)                walker        dispatch      gimli_lpm
================================ ============= ============= =============
Setup at SS, func                +13.5 ps      +7.2 ps       +21.6 ps
Hold at FF, func                 +6.7 ps       +2.2 ps       +6.2 ps
Hold, worst corner and mode      +5.3 ps (SS)  +2.2 ps (FF)  +6.2 ps (FF)
Clock-pin slew at TT             46.4 ps       24.6 ps       27.2 ps
Port skew at SS, clk / ring_clk  31.2 / 32.3   18.9 / 25.1   9.5 / 81.8
Drop VDD / VSS                   0.34 / 0.28%  0.18 / 0.20%  1.25 / 1.11%
Power, workload at TT            33.7 mW       30.6 mW       169.7 mW
Cell area                        3,098.8 um2   4,652.8 um2   495.1 um2
Die area                         14,946 um2    11,337 um2    89,160 um2
Mutants (all / control)          27/30, 16/20  30/30, 20/20  29/30, 18/20
================================ ============= ============= =============

The worst setup paths: the walker's ``req_wake`` into its clock enable, the
dispatch's ``wlk_rsp_slot[9]`` into a reorder buffer, and the top's
``pipe2_req_valid`` into the dispatch's pin. The worst hold paths: the
walker's ``req_wake`` at SS, the dispatch's scan path from
``u_lane0/credits[2][0]`` into ``u_reorder0`` at FF, and the top's
``scan_in[7]`` into the dispatch at FF.

The partitions' stages
----------------------

::

    walker route: after repair: slow WNS 2.5 ps, TNS 0.0 ps, hold 10.5 ps; fast WNS 49.0 ps, TNS 0.0 ps, hold 1.6 ps (global-route parasitics), 0 overflowing gcells
    walker eco: 1 instances added, 3 resized, 0 moved; 8 nets changed, 0 of the added on hold endpoints by hand
    walker eco: 8 nets routed again, 0 router violations
    walker final: slow WNS 13.7 ps, TNS 0.0 ps, hold 5.5 ps (extracted)
    dispatch route: after repair: slow WNS 6.0 ps, TNS 0.0 ps, hold 19.2 ps; fast WNS 143.4 ps, TNS 0.0 ps, hold 8.8 ps (global-route parasitics), 0 overflowing gcells
    dispatch eco: before: SS setup 9.4 ps, FF hold 1.9 ps (SS hold 9.5, FF setup 141.5); 40 slew or capacitance misses, worst u_reorder1/_07309_/A2 341.53 against 320.00 (extracted)
    dispatch eco: after: SS setup 8.8 ps, FF hold 2.2 ps (SS hold 8.9, FF setup 139.8); 0 slew or capacitance misses, worst none (extracted)
    dispatch eco: 33961 nets routed again, 0 router violations
    dispatch eco: repair 0.1 min, route 32.1 min (1 attempts), stage 35.4 min
    dispatch final: slow WNS 8.7 ps, TNS 0.0 ps, hold 8.9 ps (extracted)

The dispatch's eco stage repaired the slew of run 49 with 3 buffers on 2
nets, and its detailed route of the whole partition within the guides
(commit 38cabea) came out clean in 32 minutes on 8 threads, where run 49's
incremental route had kept 44 markers through 60 passes. Its timing moved by
0.6 ps of setup and 0.3 ps of hold.

The top's ring control clock
----------------------------

The top's first sign-off failed clock-pin slew at TT::

    FAIL  clocks       14 of 16 items passed, 120 s
            fail slew/func/TT: 72.695 ps (at most 60), u_ring_control/ring_out_data[7]$_DFF_P_/CLK; 3 of 508 pins over

The three registers (``ring_out_data[2]``, ``[4]``, ``[7]``, at x = 248 um)
hung on ``net2390``, driven by ``wire2390``, a BUFx6f that the tree's own
clock-net repair had put 63 um west of them on the way from their leaf
buffer at x = 113 um (read on ``cts.odb``). The tree stage gives far sinks
of ``ring_clk`` a buffer of their own, but only on nets named after the
clock, so this net was left out. Commit d232008 walks the whole ``ring_clk``
tree after the tree stage and treats every other net of it the same way: 4
buffers more, the three registers on one at their centre. The top's second
sign-off passed the check (27.2 ps, 0 of 508 pins over).

The fix put those three port registers one buffer later than the rest: the
top's ``ring_clk`` port skew at SS went to 81.8 ps (``ring_out_data[5]`` at
457.5 ps against the mean of 375.7 ps), within sign-off's 200 ps but over
the project's 30 ps (37.0 ps in run 48). Moving the repair buffer to the
registers, instead of adding one behind it, would keep their depth; that is
not built yet.

The owner-override ECO
----------------------

The ECO stage starts from the frozen dispatch's final database of this run
and makes the edits of run 47 (44 instances rewired, 36 nets with changed
pins, no cell added, moved or resized). Three routes ran, each with the
Makefile's command (``make dispatch_eco-final``):

======================================== =============== ==================
Route of the ECO stage                   commit          router violations
======================================== =============== ==================
incremental, trunks in a second round    5257b99         44 after 20 passes
  on M5 and M6 (run 50's)
every wire destroyed, detailed route     5257b99         44 after 64 passes
  within those incremental guides
every wire destroyed, global route of    12115da         0 (5 passes, 32.9
  all nets, detailed route                               min on 8 threads)
======================================== =============== ==================

The first two left their 44 markers on ECO nets only: the spares' tie and
enable nets on M2 and M3 inside the clusters, the owner trunks on M5 beside
the SRAM buses (``u_lane0/_0606_`` against ``u_lane1/_1383_``,
``u_lane3/_0606_`` against ``u_reorder2/net4548``), and one trunk against
VDD on M6. Since a detailed route of every net within the same guides kept
them, the guides were the cause, and commit 12115da routes the edited
partition globally again, as the route stage does. That route is clean.

Its sign-off (``signoff run signoff/dispatch_eco.toml -j 4 --record``)::

    SIGNOFF FAIL dispatch_eco (not signed off): 27 passed; failed: slack; not applicable: lock, antenna, rebuilt, levels, faults, record
            fail setup/func/SS: -0.01819 ns (at least 0), wlk_rsp_nexthop[4] to u_reorder0/nexthops[19][4]$_DFFE_PP_/D; 11 of 9822 endpoints miss, by 0.08293 ns in all
            fail hold/func/FF: -0.000459 ns (at least 0), u_reorder2/tags[10][3]$_DFFE_PP_/QN to u_lane2/in_dest[0]$_DFFE_PP_/SI; 2 of 9691 endpoints miss, by 0.00083 ns in all

With the three slack items listed in the pending list, ``signoff run
signoff/dispatch_eco.toml --only slack`` reads them as open::

    SIGNOFF PARTIAL dispatch_eco (not signed off): 0 passed; open: slack; not run: lock, design, ...

Everything else passes: frozen (outline, pins, pin order, ports,
placement, base layers and clock tree unchanged), the goals (die area, 0%
of instances added, removed, resized or moved), equivalence with the
patched RTL's netlist, gate simulation of all eleven bench runs, the
hot-subtree run among them, on the ECO's final netlist, DRC, drop (0.18%)
and power (30.5 mW).

The setup misses all come from the ``wlk_rsp`` ports into ``u_reorder0``.
On the worst path, ``u_reorder0/place5356`` (a BUFx5 with 28 loads and the
same 34 fF of load as in the frozen route) takes 152.4 ps where the frozen
route's took 129.2 ps: the new global route gave that net longer low-layer
wiring to its far loads. Flat timing with the ECO'd dispatch passes (setup
+17.3 ps at SS, hold +0.7 ps at FF), so the misses stand against the
partition's port budgets and its own margins, not against the engine.

A probe, not kept: a timing round on the clean ECO database that routed the
72 nets of the 18 setup paths within 5 ps again, globally from M4 upwards
and then in detail (0 router violations, 10.4 minutes), gave -19.6 ps at SS
and -0.4 ps at FF after the final stage's extraction, worse than before. It
ran in a scratch folder with the flow's scripts and is not part of the
flow.

Flat timing with the ECO'd dispatch (``make own-flat-eco``)::

    flat timing: PASS func/slow PASS setup 17.3 (TNS 0.0) hold 20.7 ps; shift/slow PASS setup 284.2 (TNS 0.0) hold 20.7 ps; func/fast PASS setup 220.0 (TNS 0.0) hold 0.7 ps; shift/fast PASS setup 407.9 (TNS 0.0) hold 0.7 ps

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` on the same databases, each
with its own output folder::

    SIGNOFF PASS walker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dispatch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gimli_lpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release runs also passed ``record``: each level's figures lie within
the bounds of the rows that the first run of this record wrote to
``runs/signoff.csv``. The ECO had no release run, since its sign-off fails.

The project's own checks
------------------------

================ =========================================================
Check            Result
================ =========================================================
scan flush       PASS at every level
four-state       PASS
clock gating     PASS
flat timing      PASS: setup +5.7 ps at SS in the functional mode (from
                 ``u_dispatch/u_lane0/head[47]`` to a walker's wake), hold
                 +3.2 ps at FF; shift mode setup +284.2 ps, hold +3.2 ps
targets          FAIL: utilization walker 52.89% and dispatch 55.33%
                 (targets 52% and 54%, +-0.5); port skew at SS walker
                 31.2 ps (clk) and 32.3 ps (ring_clk), top ``ring_clk``
                 81.8 ps (30 ps); dispatch port skew passes (18.9 ps);
                 SLVT (1.08% of 122,340 cells) and the sums of drops (1.59%
                 worst) pass
idle power       PASS: engine 10.8% (idle 7.95 mW against 73.84 mW of
                 standard cells at TT); walker 7.6%, dispatch 15.8%, top
                 25.9%
================ =========================================================

Flat setup, which missed by 6.0 ps in run 48, passes by 5.7 ps: the
dispatch's route stage now repairs to 15 ps past zero on extracted-mean
budgets (commit 83f7895), and its pipe valid paths, which were the flat
misses, are no longer the worst.

Hand-off
--------

``walker-handoff``, ``dispatch-handoff`` and ``gimli_lpm-handoff`` ran in
the chain (the top's again after its rebuild), and ``dispatch_eco-handoff``
and ``handoff-reports`` after the ECO's route and sign-off. Each folder of
``build/handoff`` holds the GDS, LEF, netlist, SPEF, both modes' SDC, the
partitions' Liberty at SS, TT and FF, and a ``signoff`` folder with the
level's ``report.json`` and verdict lines.

Times
-----

On 15 cores, with up to four jobs side by side: the walker from synthesis
to its hand-off views in 59 minutes, the dispatch in 96 (its route stage 38
minutes and its eco stage 36), the top 21 and 17 minutes for its two builds. Sign-off
took 22 minutes for the walker and 28 for the dispatch at ``-j 4``, and 47
for the top at ``-j 12``, nearly all of it the DRC of 190 windows.
