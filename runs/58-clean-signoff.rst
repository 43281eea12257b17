Run 58: clean sign-off at commit fc8ab0c, the pending list at 87283a4
=====================================================================

What was run
------------

``make signoff`` from a clean clone of commit fc8ab0c with an empty build
folder, on 15 cores, from 23:58 (22 December). Every level was built from
its RTL once; no stage was run again by hand. Commit fc8ab0c changes only
the dispatch's eco stage (below) over run 57's 2749e03.

The dispatch's sign-off in that run read no slew miss, and failed for that
reason alone: sign-off asks for a pending row under which nothing fails to
be removed::

    FAIL  electrical   13 of 14 items passed, 274 s
            fail pending/slew/*: nothing fails under the pending row dispatch:electrical:slew/*: remove the row

Commit 87283a4 empties ``signoff/pending`` and changes nothing else. The
clone was moved to it while ``make signoff`` was running the top's
sign-off, and the dispatch's sign-off was run again on the same databases
with the command line of the make rule (``signoff run signoff/dispatch.toml
-j 4 --out build/signoff/dispatch --record``, verdict to
``build/signoff/dispatch.verdict``). No stage has ``signoff/pending`` among
its inputs, so nothing was built again. The first dispatch report is kept
as ``build/signoff-dispatch-fc8ab0c`` in the run's folder.

The cause and the fix
---------------------

Run 57's dispatch failed on slew at 325.9 ps (SS) against 320 ps on the far
loads of ``u_reorder3/net4911``, a BUFx10 (``place4911``) with 77 loads.
The dispatch's eco stage repairs the nets that miss 304 ps on the route
stage's extraction and then routes the whole level again within its guides
(``eco_reroute_all``). A comparison of the two extractions of run 57 (the
route stage's database and the eco stage's, each read at SS with the flow
SDC; a scratch script, not part of the flow) showed one net that moved:

================================ ============== ==============
``u_reorder3/net4911``           route stage    after the eco
================================ ============== ==============
worst load slew at SS            227.2 ps       325.9 ps
driver output slew               118.0 ps       109.2 ps
extracted capacitance            25.75 fF       25.41 fF
extracted resistance (sum)       10.1 kohm      9.9 kohm
================================ ============== ==============

The 33 other nets with a load over 200 ps moved by 7% at most. The new
route gave the net a more resistive path to its far loads with the same
total wire. The eco stage's repair now takes, on a level that routes again
whole, every net from 224 ps (the library's 320 ps divided by that rise of
1.43; ``eco_slew_pick`` in ``flow/dispatch/eco_settings.tcl``), and sets the
limit back to 304 ps before its hold repair; the walker's stage is
unchanged. On run 57's route database, which run 58's equals byte for byte,
it took 11 nets and added 20 buffers (``net4911`` kept 20 of its loads).

The dispatch's eco stage in run 58::

    dispatch eco: before: SS setup -7.3 ps, FF hold 5.4 ps (SS hold 10.7, FF setup 148.1); 0 slew or capacitance misses, worst none (extracted)
    dispatch eco: after: SS setup 5.1 ps, FF hold 5.4 ps (SS hold 10.4, FF setup 148.7); 0 slew or capacitance misses, worst none (extracted)
    dispatch eco: 20 instances added, 1 resized, 0 moved; 32 nets changed, 0 of the added on hold endpoints by hand
    dispatch eco: 33949 nets routed again, 0 router violations

Sign-off's electrical check of the dispatch now reads its worst slew at
232.2 ps at SS (``u_reorder2/_07609_/B``; run 57: 325.9 ps).

Verdicts
--------

Sign-off's verdict lines. In ``make signoff`` at fc8ab0c::

    SIGNOFF PASS walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dispatch (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL gimli_lpm (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's only miss was its levels check (``fail dispatch:
build/signoff/dispatch/report.json says FAIL``). It ran at the end of the
top's run, about 16 minutes after the dispatch's second report (PASS) had
been written; when sign-off reads that report was not looked into. The
top's sign-off was therefore run again at 87283a4, with the make rule's
command line (``signoff run signoff/gimli_lpm.toml -j 12 --out
build/signoff/gimli_lpm --record``). Run again at 87283a4, on the same
databases::

    SIGNOFF PASS dispatch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gimli_lpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``make signoff``'s own verdict list read the dispatch's verdict file after
the second run had written it, so it lists the dispatch as PASS and the
top as FAIL.

Main figures (sign-off's, worst over corners and modes):

========== ============= ============= ============ =========== ===========
Level      setup         hold          clock-pin    worst slew  utilization
                                       slew at TT   at SS
========== ============= ============= ============ =========== ===========
walker     +21.4 ps (SS) +0.5 ps (TT)  38.9 ps      306.8 ps    52.23%
dispatch   +6.0 ps (SS)  +5.7 ps (FF)  20.9 ps      232.2 ps    54.36%
gimli_lpm  +40.0 ps (SS) +21.9 ps (FF) 27.0 ps      270.2 ps    81.37%
========== ============= ============= ============ =========== ===========

The walker's figures equal run 57's to the last digit: its stages ran with
the same inputs (its eco stage with the default pick of 304 ps).

Own checks
----------

``make signoff``'s own checks at fc8ab0c::

    own check scan-walker: PASS
    own check scan-dispatch: PASS
    own check scan-gimli_lpm: PASS
    own check xprop: PASS
    own check gating: PASS
    own check flat: PASS
    own check flat-eco: FAIL (build/signoff/own/flat-eco.log)
    own check targets: FAIL (build/signoff/own/targets.log)
    own check idle: PASS

flat-eco had no ECO'd dispatch to read (below). targets failed only on
``FAIL report build/signoff/gimli_lpm/report.json can't be read``: the
top's sign-off was being run again into that folder. ``make own-targets``
after that run::

    PASS utilization/walker 52.23% (target 52% +-0.5)
    PASS utilization/dispatch 54.36% (target 54% +-0.5)
    PASS port_skew/walker/func/SS/clk 8.5 ps, ring_clk 16.2 ps (at most 30)
    PASS port_skew/dispatch/func/SS/clk 19.4 ps, ring_clk 22.6 ps (at most 30)
    PASS port_skew/gimli_lpm/func/SS/clk 8.8 ps, ring_clk 22.4 ps (at most 30)
    PASS ir_sum/walker/VDD 1.545% (at most 3): gimli_lpm 1.228% (share 2.5) + walker 0.316% (share 0.5)
    PASS ir_sum/dispatch/VDD 1.402% (at most 3): gimli_lpm 1.228% (share 2.5) + dispatch 0.174% (share 0.5)
    PASS slvt/engine 1.15% of 124004 cells (at most 28%)
    targets: 0 failed

(port skew lines joined per level; the log has one line per clock.) The
top's ``ring_clk`` port skew is 22.4 ps where run 57's was 9.5 ps; the top
was built on run 58's dispatch views, and the change was not traced.

Flat timing, the frozen engine::

    flat timing: PASS func/slow PASS setup 42.4 (TNS 0.0) hold 18.4 ps; shift/slow PASS setup 171.3 hold 18.4 ps;
      func/fast PASS setup 232.8 (TNS 0.0) hold 6.3 ps; shift/fast PASS setup 330.3 hold 6.3 ps
    worst setup path 42.4 ps from pipe0_rsp_ready to u_dispatch/u_reorder0/result_nexthop[0]$_DFFE_PP_/D
    worst hold path 6.3 ps from u_walker0/walk[3].stage/decode_result_base[6]$_DFF_P_/QN to u_walker0/walk[3].stage/out_best[6]$_DFF_P_/D

Idle power::

    INFO idle_power/walker 7.5%, dispatch 16.0%, gimli_lpm 21.5% (standard cells at TT)
    PASS idle_power/engine 10.6% (at most 15): idle 7.907 mW, workload 74.894 mW, standard cells of 4 x walker + dispatch + gimli_lpm

The owner-override ECO
----------------------

The ECO's edit and its route of the whole partition ran in ``make
signoff`` at fc8ab0c on run 58's frozen dispatch as before (41 spare and
start cells rewired, 0 added, 34,025 nets routed, 0 router violations).
Its timing round then added 72 hold buffers (69 data ports under their
port-hold target) and stopped the stage::

    eco timing: the incremental route left 66 violations; every signal wire goes
    Error: eco_override_timing.tcl, 266 eco timing: 66 router violations

The detailed route of every wire within the incremental global route's
guides left the same 66 markers as the incremental route (31 shorts, 18
end-of-line keep-outs, 12 spacing, 3 cut spacing, 2 end-of-line spacing):
shorts between ``pipe*_req_dest`` nets on M5 along the west edge, where
new buffers on those ports were legalized up to 8 um from their pins
beside the frozen dispatch's own port buffers, and shorts and spacing on
M2 and M3 around the new buffers 9 to 11 um in. ``make signoff``
therefore did not sign the ECO off (``sign-off dispatch_eco: not run``),
and its flat timing with the ECO'd dispatch had no netlist to read.

Commit 8c6db1a gives the timing round a fresh global route of the whole
partition (pin access, then the timing-driven, resistance-aware global
route of the ECO's own route) before that full detailed route. The round
was run again by hand in a scratch folder, on run 58's ``eco_route.odb``
(the same script as 8c6db1a but for its comment; 8 threads; 60 minutes
beside other runs)::

    dispatch eco_timing: 34077 nets routed again, 0 router violations, route 51.6 min (3 attempts)
    dispatch eco_timing: after: SS setup 2.0 ps, FF hold 5.4 ps (SS hold 13.9, FF setup 147.0) (extracted)
    dispatch eco_timing: threshold round, 1 cells moved to another threshold flavour in place, none placed or routed again
    dispatch eco_timing: threshold round, after: SS setup 5.8 ps, FF hold 5.4 ps (SS hold 14.6, FF setup 146.1) (extracted, the same wires)

After the fresh route, 23 data ports read less hold than the frozen
dispatch less 0.5 ps (the worst ``pipe2_req_dest[17]``, 9.6 ps against
11.5 ps); the round reports them and does not act on them. Its
``eco.odb`` was copied into the clone at 8c6db1a, and the ECO's final
stage, hand-off views, sign-off (the make rule's command line) and flat
timing (``make own-flat-eco``) followed with make::

    SIGNOFF PASS dispatch_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup +5.5 ps at SS, hold +5.4 ps at FF, 0.22% of instances changed by
sign-off's count (against 3%), outline, pins, pin order, ports, placement
and clock tree as frozen, equivalence with the patched RTL proved for all
337 outputs and 4,824 registers.

Flat timing with the ECO'd dispatch (``make own-flat-eco``)::

    flat timing: PASS func/slow PASS setup 34.0 (TNS 0.0) hold 18.4 ps; shift/slow PASS setup 171.3 hold 18.4 ps;
      func/fast PASS setup 233.2 (TNS 0.0) hold 6.0 ps; shift/fast PASS setup 330.3 hold 6.0 ps
    worst setup path 34.0 ps from u_response_station/nexthop[16]$_DFFE_PP_/QN to u_dispatch/u_reorder0/result_nexthop[0]$_DFFE_PP_/D
    worst hold path 6.0 ps from u_dispatch/u_reorder2/nexthops[21][13]$_DFFE_PP_/QN to u_dispatch/u_reorder3/nexthops[15][14]$_DFFE_PP_/SI

``make handoff-reports`` then copied each level's sign-off report and
verdict into the hand-off folder.

Release runs
------------

``signoff run signoff/LEVEL.toml --release`` on run 58's databases, each
with its own output folder (``build/signoff-release/LEVEL``); the clone was
at 87283a4 for the first three and at 8c6db1a for the ECO's::

    SIGNOFF PASS walker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dispatch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gimli_lpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS dispatch_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The release runs also judge ``record``: each level's figures lie within the
bounds of the rows that run 58's sign-off wrote to ``runs/signoff.csv``.
No tag was made: release 1.0 stays at run 52.

What is not done
----------------

* No unattended ``make signoff`` has run at 8c6db1a or later; run 58's
  verdicts for the dispatch, the top and the ECO came from runs made again
  by hand, as above.
* The top's ``ring_clk`` port skew rose from 9.5 ps (run 57) to 22.4 ps at
  SS, under the 30 ps target; not traced.
* The scripts of the scratch comparison of run 57's two extractions (slews
  at SS per pin, and the net's driver and wire) are not part of the flow
  and are not committed.
