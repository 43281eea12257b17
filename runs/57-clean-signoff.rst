Run 57: clean sign-off at commit 2749e03
========================================

What was run
------------

``make signoff`` from a clean clone of commit 2749e03 with an empty build
folder, on 15 cores, from 20:14, with no step run again by hand. Every level
was built from its RTL and each level's sign-off ran once, the ECO's too.
The sign-off verdicts were in by 23:02. The run was stopped at landing
during its last own check (idle power). Flat timing (both dispatches) and
the targets check were also run by hand on the run's databases before the
own run reached them, with the same scripts and inputs and the same
figures. The clone's ``runs/signoff.csv`` (written by ``signoff run
--record``) is the committed one.

Verdicts
--------

Sign-off's verdict lines, each from ``make signoff``'s own run::

    SIGNOFF PASS walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dispatch (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL gimli_lpm (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dispatch_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The dispatch's miss, and the top's, which follows from it::

    FAIL  electrical   7 of 13 items passed, 461 s
            fail slew/func/SS: 20 pins over; worst u_reorder3/_06790_/B 0.3259 ns (at most 0.32), u_reorder3/_06791_/A2 0.3258 ns (at most 0.32)
            fail slew/func/TT: 4 pins over; worst u_reorder3/_06790_/B 0.3214 ns (at most 0.32)
            fail slew/func/FF: 25 pins over; worst u_reorder3/_06790_/B 0.332 ns (at most 0.32)
    FAIL  levels       1 of 2 items passed, 0 s
            fail dispatch: build/signoff/dispatch/report.json says FAIL

Both pins lie on ``u_reorder3/net4911``, which a BUFx10
(``u_reorder3/place4911``) drives to 77 loads. The dispatch's eco stage read
no slew miss on the route stage's extraction, then routed every net again
(``eco_reroute_all``, kept since an incremental route beside the SRAMs left
router markers in run 49), and its own extraction after that route read 30
misses (``eco: after (extracted): ... 30 slew or capacitance misses, worst
u_reorder3/_06790_/B 331.98 against 304.00``), on which the stage does not
act. Run 55's dispatch had none on the same stage; run 57's hold repair on
the pipe valid ports changed the placement that the full reroute starts
from. The ECO'd dispatch, routed again whole by its own stage, passes its
electrical check.

Own checks, run by hand on run 57's databases
---------------------------------------------

Flat timing, the frozen engine (``flat_timing.sh``, two sessions at a time)::

    flat timing: PASS func/slow PASS setup 21.3 (TNS 0.0) hold 23.5 ps; shift/slow PASS setup 132.0 hold 23.5 ps;
      func/fast PASS setup 232.8 (TNS 0.0) hold 6.3 ps; shift/fast PASS setup 313.0 hold 6.3 ps
    worst setup path 21.3 ps from u_dispatch/u_lane0/head[47]$_DFFE_PP_/QN to u_walker3/clock_enable/wake$_SDFF_PP0_/D
    worst hold path 6.3 ps from u_walker0/walk[3].stage/decode_result_base[6]$_DFF_P_/QN to u_walker0/walk[3].stage/out_best[6]$_DFF_P_/D

Flat timing with the ECO'd dispatch::

    flat timing: PASS func/slow PASS setup 31.7 (TNS 0.0) hold 23.0 ps; shift/slow PASS setup 132.0 hold 23.0 ps;
      func/fast PASS setup 228.4 (TNS 0.0) hold 5.5 ps; shift/fast PASS setup 313.0 hold 5.5 ps
    worst hold path 5.5 ps from u_dispatch/u_reorder2/nexthops[16][14]$_DFFE_PP_/QN to u_dispatch/u_lane3/out_slot[0]$_SDFFE_PP0P_/SI

Targets (``targets.py`` on the three sign-off folders): ``targets: 0
failed``. The port skews at SS::

    PASS port_skew/gimli_lpm/func/SS/clk 11.1 ps (at most 30) from the mean arrival at port registers
    PASS port_skew/gimli_lpm/func/SS/ring_clk 9.5 ps (at most 30) from the mean arrival at port registers
    PASS port_skew/dispatch/func/SS/clk 19.6 ps (at most 30)
    PASS port_skew/dispatch/func/SS/ring_clk 22.8 ps (at most 30)
    PASS ir_sum/walker/VDD 1.545% (at most 3): gimli_lpm 1.228% (share 2.5) + walker 0.316% (share 0.5)
    PASS slvt/engine 1.15% of 123926 cells (at most 28%)

The walker's port skews at SS are 8.5 ps (``clk``) and 16.2 ps
(``ring_clk``). Its sign-off hold figure is +0.5 ps where run 55's was
+1.7 ps, though none of its inputs changed; that difference was not traced.
``make signoff``'s own run had given these before it was stopped::

    own check scan-walker: PASS
    own check scan-dispatch: PASS
    own check scan-gimli_lpm: PASS
    own check xprop: PASS
    own check gating: PASS
    own check flat: PASS
    own check flat-eco: PASS
    own check targets: PASS

The flat and targets figures of ``make signoff``'s own run are those above.
Idle power, the last own check, was running when the run was stopped at
landing, so it has no result from run 57.

What changed, and what it gained
--------------------------------

* The top's ``ring_clk`` port skew went from 55.4 ps (run 55) to 9.5 ps at
  SS: the far-chain search now takes the tree stage's own far-sink buffers
  (run 56's trace).
* Flat hold on the pipe valid ports: the worst flat hold path is now inside a
  walker (+6.3 ps); the pipe ports no longer lead the list (run 55: +1.5 ps
  on ``pipe3_req_valid``). The dispatch's flow repairs hold on
  ``pipe*_req_valid`` 25 ps ahead of its budget, and the top's flow keeps the
  clock's 8 ps of hold uncertainty at the partitions' ``clk`` pins.
* Flat timing with the ECO'd dispatch passes (-4.3 ps hold in run 55, +5.5 ps
  now): the ECO's timing round kept 70 data ports at their frozen hold
  slack or 28 ps with 72 hold buffers (0.36% of instances changed in all by
  sign-off's count, against 3%).
* Flat setup into ``u_walker3``'s wake is +21.3 ps (run 55: +30.7 ps).

What stays open
---------------

* The dispatch's slew on ``u_reorder3/net4911`` after the eco stage's full
  reroute (325.9 ps against 320 at SS), and with it the top's levels check.
  The eco stage reads the miss on its own extraction and leaves it; the fix
  belongs there, as a repair of what its route left, with only those nets
  routed again.
* ``make signoff``'s own checks of run 57 were not completed.
