Run 59: one unattended clean sign-off at commit b704642
=======================================================

What was run
------------

``make signoff`` from a clean clone of commit b704642 with an empty build
folder, on 15 cores, from 05:27 to 09:35 (23 December), 4 hours 8 minutes. Nothing in
the clone was changed, started again or run by hand while it ran: every
verdict below is the run's own. Over run 58's fc8ab0c, b704642 carries the
empty pending list (87283a4), the owner-override ECO's fresh global route
for its timing round (8c6db1a) and records only.

Stage times (the run's log): walker 66 minutes from synthesis to its
hand-off views (route 38.0, eco 14.0), dispatch 99 minutes (route 34.8,
eco 38.0), the top 20 minutes on them; the owner-override ECO about 2 hours
beside the other levels' sign-off (its edit and whole route 37.1 minutes,
its timing round 57.0, of which the route 50.0).

Verdicts
--------

Sign-off's verdict lines, each from the make rule's own command line
(``signoff run signoff/LEVEL.toml -j N --out build/signoff/LEVEL
--record``)::

    SIGNOFF PASS walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dispatch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gimli_lpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dispatch_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``make signoff``'s own verdict list (``build/signoff/own/verdicts.txt``)::

    sign-off walker: PASS
    sign-off dispatch: PASS
    sign-off gimli_lpm: PASS
    sign-off dispatch_eco: PASS
    own check scan-walker: PASS
    own check scan-dispatch: PASS
    own check scan-gimli_lpm: PASS
    own check xprop: PASS
    own check gating: PASS
    own check flat: PASS
    own check flat-eco: PASS
    own check targets: PASS
    own check idle: PASS

Main figures (sign-off's, worst over corners and modes):

============ ============= ============= ============ =========== ===========
Level        setup         hold          clock-pin    worst slew  utilization
                                         slew at TT   at SS
============ ============= ============= ============ =========== ===========
walker       +21.3 ps (SS) +1.6 ps (SS)  38.9 ps      306.9 ps    52.23%
dispatch     +6.0 ps (SS)  +5.7 ps (FF)  20.9 ps      232.2 ps    54.36%
gimli_lpm    +43.1 ps (SS) +17.1 ps (FF) 24.1 ps      230.7 ps    81.37%
dispatch_eco +5.5 ps (SS)  +5.4 ps (FF)  21.5 ps      247.8 ps    54.40%
============ ============= ============= ============ =========== ===========

Static drop: top 1.23% (VDD) and 1.10% (VSS), walker 0.32% and 0.30%,
dispatch 0.17% and 0.17%. Power over the workload at TT: walker 33.7 mW,
dispatch 30.6 mW, top 170.8 mW. The owner-override ECO: 0.22% of
instances changed by sign-off's count, outline, pins, pin order, ports,
placement and clock tree as frozen, equivalence with the patched RTL proved
for all 337 outputs and 4,824 registers; its timing round took the fresh
global route of 8c6db1a after the incremental route left 66 markers, and
routed clean (``34077 nets routed again, 0 router violations``).

The dispatch's and the ECO's figures equal run 58's. The walker's do not
quite: from a placement database equal to run 58's byte for byte, the
clock stage's detailed placement mirrored 9,154 instances where run 58's
mirrored 9,155 (the only difference in that stage's log), and the walker's
routed figures moved by up to 1.1 ps (setup +21.3 ps, was +21.4; hold
+1.6 ps at SS, was +0.5 ps at TT). Why one instance changed at the same
thread count was not traced; a scratch timing session (2 threads) ran
beside that stage. The top, built on those views, differs from run 58's
too (setup +43.1 ps, was +40.0; hold +17.1 ps, was +21.9).

Own checks
----------

Flat timing, the frozen engine (``build/signoff/own/flat.log``)::

    flat timing: PASS func/slow PASS setup 5.8 (TNS 0.0) hold 19.3 ps; shift/slow PASS setup 146.3 hold 19.3 ps;
      func/fast PASS setup 233.9 (TNS 0.0) hold 2.9 ps; shift/fast PASS setup 325.3 hold 2.9 ps
    worst setup path 5.8 ps from u_dispatch/u_lane0/head[47]$_DFFE_PP_/QN to u_walker3/clock_enable/wake$_SDFF_PP0_/D
    worst hold path 2.9 ps from scan_in[0] to u_dispatch/u_reorder3/nexthops[21][2]$_DFFE_PP_/SI

Flat timing with the ECO'd dispatch (``flat-eco.log``)::

    flat timing: PASS func/slow PASS setup 0.7 (TNS 0.0) hold 19.3 ps; shift/slow PASS setup 146.3 hold 19.3 ps;
      func/fast PASS setup 234.3 (TNS 0.0) hold 6.0 ps; shift/fast PASS setup 325.3 hold 6.0 ps
    worst setup path 0.7 ps from u_dispatch/u_lane0/head[47]$_DFFE_PP_/QN to u_walker3/clock_enable/wake$_SDFF_PP0_/D

Targets (``targets.log``, 46 items, 0 failed; port skews at SS)::

    PASS utilization/walker 52.23% (target 52% +-0.5)
    PASS utilization/dispatch 54.36% (target 54% +-0.5)
    PASS port_skew walker 8.5 ps (clk), 16.2 ps (ring_clk); dispatch 19.4, 22.6 ps; gimli_lpm 9.6, 23.9 ps (at most 30)
    PASS ir_sum/walker/VDD 1.545% (at most 3): gimli_lpm 1.228% + walker 0.317%
    PASS ir_sum/dispatch/VDD 1.402% (at most 3): gimli_lpm 1.228% + dispatch 0.174%
    PASS slvt/engine 1.14% of 124032 cells (at most 28%)

(port skew lines joined; the log has one line per level, clock, mode and
corner.) Scan shift: every chain of each level traced and shifted (walker,
dispatch and top, 8 chains each). Four-state reset: ``XPROP PASS``. Clock
gating: ten bench runs with the gating assertions bound in, ``GATING
PASS``.

Idle power (``idle.log``)::

    INFO idle_power/walker 7.5%, dispatch 16.0%, gimli_lpm 21.3% (standard cells at TT)
    PASS idle_power/engine 10.5% (at most 15): idle 7.906 mW, workload 74.946 mW, standard cells of 4 x walker + dispatch + gimli_lpm

``make signoff`` then copied each level's sign-off report and verdict into
the hand-off folder (``make handoff-reports``) and ended without an error.

Flat setup margin into the walkers' wake register
-------------------------------------------------

Flat setup at SS fell from +42.4 ps (run 58) to +5.8 ps, on the path from
a dispatch lane's head register through ``lane_req_valid[0]`` and the
request station to ``u_walker3``'s wake register, while the top's
sign-off, which times that path through the partitions' views, has no
path under +43.1 ps. The same path was read in a scratch session at the
top (the flow's views and constraints) and in a scratch flat session (the
flat script's set-up with one more report), both on this run's databases.
The arrival at ``u_walker3/req_wake``:

======================================= ============= ================
                                        through views flat
======================================= ============= ================
dispatch output pin / its driver's out  1000.1 ps     987.9 ps (BUFx24)
``u_request_station/_1450_/A3``         1037.0 ps     1063.0 ps
slew at that pin                        114.8 ps      226.8 ps
``_1450_/Y`` (AO33x2)                   1119.0 ps     1163.0 ps
``u_walker3/req_wake``                  1423.8 ps     1468.6 ps
======================================= ============= ================

The top's cells after ``_1450_`` have the same delays in both. The
difference, 44.8 ps at the walker's pin and about 15 ps inside the walker,
has two sources:

* The views carry no on-chip variation (the budget document, hold and
  setup at a partition's inputs): the dispatch's launch path (about 590 ps
  of clock and logic) and the walker's capture clock (243 ps from its pin
  to the wake register) lose their 5% derates in the views. That is about
  26 ps at the pin ``A3`` and the 15 ps inside the walker.
* ``lane_req_valid[0]`` is driven by a BUFx24 inside the dispatch and fans
  out at the top to 57 loads (46.7 fF). In the view the top's wire sees
  the model's output slew at the pin (29.3 ps); flat, it is driven
  through the partition's own wire from the buffer, and the slew at the
  far load is twice as large, which costs the AO33x2 about 18 ps.

The top's flow already gives the paths into the walkers 34 ps more setup
uncertainty than sign-off (the budget document); on this path the gap is
about 60 ps. Flat timing, which sees both sources, passes; nothing was
changed. A top built on run 58's walker had that path above +42 ps: the
margin left depends on the top's placement of the request station.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` on run 59's databases, each
with its own output folder (``build/signoff-release/LEVEL``), in the clone
at b704642 after ``make signoff`` had ended::

    SIGNOFF PASS walker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dispatch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gimli_lpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS dispatch_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

No tag was made: release 1.0 stays at run 52.

What is not done
----------------

* The flat setup margins of +5.8 ps (frozen engine) and +0.7 ps (with the
  ECO'd dispatch) are thin; the fix, a setup margin at the top's flow for
  paths from a partition's outputs into another partition that covers
  both sources above, has not been made or tried.
* Why the walker's clock-stage placement mirrored one instance fewer than
  in run 58 from the same input was not traced.
* The scratch scripts of the path comparison above are not part of the
  flow and are not committed.

The top's ``ring_clk`` port skew, traced
----------------------------------------

Run 58 left this untraced (22.4 ps at SS, 9.5 in run 57; run 59: 23.9 ps).
A scratch timing session on run 58's top (slow corner, the flow's
constraints) listed the clock arrival, leaf driver and place of each of
the ring control's 163 registers. Its 18 port registers form two groups
180 um apart: the ring input registers and ``ring_out_valid`` beside the
ring pins on the south edge (x about 65 um), and the eight ring output
data registers at x about 248 um, next to the ring's last station. Each
group hangs on its own leaf buffers, behind further buffers that the tree
builder adds for far sinks, and the groups' arrivals differ by 10 to 20 ps.
The tree also gave the isolated ``in_data[7]`` (8 um from its group) a
leaf buffer of its own behind one more buffer, 36 ps later than its group
in that session: it is the register that run 58's sign-off names
(``u_ring_control/in_data[7]$_DFF_P_/CLK at 0.4066, mean 0.3842``). In run
59 sign-off names ``ring_out_data[2]`` (0.3942 against a mean of 0.3703).
The skew stays under the 30 ps target, and nothing was changed.
