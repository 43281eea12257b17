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
early sign-off (constraints and taps) on every level. It took 16 minutes from
a clean clone with an empty HOME on commit c5dac52.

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
the DRC of 190 windows (run 51). The owner-override ECO routes the whole
dispatch again, about 45 minutes on 8 threads.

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

Figures come from run 51 (`runs/51-clean-signoff.rst`): one `make signoff`
from a clean clone with an empty build folder, at commit 5257b99 for both
partitions and the ECO's synthesis, with the top built again from its tree
stage at commit d232008 and the owner-override ECO routed again at commit
12115da (the record gives each step). Timing is signed off with extracted
parasitics and 5% OCV, setup at SS and hold at FF, in both modes. Paths that
touch an SRAM rest on its typical-only view with a 10% derate, and power and
drop figures that contain SRAMs rest on their Liberty alone; both are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Peak throughput | 4 lookups per cycle (4,000 per kcycle) | 4,000 per kcycle | 51, bench `test=workload` |
| Backpressure, 3 per cycle uniform | under 1% (10,000 ppm) | 2,000 ppm, worst pipe | 51, bench `test=uniform3` |
| Latency without contention | at most 34 cycles | 28 cycles | bench, every run |
| Core clock, 943 ps: walker | setup at SS, hold at FF | +13.5 ps; hold +6.7 ps (+5.3 ps at SS) | 51 |
| Core clock: dispatch | setup at SS, hold at FF | +7.2 ps; hold +2.2 ps | 51 |
| Core clock: top | setup at SS, hold at FF | +21.6 ps; hold +6.2 ps | 51 |
| Core clock: flat, whole engine | setup and hold, both modes | setup +5.7 ps at SS; hold +3.2 ps at FF | 51, own flat timing |
| Utilization (routed, sign-off's count) | walker 52%, dispatch 54% (+-0.5) | **52.89%**, **55.33%** | 51, own targets |
| Die area at RTL freeze | walker at most 14,950 um2, dispatch 11,380 um2 | 14,946 um2, 11,337 um2 | 51 |
| SLVT share | at most 28% | walker 0.54%, dispatch 2.46%, top 0.83%; engine 1.08% of 122,340 cells | 51, own targets |
| Port skew (the project's figure) | 30 ps at port registers | **walker 31.2 ps (clk) and 32.3 ps (`ring_clk`)**, dispatch 18.9 ps, top `clk` 9.5 ps, **top `ring_clk` 81.8 ps** at SS | 51, own targets |
| Static IR drop | 3% per rail: 2.5% top, 0.5% each partition | top 1.25%, walker 0.34%, dispatch 0.20%; sum 1.59% | 51 |
| Idle power | at most 15% of the workload's (standard cells, TT) | engine 10.8% (walker 7.6%, dispatch 15.8%, top 25.9%) | 51, own idle power |
| Power over the workload (TT) | no limit; estimate | walker 33.7 mW, dispatch 30.6 mW, engine 169.7 mW | 51 |
| Coverage | 90% of lines and branches | top's draw 100% and 98.7%; walker 100% and 99.2%; dispatch 100% and 98.4% | 51 |
| Mutants caught | 85% of 30, 70% of 20 in control | top's draw 29 of 30 and 18 of 20; walker's 27 of 30 and 16 of 20; dispatch's 30 of 30 and 20 of 20 | 51 |
| Cells (planned) | walker 20,000, dispatch 19,000, top 9,000 | 19,732, 31,818, 2,084 (synthesized); 122,340 at every level, routed | 51 |

Figures in bold miss their target and stand in `signoff/pending`.
`dispatch` is larger than planned because its four reorder buffers (32 slots,
four write ports each) are 79% of it, and the top is smaller because its
crossbar is a valid decode; the specification gives the counts and the
choice of `QUEUE_DEPTH` (12).

## Status

Run 51 rebuilt every level from an empty build folder with `make signoff`
and took each through sign-off; after two fixes that the run called for,
the top was built again from its tree stage and the owner-override ECO
routed again, each by its make target in the same folder (the record gives
each step). **The frozen design is signed off by the
sign-off command at every level**: `walker`, `dispatch` and `gimli_lpm` give
SIGNOFF PASS, and again with `signoff run --release`, and flat timing of the
whole engine passes in both modes. **Release 1.0 is not made**: the
owner-override ECO on the dispatch routes clean and passes every check but
slack (setup -18.2 ps at SS on the `wlk_rsp` budgets, hold -0.46 ps at FF on
one scan path), and the project's own targets check still fails on
utilization and port skew.

| Level | Verdict | `--release` | Failing or open checks | Run |
|---|---|---|---|---|
| `walker` | PASS | PASS | none (27 checks pass) | 51 |
| `dispatch` | PASS | PASS | none (27 checks pass) | 51 |
| `gimli_lpm` | PASS | PASS | none (28 checks pass; DRC on 190 of 946 windows) | 51 |
| `dispatch_eco` (owner override) | FAIL (OPEN with its pending rows, `--only slack`) | not run | slack: setup -18.2 ps at SS (11 endpoints), hold -0.46 ps at FF (2 endpoints); outline, pins, placement, base layers and clock tree as frozen, equivalence, hot-subtree gate simulation and DRC pass | 51 |

The project's own checks (run 51, `build/signoff/own/`):

| Check | Result |
|---|---|
| scan shift, every level | PASS |
| four-state reset | PASS |
| clock gating | PASS |
| flat timing, frozen engine | PASS: setup +5.7 ps at SS, hold +3.2 ps at FF |
| flat timing with the ECO'd dispatch | PASS: setup +17.3 ps at SS, hold +0.7 ps at FF |
| targets | FAIL: utilization (walker 52.89%, dispatch 55.33%) and port skew (walker 31.2 and 32.3 ps, top `ring_clk` 81.8 ps); SLVT and the sums of drops pass |
| idle power | PASS: engine 10.8% |

Closed in this pass:

- One `make signoff` from a clean checkout rebuilds and signs off every
  frozen level (run 51). The dispatch's eco stage now routes the whole
  partition within its guides (its incremental route had kept 44 markers,
  run 49).
- Flat setup, which missed by 6.0 ps in run 48, passes by 5.7 ps: the flow
  reads parasitics before the constraints, so that the dispatch's port
  budgets count from the extracted mean clock arrival, and the dispatch
  repairs to 15 ps past zero at route (budget document).
- The dispatch's port skew, 18.9 ps against 30 (40.8 ps in run 42).
- The top's clock-pin slew on far `ring_clk` sinks behind the tree's own
  wire buffers (72.7 ps in run 51's first top, 27.2 ps after).
- The owner-override ECO's route: the whole edited partition routed with
  every cell in place comes out clean (0 router violations), after the
  incremental route left 35, 13 and 44 violations (runs 47, 50, 51).

Open (each in `signoff/pending` with its figure and cause):

- The owner-override ECO's timing: the route of the whole partition gave a
  28-load net in `u_reorder0` 23 ps more delay than the frozen route did,
  and one scan path 0.5 ps less. Flat timing with the ECO'd dispatch passes,
  so the misses lie against the partition's port budgets and its own hold
  margin. A probe that routed the nets of the failing paths again from M4
  came out worse (-19.6 ps, run 51), and is not kept.
- Utilization (walker 52.89%, dispatch 55.33%): both dies sit at the
  die-area limits that RTL freeze set, and the tree and repairs add the
  rest.
- The project's 30 ps port skew: walker 31.2 ps (`clk`) and 32.3 ps
  (`ring_clk`) at SS, and the top's `ring_clk` at 81.8 ps, where the fix of
  the clock-pin slew put three ring control output registers one buffer
  later than the rest (37.0 ps in run 48).
- Release 1.0 and its `v1.0` tag wait for the ECO's sign-off; `signoff run
  --release` has not been run on the ECO.

The hand-off views of all three frozen levels and of the ECO'd dispatch,
with each level's sign-off report and verdict lines, were built by the
targets that `make handoff` and `make signoff` run, from run 51's databases
(`build/handoff/`); the ECO's come from a database that does not pass
sign-off.
