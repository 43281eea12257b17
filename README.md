# gimli-lpm

gimli-lpm is the IPv4 route lookup engine of a router ASIC. Four ingress pipes
share it, each offering one lookup per cycle and getting back, in order, the
16-bit next-hop index of the longest matching prefix (/8 to /31). It runs at
1.06 GHz in ASAP7 and sustains four lookups per cycle. It is built as a top
level, `gimli_lpm`, that holds one `dispatch` partition and four copies of one
`walker` partition, with 32 SRAMs in all.

![gimli_lpm after global placement: dispatch on the west edge, the four walkers around the spine](runs/gimli_lpm_place.png)

The specification, the interface document (ports, ring frames and tables),
the partition budgets and the design review are in `doc/`.

## Use

The test command, which CI runs from a clean checkout (`.ci/run`):

    make ci

It validates the sign-off configurations, runs the reference model's
self-test and checks that the generated test cases are current, runs the
testbench, its coverage and its mutants through the sign-off command, runs
the four-state reset check, takes `walker`
through global placement with the floorplan and scan checks, and runs the
early sign-off (constraints and taps) on every level. It takes about 20
minutes.

    make place              every level through global placement, partitions first
    make walker-place       one level through a stage (synth, floorplan, place)
    make walker-check       the floorplan and scan check of a placed level
    make walker-final       the walker on through clock tree, routing and GDS
    make pictures           the layout pictures in runs/

A stage reruns only when the content of one of its inputs has changed. Build
outputs go to `build/`, which is not part of the repository.

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3.11 with its
standard library.

## Targets

Figures come from commit cb87e0d (the RTL and bench have not changed since):
the bench from the sign-off command's bench, coverage and mutant runs, timing
and utilization from run 08 in `runs/` (global placement, SS corner, placement
parasitics, ideal clocks), reproduced unchanged in runs 09 and 21. The routed
walker comes from runs 13 and 14 (commit 7a3238f), the latter the sign-off
command's own figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Peak throughput | 4 lookups per cycle (4,000 per kcycle) | 4,000 per kcycle | bench `test=workload` |
| Backpressure, 3 per cycle uniform | under 1% (10,000 ppm) | 2,000 ppm, worst pipe | bench `test=uniform3` |
| Latency without contention | at most 34 cycles | 28 cycles | bench, every run |
| Core clock at SS | 943 ps | walker +37.0 ps, dispatch +18.5 ps, top +87.5 ps of setup slack | run 08, placement only |
| Core clock, routed walker | 943 ps at SS, hold at FF | +7.7 ps setup at SS, +1.8 ps hold at FF, both modes | run 14, sign-off timing |
| Utilization (routed) | walker 52%, dispatch 54% | walker 51.6% routed; dispatch 51.2% placed | runs 14 and 08 |
| SLVT share | at most 28% | walker 0%, dispatch 0.6%, top 0% | run 08 |
| Cells (planned) | walker 20,000, dispatch 19,000, top 9,000 | 19,732, 31,596, 2,079 | first synthesis |
| Mutants caught | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 | sign-off mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | sign-off coverage |
| Static IR drop | 3% per rail: 2.5% top, 0.5% each partition | walker 0.21%; dispatch and top not measured yet | run 14 |
| Idle power | at most 15% of the workload's | not measured yet | |

`dispatch` is larger than planned because its four reorder buffers (32 slots,
four write ports each) are 79% of it, and the top is smaller because its
crossbar is a valid decode. No level has a parameter that would bring it to
its planned size; the specification gives the counts and the choice of
`QUEUE_DEPTH` (12).

## Status

Closed:

- Specification, interface and review table with a covering test or run for
  every row; Python reference model; full RTL of every unit.
- Testbench of ten runs, written from the specification: all pass, with
  coverage and mutants, in the sign-off command. A four-state simulation in
  Icarus shows no control output unknown after reset (run 20).
- Constraints by mode (`func`, `shift`) and level, with the top's port budgets
  and the partitions' budgets derived from flat paths. The early sign-off is
  PARTIAL (nothing failed) at every level.
- Flow through global placement at every level on designed floorplans, with
  timing met at placement at SS. On the placed partitions, the sign-off
  crossing check and gate simulation pass (runs 09 and 21).
- Scan chain stitching by location and a scan flush through every chain,
  passing on copies of both placed partitions (run 11).
- The walker through clock tree, routing (no router violations) and GDS
  (runs 10, 12, 13), and its first sign-off run (run 14).

Open (not run yet, so not signed off):

- Stitching inside the place stage and the top's chain concatenation; clock
  trees, routing and GDS of dispatch and the top; the hand-off views; and the
  full sign-off at every level in both modes.
- The routed walker fails three sign-off checks (run 14, listed in
  `signoff/pending`): slew on the ring station's held-word nets (12 pins at SS,
  0.42 ns against 0.32), clock-pin slew on the held-word registers (89.6 ps
  against 60 at TT) and the unstitched scan ports. Slack, DRC, LVS, drop,
  equivalence and crossings pass there.
- Flat timing across the levels, static drop and idle power.
- Utilization, timing and hold after the clock tree and routing; the
  partition budgets are still estimates until the top is timed with real
  clocks.
- The owner-override change, which follows sign-off.
