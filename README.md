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
early sign-off (constraints and taps) on every level. CI took 38 minutes (2,273 s) from a clean checkout with an
empty HOME on commit 526ef81, at the lowest priority beside run 64 on the
same cores (19 minutes on a quiet machine, a2af00b).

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
took 2 hours 3 minutes beside CI.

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

`scripts/boundary_slack.sh` is a report, not a check: it lists the 20 worst
flat setup (SS) and hold (FF) paths between levels, each beside the top's
slack on the same partition pins through the views (`build/boundary/`).

Tools the project needs: the `signoff` command (the project's sign-off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and Python 3.11 with its
standard library.

## Targets

Figures come from run 64 (`runs/62-port-skew.rst`): `make signoff` at
commit 526ef81 on the build folder of run 63, a clean build of f5a51f1
from an empty folder (526ef81 changes only the pending list, which no stage
reads, and make rebuilt no stage of any level). The release runs of
release 1.1 (`signoff run --release`, commit c119757) read the same
databases. Timing is signed off with extracted parasitics and 5% OCV,
setup at SS and hold at FF, in both modes. Paths that touch an SRAM rest on
its typical-only view with a 10% derate, and power and drop figures that
contain SRAMs rest on their Liberty alone; both are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Peak throughput | 4 lookups per cycle (4,000 per kcycle) | 4,000 per kcycle | 64, bench `test=workload` |
| Backpressure, 3 per cycle uniform | under 1% (10,000 ppm) | 2,000 ppm, worst pipe | 64, bench `test=uniform3` |
| Latency without contention | at most 34 cycles | 28 cycles | bench, every run |
| Core clock, 943 ps: walker | setup at SS, hold at FF | +27.7 ps; hold +6.6 ps | 64 |
| Core clock: dispatch | setup at SS, hold at FF | +16.4 ps (`wlk_rsp_nexthop[27]` into `u_reorder0/result_nexthop[11]`); hold +5.5 ps | 64 |
| Core clock: top | setup at SS, hold at FF | +42.6 ps; hold +18.9 ps | 64 |
| Core clock: dispatch with the owner override (ECO) | setup at SS, hold at FF | +6.6 ps; hold +4.1 ps | 64 |
| Core clock: flat, the frozen engine | setup and hold, both modes | setup +30.1 ps at SS; hold +6.4 ps at FF (shift mode: +149.8 and +6.4 ps) | 64, own flat timing |
| Core clock: flat, the engine with the ECO'd dispatch | setup and hold, both modes | setup +9.2 ps at SS; hold +4.5 ps at FF (shift mode: +149.8 and +4.5 ps) | 64, own flat timing |
| Utilization (routed, sign-off's count) | walker 52%, dispatch 54% (+-0.5) | 52.24%, 54.17% | 64, own targets |
| Die area at RTL freeze | walker at most 14,950 um2, dispatch 11,380 um2 | 14,946 um2, 11,337 um2 | 64 |
| SLVT share | at most 28% | walker 0.66%, dispatch 2.41%, top 0.69%; engine 1.13% of 123,960 cells | 64, own targets |
| Port skew (the project's figure) | 30 ps at port registers | walker 6.7 ps (clk) and 15.4 ps (`ring_clk`), dispatch 18.1 and 21.5 ps, top 10.2 and 8.0 ps at SS; worst at TT and FF: dispatch 16.6 ps, top 15.0 ps | 64, own targets |
| Clock-pin slew at TT | 60 ps | walker 38.0 ps, dispatch 21.3 ps, top 24.1 ps | 64 |
| Static IR drop | 3% per rail: 2.5% top, 0.5% each partition | top 1.23%, walker 0.31%, dispatch 0.21%; sum 1.54% | 64, own targets |
| Idle power | at most 15% of the workload's (standard cells, TT) | engine 10.5% (walker 7.5%, dispatch 15.8%, top 20.4%) | 64, own idle power |
| Power over the workload (TT) | no limit; estimate | walker 33.7 mW, dispatch 30.5 mW, top 170.8 mW | 64 |
| Coverage | 90% of lines and branches | top's draw 100% and 98.7%; walker 100% and 99.2%; dispatch 100% and 98.4% | 64 |
| Mutants caught | 85% of 30, 70% of 20 in control | top's draw 29 of 30 and 18 of 20; walker's 27 of 30 and 16 of 20; dispatch's 30 of 30 and 20 of 20 | 64 (top: release run at c119757) |
| ECO: changed instances | under 3% of the partition's | 0.49% (sign-off's count) | 64 |
| Cells (planned) | walker 20,000, dispatch 19,000, top 9,000 | 19,732, 31,818, 2,084 (synthesized); 123,960 at every level, routed | 64 |

`dispatch` is larger than planned because its four reorder buffers (32 slots,
four write ports each) are 79% of it, and the top is smaller because its
crossbar is a valid decode; the specification gives the counts and the
choice of `QUEUE_DEPTH` (12).

## Status

**Signed off: release 1.1, commit c119757.** Run 63 built every level,
the owner-override ECO and the hand-off views from a clean clone of
f5a51f1 with an empty build folder. Run 64 was `make signoff` at 526ef81 in
that clone (it changes only the pending list; make rebuilt no stage of any
level, and only the ECO, whose rules go by file dates and whose build run
63's stop had cut short, was built again). The release runs, `signoff run
signoff/LEVEL.toml --release` at c119757, each with its own output folder,
read the same databases (`runs/62-port-skew.rst`):

| Level | Run 64 (`make signoff`) | Release run at c119757 |
|---|---|---|
| `walker` | PASS, 27 checks | PASS, 28 checks (record too) |
| `dispatch` | PASS, 27 checks | PASS, 28 checks (record too) |
| `gimli_lpm` | FAIL on mutants only: the tool's bench did not start (`prlimit: failed to execute .../test=rewrite.sh: Text file busy`); 27 checks pass | PASS, 29 checks (record and mutants too) |
| `dispatch_eco` (owner override) | PASS, 28 checks | PASS, 29 checks (record too) |

| Own check | Result (run 64) |
|---|---|
| flat timing, the frozen engine | PASS: setup +30.1 ps at SS, hold +6.4 ps at FF (both modes) |
| flat timing with the ECO'd dispatch | PASS: setup +9.2 ps at SS, hold +4.5 ps at FF (both modes) |
| targets | PASS (0 of its items fail): port skew, utilization, SLVT share and the sums of drops |
| scan shift (every level), four-state reset, clock gating | PASS |
| idle power | PASS: engine 10.5% of the workload's standard-cell power |

`signoff/pending` is empty. What changed since run 61:

- The dispatch's port skew (40.0 ps at SS in run 61) came from one
  register, `u_reorder1/next_nexthop[11]`, that the tree builder hung on a
  branch net one buffer level above the leaves. The dispatch's tree stage
  now gives such registers a leaf buffer and delays early port registers,
  as the walker's did (`flow/port_skew.tcl`); clk's port skew is 18.1 ps.
  The eco stage also checks the spread on the extracted tree; in run 63 it
  found no buffer that would not overshoot and left the spread at 23.1 ps
  ahead of the mean.
- The dispatch's eco stage ends with a threshold round (0e3b90f): 12 cells
  on the response paths went to SLVT in place, and setup went from +4.6 to
  +15.7 ps on the same wires; sign-off read +16.4 ps.
- The top's `ring_clk` port skew is 8.0, 12.4 and 15.0 ps at SS, TT and FF
  (32.1 ps at FF in run 61), with no change to the top's flow; the top's
  tree differs from run 61's with the new dispatch views, and the cause of
  run 61's figure was not traced.

Repeatability: the walker's placement and tree stage databases of runs 62
and 63 on this machine equal those of runs 59 to 61 on the previous one
(sha256 2abaf39c and bf204834), and its route stage equals trial a's
(0245239c). The dispatch's stages up to placement are equal in runs 62
and 63 (place 68f7be9a), and its new tree stage in run 63 and a trial run
beside other jobs (b01f1e59); its placement differs from runs 60 and 61's
on the previous machine (377bfd98) from the same files, which was not
traced. Only one build of the dispatch's route and eco stages, and of the
top, was made at f5a51f1.

Open and weaknesses seen and left as they are:

- The top's sign-off in a `make signoff` ended once with an ERROR in the
  command's own mutants check (its bench script could not be executed,
  "Text file busy", at 12 jobs); the release run passed it. It is not a
  design item, and no pending row stands for it.
- The ECO'd dispatch has +6.6 ps of setup at SS and flat timing with it
  +9.2 ps; the frozen dispatch +16.4 ps. The thin class of the owner
  override's timing round was not traced further.
- The top's flow still covers the views' missing on-chip variation on
  paths between partitions with one setup uncertainty per partition (34 ps
  into the walkers, 25 ps into dispatch); a figure per pin group, from the
  partitions' own timing, has not been made.
- The placement stage keeps its own `optimize_mirroring`, and the
  dispatch's placement differed between two machines (above).
- The dispatch's eco stage still routes the whole partition again (see
  `runs/60-repeatable-build.rst`); its port skew step uses a BUFx2, whose
  step on a leaf of 12 registers (about 35 ps in a scratch session on run 62's tree) is too large for the 15 ps
  that the step allows past the mean.

The hand-off views of run 63, all three frozen levels and the ECO'd
dispatch, were built by the targets that `make handoff` and `make signoff`
run (`build/handoff/`).

## Releases

Each release is marked here by the commit of main that was built. The
project keeps only its branch main, and no tag is needed to find a release.

| Release | Commit | Run | What it holds | Open at release |
|---|---|---|---|---|
| 1.0 | c07056c | 52 | The frozen engine and the owner-override ECO, SIGNOFF PASS at `walker`, `dispatch`, `gimli_lpm` and `dispatch_eco` (also with `--release`), hand-off views of each | flat timing of the frozen engine missed setup by 4.1 ps and hold by under 0.05 ps; the targets check failed on utilization (walker 52.89%, dispatch 55.33%) and the walker's port skew (31.2 and 32.3 ps) |
| 1.1 | c119757 | 63 and 64 | The frozen engine and the owner-override ECO, built by run 63 from a clean clone of f5a51f1 (c119757 changes only the pending list and the sign-off records); SIGNOFF PASS with `--release` at `walker`, `dispatch`, `gimli_lpm` and `dispatch_eco` at c119757; every own check passes (run 64); hand-off views of each | nothing in the pending list; run 64's own `make signoff` run of the top ended with the command's mutants bench unable to start (passed in the release run); the weaknesses under Status |


Release 1.1's databases come from a clean build of f5a51f1 (run 63), not
of c119757 itself: between the two only `signoff/pending` and
`runs/signoff.csv` changed, which no stage reads, and `make signoff` at
526ef81 rebuilt no stage of any level from them. A clean `make signoff` of
c119757 has not been run.
