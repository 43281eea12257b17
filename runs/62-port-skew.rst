Runs 62 to 64: port skew at the dispatch, and release 1.1
=========================================================

Run 61 (ec612bf) left three items open: the dispatch's setup at SS
(-2.0 ps on the response slot bypass), the top's levels check for it, and
the project's port skew of 30 ps at the dispatch's clk (40.0 ps at SS) and
the top's ``ring_clk`` (31.6 and 32.1 ps at TT and FF). This record covers
the cause and fix of the dispatch's port skew, the first clean build with
the eco stage's threshold round (0e3b90f), and its sign-off. All three
runs were made on a new machine of the same kind (15 cores, 47 GB), with
an empty build folder.

Run 62: the dispatch's early register
-------------------------------------

``make signoff`` from a clean clone of b674828, started at 22:27 on
23 December and stopped by hand at 22:57, once both partitions' tree
stages were written, since the fix below changes the dispatch's tree stage.
A scratch timing session on its dispatch ``cts.odb`` (slow corner, the
flow's constraints, placement estimates with the tree stage's clock wire
setting) listed clk's 2,926 port registers by clock arrival against their
mean (292.3 ps)::

    -44.8 u_reorder1/next_nexthop[11]$_DFF_P_/CLK     clknet_3_4_0_clk_regs
    -18.2 u_reorder2/nexthops[19][7]$_DFFE_PP_/CLK     clknet_leaf_20_u_reorder2\/answer_clk
    ...
    +14.1 u_reorder0/done[29]$_SDFFE_PP0P_/CLK         clknet_leaf_51_clk_regs

``u_reorder1/next_nexthop[11]`` is the register that run 61's sign-off
named (222.9 ps against a mean of 263.0 ps). It hangs on
``clknet_3_4_0_clk_regs``, a net of the tree that drives 11 leaf buffers,
so it is clocked one buffer level ahead of every other register. The
walker had the same fault in run 53 and its tree stage mends it
(``buffer_branch_sinks``, then ``delay_early_port_registers``); the
dispatch's tree stage had neither.

The fix (f5a51f1)
-----------------

* ``flow/port_skew.tcl`` holds the walker's port register search and its
  two tree stage steps, unchanged; the walker's ``clock.tcl`` sources it,
  and its tree stage database is byte-identical to before (``cts.odb``
  bf204834 in runs 62 and 63, as in runs 60 and 61).
* The dispatch's tree stage calls both steps for clk (``ring_clk`` is left
  as the tree leaves it: on run 62's tree the step took ``ring_clk``'s mean
  6 ps later and left five registers of one leaf 26 ps ahead of it). On
  run 62's tree the branch register went behind a leaf buffer and clk's
  port registers came within -18.1 and +14.1 ps of their mean.
* The eco stage, for a level whose eco settings set
  ``eco_port_skew_goal`` (the dispatch: 15 ps), reads the port registers'
  arrivals on the extracted parasitics of the routed database and puts a
  BUFx2 in front of each leaf net's registers that are still more than
  that far ahead; a buffer that would take a register more than 15 ps
  past the mean comes out again. The stage's summary gives the spread
  before, after the edit and after its route.

Run 63: a clean build of f5a51f1
--------------------------------

``make signoff`` from a clean clone of f5a51f1, started at 22:57. Every
stage of both partitions and the top was built. The dispatch's eco stage::

    before: SS setup -5.4 ps, FF hold 5.9 ps (...); 13 slew or capacitance misses (extracted)
    after: SS setup 5.0 ps, FF hold 5.5 ps (...); 0 slew or capacitance misses (extracted)
    threshold round, before: SS setup 4.6 ps, FF hold 5.5 ps (extracted)
    threshold round, after: SS setup 15.7 ps, FF hold 5.5 ps (extracted, the same wires)
    threshold round, 12 cells moved to another threshold flavour in place
    port skew before: clk 2926 port registers -23.0 to +14.3 ps from their mean 282.5 ps at SS (extracted)
    port skew after 0 clock buffers: clk ... -22.9 to +14.3 ps (new nets estimated)
    port skew after the route: clk ... -23.1 to +14.5 ps from their mean 281.9 ps at SS (extracted)
    33758 nets routed again, 0 router violations

The eco stage's port skew step found eight leaf nets of 8 to 12 registers
15.4 to 22.4 ps ahead on average; on each, the BUFx2 took the net's latest
register more than 15 ps past the mean, so each came out again, and the
earliest register stayed 23.1 ps ahead, inside 30 ps. A smaller step (a
weaker buffer or a delay cell) was not tried. The route stage's setup (-5.4 ps once extracted)
is again the response path into ``u_reorder0/result_nexthop[11]``; the
threshold round took it to +15.7 ps.

The dispatch's sign-off in run 63 passed every item but one::

    FAIL  slack        42 of 43 items passed
            fail pending/setup/func/SS: nothing fails under the pending row dispatch:slack:setup/func/SS: remove the row

The pending list still held the rows for run 61's setup miss and the
top's levels check, and sign-off fails a row under which nothing fails.
Run 63 was stopped at 00:46, and 526ef81 takes the two rows out.

Run 64: make signoff at 526ef81 on run 63's build
-------------------------------------------------

526ef81 differs from f5a51f1 only in ``signoff/pending``, which no stage
reads. In run 63's clone, ``git pull`` to 526ef81 and ``make signoff``,
started at 00:47: every stage of every level reported "up to date" from its
content key, so nothing was built again but the owner-override ECO (whose
rules go by file dates, and whose build run 63's stop had cut short), and
every sign-off run and own check ran at 526ef81.

The verdicts (``build/signoff/LEVEL.log`` and ``build/signoff/own/verdicts.txt``)::

    SIGNOFF PASS walker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dispatch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL gimli_lpm (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record
            error run: the bench did not start: prlimit: failed to execute .../gimli_lpm/mutants/bench0/test=rewrite.sh: Text file busy
    SIGNOFF PASS dispatch_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    own checks scan-walker, scan-dispatch, scan-gimli_lpm, xprop, gating, flat, flat-eco, targets, idle: PASS

The top's mutants check stopped at its first bench (237 s into the run, at
12 jobs): the command could not execute the script that it had just
written. That is the command's own bench start, not the design; the top's
release run below passed the same check. The CI run of 526ef81 (below),
beside run 64, passed the top's mutants at 6 jobs.

============ ============= ============= =====================================
Level        setup (SS)    hold (FF)     note
============ ============= ============= =====================================
walker       +27.7 ps      +6.6 ps       as in run 61
dispatch     +16.4 ps      +5.5 ps       -2.0 and +3.5 ps in run 61
gimli_lpm    +42.6 ps      +18.9 ps      +50.9 and +9.3 ps in run 61
dispatch_eco +6.6 ps       +4.1 ps       0.49% of instances changed
============ ============= ============= =====================================

The dispatch's worst setup path is now ``wlk_rsp_nexthop[27]`` into
``u_reorder0/result_nexthop[11]`` (+16.4 ps); the slot paths of run 61 are
behind it. Port skew in sign-off's tables (the project holds 30 ps; the
command's own limit is 47.15 ps for clk and 200 ps for ``ring_clk``)::

    dispatch  clk       18.1 ps at SS (u_lane1/has_credit[2], 242.6 ps against a mean of 260.8), 15.8 at TT, 14.0 at FF
    dispatch  ring_clk  21.5 ps at SS, 16.6 at TT, 13.7 at FF
    gimli_lpm clk       10.2 ps at SS, 5.9 at TT, 4.1 at FF
    gimli_lpm ring_clk   8.0 ps at SS, 12.4 at TT, 15.0 at FF (18 port registers)
    walker    clk        6.7 ps, ring_clk 15.4 ps at SS

The top's ``ring_clk`` figure fell from 32.1 ps at FF (run 61) with no change
to the top's flow. A scratch session on run 63's top, one corner at a time,
read its 20 port registers on that clock (by the flow's search; sign-off counts 18) within -8.7 and +7.1 ps of their
mean at every corner; run 61's top database is gone, so what set its
figure was not traced.

Flat timing: the frozen engine +30.1 ps setup at SS and +6.4 ps hold at FF
(shift mode +149.8 and +6.4 ps); with the ECO'd dispatch +9.2 and +4.5 ps.
Targets: 0 failed (utilization 52.24% and 54.17%, SLVT 1.13% of 123,960
cells, drop sums at most 1.54%). Idle power: engine 10.5% (walker 7.5%,
dispatch 15.8%, top 20.4%).

Release runs at c119757
-----------------------

c119757 empties the pending list (the targets check's port skew row) and
commits ``runs/signoff.csv`` as run 64's sign-off runs recorded it. In run
63's clone at c119757, ``signoff run signoff/LEVEL.toml --release -j N
--out build/signoff-release/LEVEL`` for each level, side by side (3, 3, 3
and 5 jobs), on run 63's databases::

    SIGNOFF PASS walker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dispatch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dispatch_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS gimli_lpm: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's release run caught 29 of 30 mutants and 18 of 20 in control.
Release 1.1 holds no pending row. A clean ``make signoff`` of c119757
itself was not run; its stages read the same files as f5a51f1's.

Each passed ``record`` too: its figures lie within the rows of
``runs/signoff.csv``. Release 1.1 is marked at c119757 in the README.

CI
--

``.ci/run`` on a clean clone of 526ef81 with an empty HOME, beside run 64
and at the lowest priority: passed in 37 minutes 53 seconds. Later commits
change only the pending list, records, pictures and documents.

Repeatability
-------------

=========  =========  =============================  ==============================
Level      Stage      this machine                   earlier
=========  =========  =============================  ==============================
walker     place      2abaf39c (runs 62, 63)         2abaf39c (runs 59 to 61)
walker     cts        bf204834 (runs 62, 63)         bf204834 (runs 60, 61, trial a)
walker     route      0245239c (run 63)              0245239c (trial a, run 60)
dispatch   place      68f7be9a (runs 62, 63)         377bfd98 (runs 60, 61)
dispatch   cts        b01f1e59 (run 63, a trial)     new with f5a51f1
=========  =========  =============================  ==============================

(sha256 of the stage's database, first 8 digits.) The walker's stages
repeat across the two machines, and its tree stage is unchanged by moving
its steps to ``flow/port_skew.tcl``. The dispatch's placement repeats on
this machine but differs from the previous machine's from the same files;
its synthesis netlist, floorplan and global placement are equal in runs 62
and 63, and the previous machine's were not kept, so the first step that
differs between the machines is not known. The dispatch's new tree stage
gave the same database in run 63 and in a trial run at lower priority
beside other jobs. The dispatch's route and eco stages and the top were
built once at f5a51f1.

What was not done
-----------------

* No second clean build of f5a51f1's route and eco stages or of the top.
* The top's flow still has one setup uncertainty per partition for the
  views' missing on-chip variation; no figure per pin group.
* The eco stage's port skew step found no buffer that fit (above); a
  smaller delay step was not tried.
* Run 61's top ``ring_clk`` port skew was not traced.
