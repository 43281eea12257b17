Run 55: clean sign-off at commit ba1fece
========================================

What was run
------------

``make signoff`` from a clean clone of commit ba1fece (which holds commit
7c40021's tree-stage changes) with an empty build folder, on 15 cores, from
14:13 to 15:41 (88 minutes), with no step run again by hand. Every level was
built from its RTL, each level's sign-off ran once, then the ECO, the
hand-off views and the project's own checks. The clone's ``runs/signoff.csv``
(written by ``signoff run --record``) is the committed one.

Verdicts
--------

Sign-off's verdict lines, each from ``make signoff``'s own run::

    SIGNOFF PASS walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dispatch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gimli_lpm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS dispatch_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The project's own checks (``build/signoff/own/verdicts.txt``)::

    own check scan-walker: PASS
    own check scan-dispatch: PASS
    own check scan-gimli_lpm: PASS
    own check xprop: PASS
    own check gating: PASS
    own check flat: PASS
    own check flat-eco: FAIL (build/signoff/own/flat-eco.log)
    own check targets: FAIL (build/signoff/own/targets.log)
    own check idle: PASS

Flat timing, the frozen engine (own check, ``flat.log``)::

    flat timing: PASS func/slow PASS setup 30.7 (TNS 0.0) hold 25.7 ps, 81 s; shift/slow PASS setup 144.2 (TNS 0.0) hold 25.7 ps, 81 s; func/fast PASS setup 230.4 (TNS 0.0) hold 1.5 ps, 90 s; shift/fast PASS setup 312.6 (TNS 0.0) hold 1.5 ps, 85 s
    worst setup path 30.7 ps from u_dispatch/u_lane0/head[47]$_DFFE_PP_/QN to u_walker3/clock_enable/wake$_SDFF_PP0_/D
    worst hold path 1.5 ps from pipe3_req_valid to u_dispatch/u_lane3/in_valid$_SDFF_PP0_/D

Flat timing with the ECO'd dispatch (``flat-eco.log``)::

    flat timing: FAIL func/slow PASS setup 31.0 (TNS 0.0) hold 22.2 ps, 80 s; shift/slow PASS setup 144.2 (TNS 0.0) hold 22.2 ps, 79 s; func/fast FAIL setup 240.2 (TNS 0.0) hold -4.3 ps, 77 s; shift/fast FAIL setup 312.6 (TNS 0.0) hold -4.3 ps, 76 s
    worst hold path -4.3 ps from pipe3_req_valid to u_dispatch/u_lane3/in_valid$_SDFF_PP0_/D (TNS -7.9 ps)

Targets (``targets.log``), the lines that fail and the port skews::

    PASS port_skew/walker/func/SS/clk 8.5 ps (at most 30) from the mean arrival at port registers
    PASS port_skew/walker/func/SS/ring_clk 16.2 ps (at most 30) from the mean arrival at port registers
    PASS port_skew/dispatch/func/SS/clk 19.7 ps (at most 30) from the mean arrival at port registers
    PASS port_skew/dispatch/func/SS/ring_clk 22.7 ps (at most 30) from the mean arrival at port registers
    PASS port_skew/gimli_lpm/func/SS/clk 7.4 ps (at most 30) from the mean arrival at port registers
    FAIL port_skew/gimli_lpm/func/SS/ring_clk 55.4 ps (at most 30) from the mean arrival at port registers
    FAIL port_skew/gimli_lpm/func/TT/ring_clk 49.5 ps (at most 30) from the mean arrival at port registers
    FAIL port_skew/gimli_lpm/func/FF/ring_clk 45.0 ps (at most 30) from the mean arrival at port registers
    INFO clock/gimli_lpm/func/SS/ring_clk insertion 398.5 ps mean, 373.4 to 453.9 ps, skew 80.5 ps over 167 registers (the specification sets no limit)
    targets: 6 failed

(the six failures are the top's ``ring_clk`` at SS, TT and FF in both
modes). Utilization (walker 52.23%, dispatch 54.30%), SLVT (engine 1.16% of
123,796 cells) and the sums of drops (at most 1.545%) pass.

Idle power (``idle.log``)::

    PASS idle_power/engine 10.6% (at most 15): idle 7.926 mW, workload 74.853 mW, standard cells of 4 x walker + dispatch + gimli_lpm

Sign-off's figures (``runs/signoff.csv``): walker setup +21.3 ps, hold
+1.7 ps; dispatch +3.3 ps and +4.2 ps; top +35.8 ps and +20.8 ps; the ECO'd
dispatch +7.1 ps and +4.4 ps (0.015% of instances changed); power over the
workload walker 33.7 mW, dispatch 30.6 mW, top 170.7 mW.

What changed against run 54
---------------------------

* Flat setup into ``u_walker3``'s wake went from -21.6 ps to +30.7 ps: the
  top's tree stage put a BUFx4 beside each of 1,047 partition data inputs
  whose edge was over 50 ps at SS (``1047 partition inputs over 50.0 ps
  given a buffer beside their pin`` in the top's tree log).
* Flat hold on the pipe inputs went from -1.8 ps to +1.5 ps. No change was
  aimed at it in this run; the top's hold repair met a different
  placement and tree. The margin is thin, and with the ECO'd dispatch the
  same endpoint reads -4.3 ps.
* The walker's ``ring_clk`` port skew went from 35.7 ps to 16.2 ps (every
  ``ring_clk`` register a candidate for the early-register buffer), the
  figure that the trial after run 54 read.

What stays open
---------------

* The top's ``ring_clk`` port skew, 55.4 ps at SS over 167 top registers
  (373.4 to 453.9 ps). The tree log shows the far chains raised as before
  (``wire2190`` to ``wire2192``, one or two registers each, brought within
  9 to 12 ps of the mean), and one repair buffer (``wire2189``) on the
  root net that drives 167 registers. Sign-off's SS table puts
  ``u_ring_control/ring_out_data[0,1,3,6]`` at 453.9 ps, 38 ps after the
  next register (415.6 ps) and 55 ps after the mean, and
  ``u_ring_control/incoming[22]`` earliest at 373.4 ps. Whether those
  registers are on a raised chain that the routed wire undoes, or on one
  that the search misses, has not been traced.
* Flat hold with the ECO'd dispatch, -4.3 ps from ``pipe3_req_valid`` into
  ``u_dispatch/u_lane3/in_valid``. The ECO's hold round works on the
  dispatch alone with its port budgets, where it reads +4.4 ps; the top's
  hold buffers on that input were chosen against the frozen dispatch's
  view, in which the same path has 1.5 ps flat. Not traced further.

``signoff run --release`` was not run in run 55.
