Runs 65 and 66: a handed-over write through both resets, and power at SS
=========================================================================

A table write that came back taken was lost when a core reset and a ring
reset overlapped before the core had written it. The ring reset cleared
the station's request (``hold_request`` in the ring station) whatever the
core had done with it, and the table port restarts a write after a core
reset only while the request is still high. With the core in reset when
the request rose and the ring reset inside that core reset, the core never
started the write. With the ring reset first and a core reset just after,
the core reset dropped the write in flight and nothing restarted it. The
station was free afterwards, so the word was never written. The same
station and table port serve dispatch and every walker.

The sign-off limits now also name SS (0.63 V, 100 C) as the corner of
power, the idle share and the static drop, where the targets stand. All
runs were made on one machine (15 cores, 47 GB) with empty build folders.

The mend (4bfa33d)
------------------

A ring reset keeps a request that the core has not acknowledged::

    hold_request <= hold_request && !ack_sync;

The table port is unchanged: after its own reset it starts the write again
while the request is high, and the acknowledge clears the request in or out
of the ring reset. The request therefore has no reset and no defined value
after power-up. No reset can define a flop that every reset must keep, so
the four-state check now starts the five stations' requests at each of
their 32 combinations, with every other flop and SRAM word unknown
(075c4a9). All 32 pass. The run with the requests unknown fails (12 lines,
``req_ready`` unknown from dispatch's stride stall) and is printed without
a verdict. A copy of the RTL whose table port lacks its state reset fails
16 of the 32. Where a request comes up high in silicon, the core writes the
undefined held word once after its reset, before the station can take a
frame, into tables that are undefined after power-up anyway (interface
document, clocks and resets).

The bench's new run ``reset_overlap`` (e0fe302) writes a dispatch
first-stride entry, walker 3's result word and a walker 0 level-1 node,
each first with a core reset that has a ring reset inside it, then with a
ring reset followed one core edge later by a core reset. After each, a
frame goes to every station and must come back taken, and lookups that
depend on the word are checked. On the station before the mend it stops at
its first step::

    BENCH FAIL pipe 1 dest a9ab6d87 tag 00: nexthop 08a9, expected 0613 (table state 1, open bits 000)

Run one at a time in a scratch copy of the bench, steps 1, 2, 3 (core reset
first, all three words) and 5 (ring reset first, the result word) fail
there. Steps 4 and 6 cannot fail on the old station, because those writes
finish before the frame is back. On the mended RTL the run passes in
12,778 cycles. The ECO's patch applies to the new RTL unchanged, and the
ECO bench passes all twelve runs on it.

Run 65: the partitions
----------------------

``make -j4 handoff`` from a clean clone of 4bfa33d. The dispatch was built
through its hand-off views (route 18.3 min, eco stage 21.2 min)::

    dispatch eco: after: SS setup 7.1 ps, FF hold 2.8 ps (SS hold 14.9, FF setup 144.2)
    dispatch eco: threshold round, after: SS setup 8.0 ps, FF hold 2.8 ps (SS hold 14.9, FF setup 144.6)
    dispatch eco: port skew after the route: clk 2926 port registers -19.8 to +17.8 ps from their mean 281.5 ps at SS (extracted)

The walker's route stage stopped before its detailed route::

    global route after repair: 34 overflowing gcells; slow WNS 13.4 ps, TNS 0.0 ps, hold 14.7 ps; ...

Every overflowing gcell was at the mouth of the channel west of the level 5
SRAM (x = 95.8 to 107.2 um, y = 45.0 to 46.7 um, the SRAMs' lower edge),
each by one track. Cells filled 43% of the mouth, and the station's held
word sat in that channel (41 of its 64 data flops at y = 50 to 80 um)
beside the level 5 SRAM's write pins, so its bits to the other six SRAMs
came down through the mouth. Three trials of the route stage on run 65's
synthesis, each from the floorplan:

======================================== ================= ==================
Floorplan change                          overflowing gcells setup after repair
======================================== ================= ==================
none (run 65)                             34                 +13.4 ps
station in a fence below the SRAMs        9 (same mouth)     +18.8 ps
20% blockage over each channel's mouth    0                  +12.3 ps
both                                      0                  +9.7 ps
======================================== ================= ==================

The blockage goes over the 6 um above each SRAM's lower edge and leaves the
row ends free: its first form covered them, and the placer, which drops
rows under a blockage, then failed its check on the end caps (DPL-0033,
313 cells off the rows). The placer leaves the mouths nearly empty (2 to 5
cells each). The mouth blockage alone is the change (7337f7d). The walker
was built again from its floorplan in run 65's folder, and its floorplan,
placement, tree and route stage databases equal the trial's (sha256
46f6bf5d, ec29ebbb, f94e7a69, 35f55da6), built in two folders at 4 threads.

The top and the owner-override ECO followed. The ECO's timing round took
its setup from -12.2 to +6.1 ps (27 cells to SLVT in place). Sign-off
passed at ``walker``, ``dispatch`` and ``dispatch_eco``. Flat timing of the
frozen engine passed with +2.2 ps of setup, and with the ECO'd dispatch it
failed by 2.1 ps, both on ``pipe1_req_valid`` into
``u_dispatch/u_reorder1/allocated[5]``, where the top's final stage had
read +19.8 ps (with the flow's 25 ps more uncertainty into dispatch). The
path carried a top hold buffer (25.7 ps) and a port buffer in LVT (29.8 ps).
The top's sign-off in run 65 ended FAIL on ``levels`` alone: the idle
power check had been started beside it and left its PARTIAL runs of the
dispatch under ``build/signoff``, which the check read.

Run 66: the top with the pipe controls timed later
--------------------------------------------------

The top's flow constraints time ``pipeN_req_valid`` and ``pipeN_rsp_ready``
30 ps later (96b4307), past the 21.9 ps by which the ECO'd path missed.
Run 66 is a copy of run 65's folder in which only the top was built again,
from its floorplan (the partitions' stages had no changed input). The port
buffer went to SLVT and the hold buffer came off::

    gimli_lpm final: slow WNS 12.9 ps, TNS 0.0 ps, hold 52.2 ps (extracted)
    gimli_lpm final: fast WNS 205.7 ps, TNS 0.0 ps, hold 19.2 ps (extracted)
    flat timing: PASS func/slow PASS setup 30.2 (TNS 0.0) hold 15.3 ps; ... func/fast PASS setup 232.4 (TNS 0.0) hold 2.8 ps
    flat timing (ECO): PASS func/slow PASS setup 17.1 (TNS 0.0) hold 15.6 ps; ... func/fast PASS setup 236.3 (TNS 0.0) hold 2.2 ps

Sign-off and the project's own checks at 96b4307, in run 66's folder, each
sign-off run with ``--record`` and its own output folder:

============== ======================================================== =========
Level          Setup at SS / hold at FF                                  Verdict
============== ======================================================== =========
walker         +21.3 ps (``scan_out[1]``) / +3.3 ps                      PASS, 28
dispatch       +9.0 ps (``pipe2_rsp_ready`` into ``u_lane2/req_ready``)  PASS, 28
               / +2.8 ps
gimli_lpm      +61.8 ps / +19.2 ps                                       PASS, 29
dispatch_eco   +6.8 ps / +2.2 ps, 0.25% of instances changed             PASS, 29
============== ======================================================== =========

The own checks all pass: scan shift at every level, the four-state check
(32 masks), clock gating (every bench run), flat timing (+30.2 / +2.8 ps,
with the ECO +17.1 / +2.2 ps), targets (0 items fail; port skew at most
25.0 ps, at the dispatch's ``ring_clk`` at SS) and idle power (below).

Release 1.2
-----------

``signoff run signoff/LEVEL.toml --release`` at 6ff3c99 (run 66's records
committed), each with its own output folder in run 66's folder: walker
PASS (29 checks), dispatch PASS (29), dispatch_eco PASS (30), gimli_lpm
PASS (30). The idle power runs were moved out of ``build/signoff`` while
the top's ran, since its levels check reads every run of a partition found
there. CI passed on 6ff3c99 in 1,127 s with an empty HOME.

Power at SS
-----------

The idle power script now takes the corner from each level's limits and
refuses power at another. Standard cells over the workload's steady state
and over its idle window, at SS:

=========== ============= ================= ======= =========================
Level       idle (mW)     workload (mW)     share   TT, run 64
=========== ============= ================= ======= =========================
walker      1.015         10.502            9.7%    7.5%
dispatch    2.769         15.142            18.3%   15.8%
top's own   0.933         4.242             22.0%   20.4%
engine      7.763         61.393            12.6%   10.5% (limit 15%)
=========== ============= ================= ======= =========================

Leakage is small in these cells even at 100 C (the walker's sign-off power
at SS has 1.13 mW of leakage in 31.5 mW), and the switched power falls with
the supply, so each share rises by only 2 to 3 points. Sign-off's power
over the workload at SS is 31.5 mW for a walker, 27.1 mW for dispatch and
157.2 mW for the engine in the top's run (250 mA per rail at 0.63 V). The
static drops at SS are 1.41% at the top, 0.31% in a walker and 0.18% in
dispatch, at most 1.61% summed on one rail (TT in run 64: 1.23%, 0.31%,
0.21%). Both targets are met, and no grid, constraint or flow change was
needed for them.

Left as they are
----------------

* Hold at FF inside the partitions is thin: walker +3.3 ps, dispatch
  +2.8 ps, the ECO'd dispatch +2.2 ps (the eco stage's hold margin is
  2 ps). Flat hold equals these, on the same scan paths.
* The dispatch's and the top's stages were built once. Run 66's partitions
  are run 65's databases.
* The per-pin-group margin of the top's flow now covers the pipe controls
  into dispatch only, from run 65's flat figures. Other pins into the
  partitions keep the one uncertainty per partition.
* ``make signoff`` was not run as one command: the sign-off runs and own
  checks were started one by one in run 66's folder, with the same commands
  and job counts that its rules use.
