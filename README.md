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
timing, 94 minutes on 8 threads in run 59 (37 for its edit and route, 57
for the timing round, whose incremental route left markers and whose fresh
global and detailed route then took 50). The whole `make signoff`, own
checks included, took 4 hours 8 minutes from a clean clone (run 59).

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

Figures come from run 59 (`runs/59-clean-signoff.rst`): one unattended
`make signoff` from a clean clone of commit b704642 with an empty build
folder, in which every level, its hand-off views, its sign-off, the
owner-override ECO and the project's own checks ran once and every verdict
is the run's own. Later commits change records and docs only.
Timing is signed off with extracted parasitics and 5% OCV, setup at SS and
hold at FF, in both modes. Paths that touch an SRAM rest on its
typical-only view with a 10% derate, and power and drop figures that
contain SRAMs rest on their Liberty alone; both are estimates. Release 1.0
(tag `v1.0`, run 52) keeps its own README and records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Peak throughput | 4 lookups per cycle (4,000 per kcycle) | 4,000 per kcycle | 59, bench `test=workload` |
| Backpressure, 3 per cycle uniform | under 1% (10,000 ppm) | 2,000 ppm, worst pipe | 59, bench `test=uniform3` |
| Latency without contention | at most 34 cycles | 28 cycles | bench, every run |
| Core clock, 943 ps: walker | setup at SS, hold at FF | +21.3 ps; hold +1.9 ps (+1.6 ps at SS) | 59 |
| Core clock: dispatch | setup at SS, hold at FF | +6.0 ps; hold +5.7 ps | 59 |
| Core clock: top | setup at SS, hold at FF | +43.1 ps; hold +17.1 ps | 59 |
| Core clock: dispatch with the owner override (ECO) | setup at SS, hold at FF | +5.5 ps; hold +5.4 ps | 59 |
| Core clock: flat, the frozen engine | setup and hold, both modes | setup +5.8 ps at SS; hold +2.9 ps at FF (shift mode: +146.3 and +2.9 ps) | 59, own flat timing |
| Core clock: flat, the engine with the ECO'd dispatch | setup and hold, both modes | setup +0.7 ps at SS; hold +6.0 ps at FF (shift mode: +146.3 and +6.0 ps) | 59, own flat timing |
| Utilization (routed, sign-off's count) | walker 52%, dispatch 54% (+-0.5) | 52.23%, 54.36% | 59, own targets |
| Die area at RTL freeze | walker at most 14,950 um2, dispatch 11,380 um2 | 14,946 um2, 11,337 um2 | 59 |
| SLVT share | at most 28% | walker 0.66%, dispatch 2.47%, top 0.46%; engine 1.14% of 124,032 cells | 59, own targets |
| Port skew (the project's figure) | 30 ps at port registers | walker 8.5 ps (clk) and 16.2 ps (`ring_clk`), dispatch 19.4 and 22.6 ps, top 9.6 and 23.9 ps at SS | 59, own targets |
| Clock-pin slew at TT | 60 ps | walker 38.9 ps, dispatch 20.9 ps, top 24.1 ps | 59 |
| Static IR drop | 3% per rail: 2.5% top, 0.5% each partition | top 1.23%, walker 0.32%, dispatch 0.17%; sum 1.55% | 59, own targets |
| Idle power | at most 15% of the workload's (standard cells, TT) | engine 10.5% (walker 7.5%, dispatch 16.0%, top 21.3%) | 59, own idle power |
| Power over the workload (TT) | no limit; estimate | walker 33.7 mW, dispatch 30.6 mW, top 170.8 mW | 59 |
| Coverage | 90% of lines and branches | top's draw 100% and 98.7%; walker 100% and 99.2%; dispatch 100% and 98.4% | 59 |
| Mutants caught | 85% of 30, 70% of 20 in control | top's draw 29 of 30 and 18 of 20; walker's 27 of 30 and 16 of 20; dispatch's 30 of 30 and 20 of 20 | 59 |
| ECO: changed instances | under 3% of the partition's | 0.22% (sign-off's count), with 72 hold buffers from the port-hold round and 1 cell swapped to another threshold flavour in place | 59 |
| Cells (planned) | walker 20,000, dispatch 19,000, top 9,000 | 19,732, 31,818, 2,084 (synthesized); 124,032 at every level, routed | 59 |

No measured figure of the frozen engine misses its target.
`dispatch` is larger than planned because its four reorder buffers (32 slots,
four write ports each) are 79% of it, and the top is smaller because its
crossbar is a valid decode; the specification gives the counts and the
choice of `QUEUE_DEPTH` (12).

## Status

**Run 59 signs off the frozen engine and its ECO from one unattended clean
build.** One `make signoff` from a clean clone of commit b704642 with an
empty build folder gives SIGNOFF PASS for `walker`, `dispatch`,
`gimli_lpm` and the owner-override ECO (`dispatch_eco`), and every one of
the project's own checks passes, with nothing run again by hand and
`signoff/pending` empty. Release 1.0 (tag `v1.0`, run 52) is the released
engine; run 59 is not tagged.

| Level | Verdict | Failing or open checks | Run |
|---|---|---|---|
| `walker` | PASS | none (27 checks pass; with `--release`, 28) | 59 |
| `dispatch` | PASS | none (27 checks pass; with `--release`, 28) | 59 |
| `gimli_lpm` | PASS | none (28 checks pass; with `--release`, 29) | 59 |
| `dispatch_eco` (owner override) | PASS | none (28 checks pass, 29 with `--release`: outline, pins, pin order, ports, placement and clock tree as frozen, 0.22% of instances changed, equivalence with the patched RTL, gate simulation with the hot-subtree run, DRC) | 59 |

| Own check | Result (run 59) |
|---|---|
| flat timing, the frozen engine | PASS: setup +5.8 ps at SS, hold +2.9 ps at FF (both modes) |
| flat timing with the ECO'd dispatch | PASS: setup +0.7 ps at SS, hold +6.0 ps at FF (both modes) |
| targets | PASS: utilization, SLVT, every port skew and the sums of drops (46 items) |
| scan shift (every level), four-state reset, clock gating | PASS |
| idle power | PASS: engine 10.5% of the workload's standard-cell power |

The release runs (`signoff run LEVEL --release`, each with its own output
folder) on run 59's databases, in the clone at b704642: walker PASS (28
passed), dispatch PASS (28), gimli_lpm PASS (29), dispatch_eco PASS (29).

Open: nothing stands in `signoff/pending`, and no target is missed.
Weaknesses seen and left as they are:

- Flat setup at SS is thin: +5.8 ps, and +0.7 ps with the ECO'd dispatch
  (run 58: +42.4 and +34.0 ps), on the path from a dispatch lane's head
  register through `lane_req_valid[0]` and the request station into
  `u_walker3`'s wake register. The top's sign-off, which reads the
  partitions' views, has no path under +43.1 ps: the views carry no
  on-chip variation (about 41 ps on this path, dispatch launch and walker
  capture), and the view's driver at `lane_req_valid[0]` gives the top's
  57-load net half the far-end slew that flat timing finds (about 18 ps).
  The top's flow covers the first with 34 ps of extra setup uncertainty
  into the walkers, not the second. A margin for both has not been made
  or tried (the record gives the comparison).
- The walker's clock stage mirrored one instance fewer than run 58's from
  the same placement database at the same thread count, which moved its
  figures by up to 1.1 ps and changed the top built on it; not traced.
- After the ECO's fresh route, 23 of its data ports read 0.8 to 3.1 ps less
  hold than the frozen dispatch (the worst, `pipe2_req_dest[17]`, 9.6 ps);
  flat timing with the ECO'd dispatch passes hold at +6.0 ps.
- The top's `ring_clk` port skew is 23.9 ps at SS (target 30 ps): its 18
  port registers sit in two groups 180 um apart, each on its own far
  buffers (traced in the record).

The hand-off views of run 59, all three frozen levels and the ECO'd
dispatch, were built by the targets that `make handoff` and `make signoff`
run (`build/handoff/`), with each level's sign-off report and verdict
copied there by `make handoff-reports`.
