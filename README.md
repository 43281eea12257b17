# gimli-lpm

gimli-lpm is the IPv4 route lookup engine of a router ASIC. Four ingress pipes
share it, each offering one lookup per cycle and getting back, in order, the
16-bit next-hop index of the longest matching prefix (/8 to /31). It runs at
1.06 GHz in ASAP7 and sustains four lookups per cycle. It is built as a top
level, `gimli_lpm`, that holds one `dispatch` partition and four copies of one
`walker` partition, with 32 SRAMs in all.

![gimli_lpm routed: dispatch on the west edge, the four walkers around the spine](runs/gimli_lpm_routed.png)

The specification, the interface document (ports, ring frames and tables),
the partition budgets, the design review and the integration notes are in
`doc/`. The RTL is frozen (specification, RTL freeze).

## Use

The test command, which CI runs from a clean checkout (`.ci/run`):

    make ci

It validates the sign-off configurations, runs the reference model's self-test
and checks that the generated test cases are current, runs the testbench, its
coverage and its mutants through the sign-off command, runs the four-state
reset check and the clock gating check, takes `walker` through placement with
the floorplan and scan checks and shifts its stitched chains, and runs the
early sign-off (constraints and taps) on every level. CI took 19 minutes
(1,158 s) from a clean checkout with an empty HOME on commit a2af00b.

    make signoff            every level to GDS, its hand-off views, the sign-off
                            command at every level and the project's own checks
    make handoff            build/handoff/LEVEL: GDS, LEF, Liberty per corner,
                            netlist, SPEF and the constraints of each mode
    make walker-final       one level through a stage (synth, floorplan, place,
                            cts, route, final)
    make walker-check       the floorplan and scan check of a placed level
    make pictures           the placement pictures in runs/

A stage reruns only when the content of one of its inputs has changed (the
owner-override ECO's stages, `dispatch_eco-*`, still follow make's file
dates), and each level's stages run with a pinned thread count (4 for the walker, 8 for
the others). Build outputs go to `build/`, which is not part of the
repository. On this machine (15 cores) the walker takes about an hour from
synthesis to its hand-off views and the dispatch an hour and a half, side by
side, and the top 20 minutes more; a partition's full sign-off takes about
half an hour, and the top's about 50 minutes at `-j 12`, nearly all of it
the DRC (run 52; 64 minutes in run 54, beside other runs). The
owner-override ECO routes the whole dispatch again and then repairs its
timing, about 55 minutes on 8 threads (68 in run 54).

The project's own checks, which `make signoff` runs after the sign-off
command (`build/signoff/own/`):

| Check | Script | What it covers |
|---|---|---|
| scan shift | `scripts/scan_flush.py` | every chain of a level traced and shifted; at the top through all six levels |
| four-state reset | `scripts/xprop_check.sh` | no control output unknown after reset (Icarus) |
| clock gating | `scripts/gating_check.sh` | every bench run with `tb/gating_checks.sv` bound in: each payload gate's enable covers its loads, and each gated register changes only on its own load (Verilator; also in CI) |
| flat timing | `scripts/flat_timing.sh` | the whole engine flat in sta, each level's SPEF on its instances |
| targets | `scripts/targets.py` | utilization, SLVT share, port skew, skew and insertion delay, the sum of drops |
| idle power | `scripts/idle_power.py` | standard-cell power idle against the workload's steady state, at TT |
| bump feed | `scripts/bump_sources.tcl` | writes the top's feed points under the bump pads (`signoff/gimli_lpm.power.toml`, generated) |

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3.11 with its
standard library.

## Targets

Figures come from run 58 (`runs/58-clean-signoff.rst`): one `make signoff`
from a clean clone of commit fc8ab0c with an empty build folder, in which
every level was built once and no stage was run again by hand. Its
dispatch sign-off failed only because `signoff/pending` still held the row
of run 57's slew miss, which sign-off asks to be removed once nothing fails
under it; commit 87283a4 removed the row and changed nothing else, and the
dispatch's and the top's sign-off were then run again on the same databases
with the make rules' command lines (the record says what ran where).
Timing is signed off with extracted parasitics and 5% OCV, setup at SS and
hold at FF, in both modes. Paths that touch an SRAM rest on its
typical-only view with a 10% derate, and power and drop figures that
contain SRAMs rest on their Liberty alone; both are estimates. Release 1.0
(tag `v1.0`, run 52) keeps its own README and records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Peak throughput | 4 lookups per cycle (4,000 per kcycle) | 4,000 per kcycle | 58, bench `test=workload` |
| Backpressure, 3 per cycle uniform | under 1% (10,000 ppm) | 2,000 ppm, worst pipe | 58, bench `test=uniform3` |
| Latency without contention | at most 34 cycles | 28 cycles | bench, every run |
| Core clock, 943 ps: walker | setup at SS, hold at FF | +21.4 ps; hold +0.5 ps (at TT; +3.1 ps at FF) | 58 |
| Core clock: dispatch | setup at SS, hold at FF | +6.0 ps; hold +5.7 ps | 58 |
| Core clock: top | setup at SS, hold at FF | +40.0 ps; hold +21.9 ps | 58 |
| Core clock: dispatch with the owner override (ECO) | setup at SS, hold at FF | +5.5 ps; hold +5.4 ps | 58, timing round by hand |
| Core clock: flat, the frozen engine | setup and hold, both modes | setup +42.4 ps at SS; hold +6.3 ps at FF (shift mode: +171.3 and +6.3 ps) | 58, own flat timing |
| Core clock: flat, the engine with the ECO'd dispatch | setup and hold, both modes | setup +34.0 ps at SS; hold +6.0 ps at FF (shift mode: +171.3 and +6.0 ps) | 58, own flat timing |
| Utilization (routed, sign-off's count) | walker 52%, dispatch 54% (+-0.5) | 52.23%, 54.36% | 58, own targets |
| Die area at RTL freeze | walker at most 14,950 um2, dispatch 11,380 um2 | 14,946 um2, 11,337 um2 | 58 |
| SLVT share | at most 28% | walker 0.66%, dispatch 2.47%, top 0.60%; engine 1.15% of 124,004 cells | 58, own targets |
| Port skew (the project's figure) | 30 ps at port registers | walker 8.5 ps (clk) and 16.2 ps (`ring_clk`), dispatch 19.4 and 22.6 ps, top 8.8 and 22.4 ps at SS | 58, own targets |
| Clock-pin slew at TT | 60 ps | walker 38.9 ps, dispatch 20.9 ps, top 27.0 ps | 58 |
| Static IR drop | 3% per rail: 2.5% top, 0.5% each partition | top 1.23%, walker 0.32%, dispatch 0.17%; sum 1.55% | 58, own targets |
| Idle power | at most 15% of the workload's (standard cells, TT) | engine 10.6% (walker 7.5%, dispatch 16.0%, top 21.5%) | 58, own idle power |
| Power over the workload (TT) | no limit; estimate | walker 33.7 mW, dispatch 30.6 mW, top 170.7 mW | 58 |
| Coverage | 90% of lines and branches | top's draw 100% and 98.7%; walker 100% and 99.2%; dispatch 100% and 98.4% | 58 |
| Mutants caught | 85% of 30, 70% of 20 in control | top's draw 29 of 30 and 18 of 20; walker's 27 of 30 and 16 of 20; dispatch's 30 of 30 and 20 of 20 | 58 |
| ECO: changed instances | under 3% of the partition's | 0.22% (sign-off's count), with 72 hold buffers from the port-hold round and 1 cell swapped to another threshold flavour in place | 58 |
| Cells (planned) | walker 20,000, dispatch 19,000, top 9,000 | 19,732, 31,818, 2,084 (synthesized); 124,004 at every level, routed | 58 |

No measured figure of the frozen engine misses its target.
`dispatch` is larger than planned because its four reorder buffers (32 slots,
four write ports each) are 79% of it, and the top is smaller because its
crossbar is a valid decode; the specification gives the counts and the
choice of `QUEUE_DEPTH` (12).

## Status

**Run 58 signs off the frozen engine.** On the databases of one `make
signoff` from a clean clone of commit fc8ab0c, sign-off gives SIGNOFF PASS
for `walker`, `dispatch` and `gimli_lpm`, with the pending list empty
(commit 87283a4), and the project's own checks of the frozen engine all
pass. The owner-override ECO on that dispatch passes its sign-off and flat
timing too, but its timing round was run again by hand with a fix made
during the run (below). Release 1.0 (tag `v1.0`, run 52) is the released engine;
run 58 is not tagged.

| Level | Verdict | Failing or open checks | Run |
|---|---|---|---|
| `walker` | PASS | none (27 checks pass; with `--release`, 28) | 58, in `make signoff` |
| `dispatch` | PASS | none (27 checks pass; with `--release`, 28) | 58, run again at 87283a4 |
| `gimli_lpm` | PASS | none (28 checks pass; with `--release`, 29) | 58, run again at 87283a4 |
| `dispatch_eco` (owner override) | PASS | none (28 checks pass, 29 with `--release`: outline, pins, pin order, ports, placement and clock tree as frozen, 0.22% of instances changed, equivalence with the patched RTL, gate simulation with the hot-subtree run, DRC) | 58, timing round by hand at 8c6db1a |

What ran where, in run 58 (the record gives the lines):

- `make signoff` at fc8ab0c built every level once from its RTL and ran
  sign-off at each. The walker passed. The dispatch failed only on the
  stale pending row (`nothing fails under the pending row
  dispatch:electrical:slew/*: remove the row`), and the top only on its
  levels check, which read the dispatch's report.
- Commit 87283a4 emptied `signoff/pending`. The dispatch's and then the
  top's sign-off ran again in the clone at that commit, on the same
  databases, with the command lines of the make rules; both passed.
- The owner-override ECO's timing round left 66 router markers at
  fc8ab0c. Commit 8c6db1a gives that round a fresh global route when its
  incremental route leaves markers (its full route within the incremental
  guides had kept the same 66). That round was run again by hand on the
  run's `eco_route.odb` with the fix; the ECO's final stage, hand-off
  views, sign-off and flat timing then followed with make, and passed.
- Of the own checks, `make signoff` ran scan shift at every level, the
  four-state reset, clock gating, flat timing of the frozen engine and idle
  power, all passing. Its targets check failed only because the top's
  sign-off folder was being written again at that moment (`report ...
  can't be read`); `make own-targets` then passed on the three reports.

| Own check | Result (run 58) |
|---|---|
| flat timing, the frozen engine | PASS: setup +42.4 ps at SS, hold +6.3 ps at FF (both modes) |
| flat timing with the ECO'd dispatch | PASS: setup +34.0 ps at SS, hold +6.0 ps at FF (both modes) |
| targets | PASS: utilization, SLVT, every port skew and the sums of drops |
| scan shift (every level), four-state reset, clock gating | PASS |
| idle power | PASS: engine 10.6% of the workload's standard-cell power |

Closed in run 58:

- The dispatch's slew (run 57: 325.9 ps against 320 ps at SS on
  `u_reorder3/net4911`): the dispatch's eco stage routes the whole level
  again, and that route had raised the net's far-load slew by 43% with its
  wire's R and C unchanged; the stage now repairs every net from 224 ps
  before that route (320 ps divided by 1.43). The worst slew at SS is now
  232.2 ps.

Open: nothing stands in `signoff/pending`. Not yet done is one unattended
`make signoff` from a clean checkout at commit 8c6db1a or later, in which
every verdict comes from the run itself; run 58's came partly from runs
made again by hand, as above. Seen and left as they are: the top's
`ring_clk` port skew is 22.4 ps at SS (run 57: 9.5 ps; target 30 ps), and
why it rose was not traced; the walker's hold margin is +0.5 ps, at TT;
after the ECO's fresh route, 23 of its data ports read 0.8 to 3.1 ps less
hold than the frozen dispatch (the worst, `pipe2_req_dest[17]`, 9.6 ps),
which flat timing with the ECO'd dispatch passes at +6.0 ps.

The hand-off views of run 58, all three frozen levels and the ECO'd
dispatch, were built by the targets that `make handoff` and `make signoff`
run (`build/handoff/`), with each level's sign-off report and verdict
copied there by `make handoff-reports`.
