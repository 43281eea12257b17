Run 54: walker tree fixes, the top's view margin into dispatch, and the ECO's threshold round
===========================================================================================

Run 53 left five items open: the walker's clock-pin slew (60.127 ps at TT
on one pin, against 60), the walker's ``ring_clk`` port skew (31.3 ps at
SS, against the project's 30), the top's setup on pipe inputs into
dispatch (signed off only with the flow that put hold buffers there), flat
setup on one pipe input (-1.2 ps), and the owner-override ECO on the new
dispatch (its timing round stopped with RSZ-0074). This run carries a fix
for each, each first read or tried on run 53's databases, and then ``make
signoff`` from a fresh clone with an empty build folder and an empty HOME
(``HOME=/tmp/cleanhome9 TMPDIR=/tmp make signoff``), started at commit
ee3d88b.

Causes and fixes
----------------

Clock-pin slew. The tree builder left three ``clk`` registers on nets that
drive leaf buffers rather than on a leaf: ``walk[6].stage/out_address[0]``
hung 20 um from ``clkbuf_5_31__f_gated_clk`` on a net that spans 25 by
36 um beside the level 6 SRAM, with six leaf buffers and two SRAM clock
buffers, and its clock pin read 60.1 ps of slew at TT once routed (36.5 ps
with placement estimates). The walker's tree stage now gives each such
register a leaf buffer of the tree's own kind beside it
(``buffer_branch_sinks``, commit ee3d88b): three registers on run 53's
placement.

``ring_clk`` port skew. The tree stage's early port register search
(``delay_early_port_registers``, run 53) compared the timer's names with
the database's, which escape the index brackets differently, so it found
only the registers without an index (14 of ``clk``'s port registers and 4
of ``ring_clk``'s, where sign-off counts 248 and 93), and
``station/out_data[0]``, 31 ps early at SS in sign-off, was never looked
at. The names are now compared as the timer gives them (ee3d88b).

The top's setup into dispatch and flat setup. The top built at commit
82d9f93 on run 53's partitions read +23.7 ps at SS from ``pipe0_req_valid``
into dispatch, where flat timing read -1.2 ps on the same path: two hold
buffers (54 ps at SS) sat on the input from the top's 28 ps hold margin,
while flat hold on the four pipe inputs had 19.1 to 21.7 ps to spare at FF.
The top's flow constraints now give paths into dispatch 25 ps more setup
uncertainty (the budget document, setup at a partition's inputs), so that
setup repair sees them as flat timing does and hold repair stops where
setup runs out (ee3d88b).

The owner-override ECO. Its timing round's buffering move builds each
net's tree from the incremental global route, and stopped with RSZ-0074 on
``u_reorder3/_03831_``, whose global route reached one of its four pins.
Trials of the timing round on run 53's ECO route (``eco_route.odb``),
each in a scratch folder:

==================================================== ============== =========
Timing round                                          SS setup (ps)  FF hold
==================================================== ============== =========
before (the ECO's clean route, extracted)             -0.4           -0.6
net left alone (dont_touch) after RSZ-0074: buffering  -14.8          +4.3
failed on every other net (RSZ-0075), three drivers
swapped to a faster flavour, 14 nets routed again
the same, swapped cells' nets kept out of the route    -14.8          +4.3
the threshold round on that result (73 swaps)          +5.9           +4.3
hold repair only, then the threshold round (3 swaps)   +6.0           +4.4
==================================================== ============== =========

The global router, which watches the netlist in the timing round, routed
every net of each swapped cell again, whatever the round asked of the
detailed route, and a 66-load net of ``u_reorder3`` that a swapped AO32
reads came back with a detour (137.6 ps into one of its loads, 113.8 ps
before). A threshold swap changes no footprint or pin in the kit, so it
needs no routing: the timing round now repairs hold only (2 delay buffers,
4 nets routed again), and a threshold round (``eco_override_vt.tcl``) then
repairs setup by swaps on the routed database, with the resizer choosing
them in one session and a second making them on a fresh read of the
database. In one session the resizer's swaps took the wires off 175 nets
(the global router's callback), while a swap made on the database kept
them (checked: 20 nets without wires before and after, the single-pin
ones). The extraction of the routed database then holds as it is.

The run
-------

``make signoff`` ran from a fresh clone of main at commit ee3d88b. While it
ran, the clone was moved three times, each time before the stages that
the move changes had started, or with those stages run again by their own
make targets in the same folder:

* commit 6a25080 (the ECO's threshold round), pulled while the dispatch's
  eco stage ran, before the ECO had started;
* commit 6aeafe7 (pending list), pulled before the top's sign-off started:
  the walker's sign-off had failed only on its pending row for clock-pin
  slew (``nothing fails under the pending row ... remove the row``), since
  the tree fix had closed that item, and the top's setup row went too;
* commit 26a66b8 (the ECO's timing round repairs hold only): the ECO's
  timing round at 6a25080 stopped with ``1 start cells moved:
  u_reorder0/place5538`` (the resizer, with threshold swaps left out,
  sized that buffer up, and legalization moved it), so ``make signoff``
  recorded the ECO as not run; the ECO was built again at 26a66b8 with
  ``make dispatch_eco-build`` and signed off with ``make
  signoff-dispatch_eco``, the targets that ``make signoff`` runs.

The walker's sign-off was run again (``make signoff-walker``) once the
pending row had gone, on the same database (every stage up to date by
content). The top's first full sign-off then failed only its levels check
(``walker: no run of its own has judged this GDS``): it had started while
the walker's run still said FAIL. The same command (``signoff run
signoff/gimli_lpm.toml -j 12 --out build/signoff/gimli_lpm --record``) ran
again once the walker's passed, and the own checks that ``make signoff``
had run before the ECO and that second run existed (``own-flat-eco``,
``own-targets``) and the hand-off steps (``dispatch_eco-handoff``,
``handoff-reports``) were run again by their make targets. No stage of the
walker, dispatch or top has an input that the three commits change.

Verdicts of the sign-off command:

=============== ======================================================= =========
Level           Items                                                   Verdict
=============== ======================================================= =========
walker          27 passed (clock-pin slew 31.8 ps at TT; port skew at     PASS
                SS 7.4 ps clk, 35.7 ps ring_clk against sign-off's 200)
dispatch        27 passed                                               PASS
gimli_lpm       28 passed (DRC 258 rules)                               PASS
dispatch_eco    28 passed (frozen outline, pins, pin order, ports,      PASS
                placement and clock tree; 5 of 33,751 instances, 0.015%)
=============== ======================================================= =========

Timing in sign-off: walker setup +2.6 ps at SS, hold +4.8 ps at FF;
dispatch +3.3 and +4.2 ps; top +43.1 and +6.2 ps; the ECO'd dispatch +7.1
and +4.4 ps. Utilization: walker 52.23%, dispatch 54.30% (the ECO's the
same). Static drop: top 1.23%, walker 0.31%, dispatch 0.18%. Power over the
workload at TT: walker 33.7 mW, dispatch 30.6 mW, engine 169.8 mW.

The project's own checks:

==================== ==========================================================
Check                Result
==================== ==========================================================
scan shift           PASS at every level
four-state reset     PASS
clock gating         PASS
idle power           PASS: engine 10.7% (walker 7.5%, dispatch 16.0%, top 25.3%)
flat timing          FAIL: setup -21.6 ps at SS from ``u_dispatch/u_lane0/
                     head[47]`` into ``u_walker3/clock_enable/wake``; hold
                     -1.8 ps at FF from ``pipe0_req_valid`` into
                     ``u_dispatch/u_reorder0/allocated[1]`` (shift mode the
                     same); shift at SS passes
flat timing, ECO     FAIL: setup -10.6 ps (the same wake), hold -7.8 ps
                     (``pipe3_req_valid`` into dispatch)
targets              FAIL: port skew on ``ring_clk`` at SS, walker 35.7 ps
                     (``ring_reset_sync/stage_n[0]`` early) and top 46.4 ps
                     (``u_ring_control/ring_out_data[4]`` late), against 30;
                     utilization, SLVT and the sums of drops pass
==================== ==========================================================

What the misses come from
-------------------------

Flat setup into the wake. The top's final stage read +43.5 ps on the path
with the flow's 62 ps of setup uncertainty into the walkers, flat timing
-21.6 ps with sign-off's 28. The dispatch's ``lane_req_valid[0]`` reaches the request
station's AO33 47 ps later flat than through the dispatch's view, and the
walker's arc for ``req_wake`` is -176.6 ps in its view, where flat timing
gives about -77 ps: a BUFx3 drove ``u_walker3/req_wake`` over 22.4 fF, so
the edge at the pin took 141.5 ps, and the walker's hold buffer at that
port (``hold3363``) took 105.1 ps with it. A view's arcs are taken at one
input transition, so the top cannot see that. Run 53's top drove the same
pin with a BUFx6f.

Flat hold on the pipe inputs. With 25 ps more setup uncertainty into
dispatch, the top's hold repair stopped where its view of setup ran out,
and the pipe inputs kept fewer hold buffers than in run 53: flat setup on
them is +27 ps or more, flat hold -1.8 ps.

Port skew. The walker's tree stage buffered the ``ring_clk`` station
registers that were early (from -29 to -31 ps to within -9 and +11 ps of
the mean, with placement estimates), but its search for port registers left
out the reset synchronizer, whose ``stage_n[0]`` hangs on a branch net one
buffer above the leaves; sign-off counts it among the 93 port registers.
The top's ``ring_out_data`` group is late again (46.4 ps); run 52's fix
(``raise_far_chains``) is in place, and why it no longer brings that group
in has not been traced.

Trials after the run
--------------------

Each on run 54's databases in a scratch folder, with the scripts of commit
7c40021 unless named:

* The walker from run 54's placement, with every ``ring_clk`` register a
  candidate for the early-register buffer: the tree stage buffered 7, 10
  and 2 registers on three branch nets, and sign-off's clocks check on the
  routed walker read 16.2 ps of ``ring_clk`` and 8.5 ps of ``clk`` port
  skew at SS, and 38.9 ps of clock-pin slew at TT (setup +20.7 ps, hold
  +2.3 ps in the flow's final stage).
* The top on run 54's partitions with a BUFx4 beside each partition data
  input slower than 50 ps at SS (1,047 of them) and, in the same trial, 6 ps
  more hold uncertainty into dispatch: flat setup into ``u_walker3``'s wake
  -8.1 ps (was -21.6), flat hold -2.3 ps on ``pipe0_req_valid`` (was
  -1.8). The hold uncertainty did not help, since a hold buffer costs more
  setup at SS than the top's view leaves on those inputs, and it was not
  kept. A first attempt held every net of the top to 80 ps
  (``set_max_transition`` on the design): placement's repair put in 6,000
  buffers and setup fell to -43.3 ps at placement, and it was stopped.

Neither trial has had a full sign-off or a clean run.

The tool's lines
----------------

The stages' own lines (the ECO's from its rebuild at 26a66b8)::

    walker cts: cells 21074, 3083.2 um2 of cells, utilization 51.6%
    walker route: after repair: slow WNS 13.6 ps, TNS 0.0 ps, hold 7.8 ps; fast WNS 60.6 ps, TNS 0.0 ps, hold 7.9 ps (global-route parasitics), 0 overflowing gcells
    walker final: slow WNS 5.5 ps, TNS 0.0 ps, hold 14.8 ps (extracted)
    walker final: fast WNS 59.0 ps, TNS 0.0 ps, hold 4.8 ps (extracted)
    dispatch final: slow WNS 5.3 ps, TNS 0.0 ps, hold 12.6 ps (extracted)
    dispatch final: fast WNS 148.4 ps, TNS 0.0 ps, hold 4.2 ps (extracted)
    gimli_lpm cts: cells 4019, 505.3 um2 of cells, utilization 81.0%
    gimli_lpm final: slow WNS 18.1 ps, TNS 0.0 ps, hold 56.9 ps (extracted)
    gimli_lpm final: fast WNS 225.2 ps, TNS 0.0 ps, hold 9.3 ps (extracted)
    dispatch eco: timing round: before: SS setup -0.4 ps, FF hold -0.6 ps (SS hold 12.4, FF setup 153.8) (extracted)
    dispatch eco: timing round: timing repair: 2 instances added, 0 resized in place, 0 moved; 4 nets changed
    dispatch eco: timing round: threshold round, after: SS setup 6.0 ps, FF hold 4.4 ps (SS hold 12.4, FF setup 153.8) (extracted, the same wires)
    dispatch eco: timing round: threshold round, 3 cells moved to another threshold flavour in place, none placed or routed again

Sign-off's verdict lines::

    SIGNOFF FAIL walker (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
            fail pending/slew/*/TT: nothing fails under the pending row walker:clocks:slew/*/TT: remove the row
    SIGNOFF PASS dispatch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL gimli_lpm (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
            fail walker: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF PASS walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gimli_lpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dispatch_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The first three are ``make signoff``'s own runs, the last three the runs
again described above. ``signoff run --release`` was not run in run 54.
