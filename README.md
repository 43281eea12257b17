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
(1,127 s) from a clean checkout with an empty HOME on commit 6ff3c99, at a
lower priority beside the release runs on the same cores.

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
the others). Two builds of a partition from the same inputs give
byte-identical databases at every stage (runs 60 and 61). Build outputs go to `build/`, which is not part of the
repository. On this machine (15 cores) the walker takes about an hour from
synthesis to its hand-off views and the dispatch an hour and a half, side by
side, and the top 20 minutes more; a partition's full sign-off takes about
half an hour, and the top's about 50 minutes at `-j 12`, nearly all of it
the DRC (run 52; 64 minutes in run 54, beside other runs). The
owner-override ECO routes the whole dispatch again and then repairs its
timing, 94 minutes on 8 threads in run 59 (37 for its edit and route, 57
for the timing round, whose incremental route left markers and whose fresh
global and detailed route then took 50). The whole `make signoff`, own
checks included, took 4 hours 8 minutes from a clean clone (run 59), and
4 hours 16 minutes in run 61 beside trials on the same cores. In run 63
the partitions, the top and their hand-off views were built in 1 hour
40 minutes (22:57 to about 00:40), and run 64's sign-off runs and own checks
took 2 hours 3 minutes beside CI. In run 65 the dispatch took 1 hour
from synthesis to its hand-off views, and the walker 40 minutes from its
floorplan; the top took 11 minutes from its floorplan in run 66, and run
66's sign-off runs 40 minutes for the top at `-j 8`.

The project's own checks, which `make signoff` runs after the sign-off
command (`build/signoff/own/`):

| Check | Script | What it covers |
|---|---|---|
| scan shift | `scripts/scan_flush.py` | every chain of a level traced and shifted; at the top through all six levels |
| four-state reset | `scripts/xprop_check.sh` | no control output unknown after reset (Icarus), with the ring stations' requests, which keep their value through both resets, started at each of their 32 combinations |
| clock gating | `scripts/gating_check.sh` | every bench run with `tb/gating_checks.sv` bound in: each payload gate's enable covers its loads, and each gated register changes only on its own load (Verilator; also in CI) |
| flat timing | `scripts/flat_timing.sh` | the whole engine flat in sta, each level's SPEF on its instances |
| targets | `scripts/targets.py` | utilization, SLVT share, port skew, skew and insertion delay, the sum of drops |
| idle power | `scripts/idle_power.py` | standard-cell power idle against the workload's steady state, at the corner that the limits name for power (SS) |
| bump feed | `scripts/bump_sources.tcl` | writes the top's feed points under the bump pads (`signoff/gimli_lpm.power.toml`, generated) |

`scripts/boundary_slack.sh` is a report, not a check: it lists the 20 worst
flat setup (SS) and hold (FF) paths between levels, each beside the top's
slack on the same partition pins through the views (`build/boundary/`).

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3.11 with its
standard library.

## Targets

Figures come from run 66 (`runs/65-reset-overlap.rst`): the partitions and
the owner-override ECO as run 65 built them from a clean clone (4bfa33d,
with the walker built again from its floorplan at 7337f7d), the top built
again from its floorplan at 96b4307, and the sign-off command and the
project's own checks run at 96b4307 in that folder. The release runs of
release 1.2 (`signoff run --release`, commit 6ff3c99) read the same
databases. Timing is signed off with extracted parasitics and 5% OCV,
setup at SS and hold at FF, in both modes. Power, the idle share and the
static drop are judged at SS, 0.63 V and 100 C, the corner of the targets.
Paths that touch an SRAM rest on its typical-only view with a 10% derate,
and power and drop figures that contain SRAMs rest on their Liberty alone;
both are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Peak throughput | 4 lookups per cycle (4,000 per kcycle) | 4,000 per kcycle | 66, bench `test=workload` |
| Backpressure, 3 per cycle uniform | under 1% (10,000 ppm) | 2,000 ppm, worst pipe | 66, bench `test=uniform3` |
| Latency without contention | at most 34 cycles | 28 cycles | bench, every run |
| A write that came back taken, through overlapping resets | completed (interface, meeting on one resource) | completed in both orders, at dispatch and at walkers 0 and 3 | 66, bench `test=reset_overlap` |
| Core clock, 943 ps: walker | setup at SS, hold at FF | +21.3 ps (`arbiter/lane[1].queue/entry[1][48]` to `scan_out[1]`); hold +3.3 ps | 66 |
| Core clock: dispatch | setup at SS, hold at FF | +9.0 ps (`pipe2_rsp_ready` into `u_lane2/req_ready`); hold +2.8 ps | 66 |
| Core clock: top | setup at SS, hold at FF | +61.8 ps; hold +19.2 ps | 66 |
| Core clock: dispatch with the owner override (ECO) | setup at SS, hold at FF | +6.8 ps; hold +2.2 ps | 66 |
| Core clock: flat, the frozen engine | setup and hold, both modes | setup +30.2 ps at SS; hold +2.8 ps at FF (shift mode: +143.1 and +2.8 ps) | 66, own flat timing |
| Core clock: flat, the engine with the ECO'd dispatch | setup and hold, both modes | setup +17.1 ps at SS; hold +2.2 ps at FF (shift mode: +143.1 and +2.2 ps) | 66, own flat timing |
| Utilization (routed, sign-off's count) | walker 52%, dispatch 54% (+-0.5) | 52.14%, 54.10% | 66, own targets |
| Die area at RTL freeze | walker at most 14,950 um2, dispatch 11,380 um2 | 14,946 um2, 11,337 um2 | 66 |
| SLVT share | at most 28% | walker 0.54%, dispatch 1.26%, top 0.69%; engine 0.74% of 123,581 cells | 66, own targets |
| Port skew (the project's figure) | 30 ps at port registers | walker 10.7 ps (clk) and 11.9 ps (`ring_clk`), dispatch 18.4 and 25.0 ps, top 15.7 and 22.0 ps at SS; worst at TT and FF: dispatch 18.8 ps, top 22.2 ps | 66, own targets |
| Clock-pin slew at TT | 60 ps | walker 51.7 ps, dispatch 27.9 ps, top 28.3 ps | 66 |
| Static IR drop at SS | 3% per rail: 2.5% top, 0.5% each partition | top 1.41%, walker 0.31%, dispatch 0.18%; sum at most 1.61% | 66, own targets |
| Idle power at SS | at most 15% of the workload's (standard cells) | engine 12.6% (walker 9.7%, dispatch 18.3%, the top's own cells 22.0%) | 66, own idle power |
| Power over the workload at SS | no limit; estimate | walker 31.5 mW, dispatch 27.1 mW, engine 157.2 mW (the top's run, each partition at its own run's power) | 66 |
| Coverage | 90% of lines and branches | top's draw 100% and 98.7%; walker 100% and 99.2%; dispatch 100% and 98.4% | 66 |
| Mutants caught | 85% of 30, 70% of 20 in control | top's draw 29 of 30 and 18 of 20; walker's 27 of 30 and 16 of 20; dispatch's 30 of 30 and 20 of 20 | 66 |
| ECO: changed instances | under 3% of the partition's | 0.25% (sign-off's count) | 66 |
| Cells (planned) | walker 20,000, dispatch 19,000, top 9,000 | 19,727, 31,750, 2,084 (synthesized); 123,581 at every level, routed | 66 |

`dispatch` is larger than planned because its four reorder buffers (32 slots,
four write ports each) are 79% of it, and the top is smaller because its
crossbar is a valid decode; the specification gives the counts and the
choice of `QUEUE_DEPTH` (12).

## Status

**Signed off: release 1.2, commit 6ff3c99.** It holds the ring
station's repair (a write that came back taken is completed whatever the
order and overlap of the two resets), the ten interface rules made explicit,
and power judged at SS. Run 66's sign-off runs and the release runs, each
with its own output folder, read the same databases
(`runs/65-reset-overlap.rst`):

| Level | Run 66 (sign-off command at 96b4307) | Release run at 6ff3c99 |
|---|---|---|
| `walker` | PASS, 28 checks | PASS, 29 checks (record too) |
| `dispatch` | PASS, 28 checks | PASS, 29 checks (record too) |
| `gimli_lpm` | PASS, 29 checks | PASS, 30 checks (record too) |
| `dispatch_eco` (owner override) | PASS, 29 checks | PASS, 30 checks (record too) |

| Own check | Result (run 66) |
|---|---|
| flat timing, the frozen engine | PASS: setup +30.2 ps at SS, hold +2.8 ps at FF (both modes) |
| flat timing with the ECO'd dispatch | PASS: setup +17.1 ps at SS, hold +2.2 ps at FF (both modes) |
| targets | PASS (0 of its items fail): port skew, utilization, SLVT share and the sums of drops at SS |
| scan shift (every level), four-state reset (32 request masks), clock gating | PASS |
| idle power at SS | PASS: engine 12.6% of the workload's standard-cell power |

`signoff/pending` is empty. What changed since release 1.1:

- The ring station keeps a request that its core has not acknowledged
  through a ring reset (4bfa33d). Before, a write that had come back taken
  was lost when a core reset and a ring reset overlapped, at dispatch and
  at every walker; the bench's run `reset_overlap` fails on the old
  station and passes now. The request has no reset, so the four-state
  check starts the five stations' requests at each of their 32
  combinations; with them unknown the check cannot pass, and that run is
  shown without a verdict.
- The walker's floorplan keeps cells out of the mouth of each SRAM channel
  (7337f7d): the new RTL's first placement overflowed 34 gcells at the
  mouth west of the level 5 SRAM. Its floorplan, placement, tree and route
  stages were built twice with equal databases (run 65 and a trial).
- The top's flow times the pipe controls into dispatch 30 ps later
  (96b4307): run 65's top missed flat setup with the ECO'd dispatch by
  2.1 ps on `pipe1_req_valid`, where the top's own timing read +19.8 ps.
- Power, the idle share and the drop are judged at SS, and the idle power
  script takes the corner from each level's limits.

Open and weaknesses seen and left as they are:

- Hold at FF is thin inside the partitions (walker +3.3 ps, dispatch
  +2.8 ps, the ECO'd dispatch +2.2 ps), and flat hold is the same paths.
  The eco stage repairs hold to 2 ps.
- The release was not built by one `make signoff`: run 65's partitions,
  run 66's top, and the sign-off runs and own checks started one by one in
  run 66's folder with the commands and job counts of the make rules. The
  dispatch's stages and the top's were built once; a clean `make signoff`
  of the release commit has not been run.
- The top's flow has a margin per pin group only for the pipe controls
  into dispatch. Every other path into a partition keeps one setup
  uncertainty per partition (34 ps into the walkers, 25 ps into dispatch).
- The placement stage keeps its own `optimize_mirroring`, and the
  dispatch's placement differed between two machines (runs 60 to 63).
- The dispatch's eco stage still routes the whole partition again; its
  port skew step uses a BUFx2, whose step on a leaf of 12 registers (about
  35 ps on run 62's tree) is too large for the 15 ps allowed past the mean.

The hand-off views of runs 65 and 66, all three frozen levels and the ECO'd
dispatch, were built by the targets that `make handoff` runs
(`build/handoff/`).

## Releases

Each release is marked here by the commit of main that was built. The
project keeps only its branch main, and no tag is needed to find a release.

| Release | Commit | Run | What it holds | Open at release |
|---|---|---|---|---|
| 1.0 | c07056c | 52 | The frozen engine and the owner-override ECO, SIGNOFF PASS at `walker`, `dispatch`, `gimli_lpm` and `dispatch_eco` (also with `--release`), hand-off views of each | flat timing of the frozen engine missed setup by 4.1 ps and hold by under 0.05 ps; the targets check failed on utilization (walker 52.89%, dispatch 55.33%) and the walker's port skew (31.2 and 32.3 ps) |
| 1.1 | c119757 | 63 and 64 | The frozen engine and the owner-override ECO, built by run 63 from a clean clone of f5a51f1 (c119757 changes only the pending list and the sign-off records); SIGNOFF PASS with `--release` at `walker`, `dispatch`, `gimli_lpm` and `dispatch_eco` at c119757; every own check passes (run 64); hand-off views of each | nothing in the pending list; run 64's own `make signoff` run of the top ended with the command's mutants bench unable to start (passed in the release run); the weaknesses under Status |
| 1.2 | 6ff3c99 | 65 and 66 | The engine with the ring station's repair (a handed-over write survives overlapping resets) and the owner-override ECO redone on it (its patch applies unchanged), power judged at SS; the partitions and the ECO built by run 65, the top by run 66; SIGNOFF PASS at every level and the ECO in run 66 and with `--release` at 6ff3c99; every own check passes (run 66); hand-off views of each | nothing in the pending list; not built by one `make signoff`; thin hold inside the partitions; the weaknesses under Status |


Release 1.2's databases come from runs 65 and 66 (above), not from a
clean build of its own commit: after 96b4307 only documents, run records
and the sign-off records changed, which no stage reads. The release runs
at 6ff3c99 ran in run 66's folder, the top's beside the partitions' from
their run 66 reports, with the idle power runs moved out of
`build/signoff` while they ran, since the top's levels check would read
their partial reports (it failed so in run 65).
