Top sign-off, flat timing and the engine-level checks
=====================================================

Run 36 built the top once more at commit 9e1ed77: the top's own flops after
the partitions in each chain (commit 6216f01; the specification's scan
paragraph), the stitch starting on the scan_out port buffer's input::

    gimli_lpm place: WNS 153.0 ps, TNS 0.0 ps at SS with placement parasitics (hold 35.1 ps, ideal clocks)
    gimli_lpm cts: after repair slow WNS 33.2 ps, TNS 0.0 ps, hold 31.9 ps; fast WNS 254.7 ps, TNS 0.0 ps, hold 9.8 ps (placement parasitics)
    gimli_lpm route: detailed route: 0 violations
    gimli_lpm final: slow WNS 38.6 ps, TNS 0.0 ps, hold 20.4 ps (extracted)
    gimli_lpm final: fast WNS 257.8 ps, TNS 0.0 ps, hold -8.3 ps (extracted)

Run 37 is the sign-off of that top (``signoff run signoff/gimli_lpm.toml -j 8
--out build/signoff/gimli_lpm --record``) and the project's own checks on the
final databases of runs 29 and 36.

Sign-off of the top
-------------------

Verdicts by check, as the run printed them (its pending list was read at its
start, before the top's rows were added, so its misses print as FAIL)::

    FAIL slack 32 of 36 items passed       hold -11.1 ps at FF, -1.2 ps at TT: scan_in[k] into u_dispatch/scan_in[k]
    FAIL clocks 14 of 16 items passed      clock-pin slew 98.5 ps at TT on 10 ring_clk pins of ring control
    FAIL crossings 3 of 5 items passed     the resets' entries in the order then committed (see below)
    FAIL ir 0 of 2 items passed            5.56% on VDD, 5.38% on VSS against 2.5%, at u_walker3 (340.3, 44.3 um)
    PASS lock electrical parasitics corners placement size structure design grid exceptions constrained
         equiv sdc rtl routing macros bench gatesim power coverage mutants lvs
    N/A  rebuilt frozen antenna

Setup slack is +41.6 ps at SS in the functional mode and +394.8 ps in
shift; hold is +18.3 ps at SS. The drop is fed at the 160 VDD and 180 VSS
points under the bump pads. The run ended after 57 minutes of DRC::

    PASS  drc          3 of 3 items passed, 3414 s
            note: the deck ran on 190 of the die's 946 windows; --seed draws others
    FAIL  levels       0 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL gimli_lpm (not signed off): 24 passed; failed: crossings, ir, slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

``levels`` fails because both partitions' runs say FAIL.

Run 35, the sign-off of run 34's top, had also failed equivalence and the
RTL match on the eight dispatch ``scan_in`` pins that the stitch had moved
onto the top's chains, and the port rule on a 150 ps ``scan_out`` budget.
Both were fixed in the flow (run 36) and pass here.

The crossing check ran with the resets' entry for the partitions' own
synchronizers after the top's reset entry, which then took every reset path
and failed on the partitions' reset pins. With the partitions' entry first
(commit e4c1e3a), a crossings-only run on the same database passes::

    signoff run signoff/gimli_lpm.toml --only crossings -j 2 --out build/signoff/gimli_lpm-crossings
    PASS  crossings    5 of 5 items passed, 54 s

Flat timing
-----------

``scripts/flat_timing.sh`` (one sta session a mode and corner, the top's,
the dispatch's and the walker's final netlists and SPEF, the walker's on all
four instances)::

    flat timing: FAIL func/slow FAIL setup 39.9 (TNS 0.0) hold -4.4 ps, 206 s; shift/slow FAIL setup 257.7 (TNS 0.0) hold -4.4 ps, 158 s; func/fast FAIL setup 247.2 (TNS 0.0) hold -11.4 ps, 185 s; shift/fast FAIL setup 385.9 (TNS 0.0) hold -11.4 ps, 173 s

Every net with a load is annotated (0 unannotated, 1,131 drivers without a
load). The top's clock balance holds flat: at SS the registers' latencies
are 536.7 to 619.1 ps at the top, 523.0 to 637.9 ps in the dispatch and 437.7
to 674.0 ps in the walkers, with means from 520.7 ps (walker 1) to 577.8 ps
(dispatch). The hold misses are all on the ports into the dispatch's
first registers (``scan_in[0]`` to ``u_reorder3/nexthops[31][11]``,
-11.4 ps; ``pipe0_req_dest`` into ``u_lane0/in_dest``, -7.6 ps), 4 to 12 ps
worse flat than the top's sign-off sees through the dispatch's view.

Scan flush
----------

``make own-scan-walker own-scan-dispatch own-scan-gimli_lpm`` on the final
databases::

    scan flush: PASS: walker, 8 chains
    scan flush: PASS: dispatch, 8 chains
    scan flush: whole chain 0 of 3000 flops, 3000 inversions
    scan flush: PASS: gimli_lpm, 8 chains

Idle power
----------

``scripts/idle_power.py --run`` (the power check over the workload run's
idle window and its steady state, standard cells only, TT)::

    INFO idle_power/walker idle 0.8282 mW over 1886 ns, workload 10.9046 mW over 943 ns, 7.6% (standard cells at TT; left out: 1 fakeram7_128x64, 6 fakeram_256x64)
    INFO idle_power/dispatch idle 5.6200 mW over 1886 ns, workload 16.0313 mW over 943 ns, 35.1% (standard cells at TT; left out: 4 fakeram7_256x32)
    INFO idle_power/gimli_lpm idle 1.2631 mW over 1886 ns, workload 3.7596 mW over 943 ns, 33.6% (standard cells at TT; left out: 1 dispatch, 4 walker)
    FAIL idle_power/engine 16.1% (at most 15): idle 10.196 mW, workload 63.409 mW, standard cells of 4 x walker + dispatch + gimli_lpm

The walkers idle at 7.6% behind their root gates. The dispatch and the top
idle at about a third of their load: only the reorder buffers' next-hop
arrays are gated, and the lane queues, the tags and the spine stations'
payload are clocked at every edge. Gating those, as the plan's clock-gating
paragraph describes for the stations, is the RTL change this figure calls
for.

Targets
-------

``scripts/targets.py`` on the three sign-off runs (6 items fail)::

    FAIL utilization/walker 51.38% (target 52% +-0.5), cells, taps and macros over the core of build/walker/final.odb
    FAIL utilization/dispatch 52.80% (target 54% +-0.5), cells, taps and macros over the core of build/dispatch/final.odb
    FAIL ir_sum/walker/VDD 6.567% (at most 3): gimli_lpm 5.563% (share 2.5) + walker 1.005% (share 0.5)
    FAIL ir_sum/dispatch/VDD 6.538% (at most 3): gimli_lpm 5.563% (share 2.5) + dispatch 0.976% (share 0.5)
    PASS slvt/engine 1.13% of 117599 cells (at most 28%)
    PASS port_skew/gimli_lpm/shift/SS/ring_clk 28.9 ps (at most 30) from the mean arrival at port registers

Every port-skew item passes at every level, mode and corner (worst 15.9 ps
walker, 24.3 ps dispatch, 28.9 ps on the top's ring_clk). SLVT: walker
0.12%, dispatch 3.69%, top 0.64%.

The script's database check first compared the sign-off run's exported
layout copy with the input hash, which differs from the database for the
dispatch; it now hashes the database itself, and fails on a report whose
input hash was altered::

    FAIL utilization/dispatch build/dispatch/final.odb has changed since the report /tmp/fakeT judged it

Four-state reset check: ``XPROP PASS`` (``make own-xprop``).
