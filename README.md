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
early sign-off (constraints and taps) on every level. CI took 34 minutes (2,054 s) from a clean checkout with an
empty HOME on commit ec612bf, beside run 61 on the same cores (19 minutes
on a quiet machine, a2af00b).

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
4 hours 16 minutes in run 61 beside trials on the same cores.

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

Figures come from run 61 (`runs/60-repeatable-build.rst`): one unattended
`make signoff` from a clean clone of commit ec612bf with an empty build
folder. It did not sign the engine off: the dispatch misses setup by
2.0 ps, and the top fails only its levels check for that. Rows that name
run 59 (commit b704642, `runs/59-clean-signoff.rst`) are the last figures
of a build whose every level signed off; that build did not repeat (see
Status). Timing is signed off with extracted parasitics and 5% OCV, setup
at SS and hold at FF, in both modes. Paths that touch an SRAM rest on its
typical-only view with a 10% derate, and power and drop figures that
contain SRAMs rest on their Liberty alone; both are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Peak throughput | 4 lookups per cycle (4,000 per kcycle) | 4,000 per kcycle | 59, bench `test=workload` |
| Backpressure, 3 per cycle uniform | under 1% (10,000 ppm) | 2,000 ppm, worst pipe | 59, bench `test=uniform3` |
| Latency without contention | at most 34 cycles | 28 cycles | bench, every run |
| Core clock, 943 ps: walker | setup at SS, hold at FF | +27.7 ps; hold +6.6 ps | 61 |
| Core clock: dispatch | setup at SS, hold at FF | **-2.0 ps** (missed, `wlk_rsp_slot[2]` into `u_reorder0/result_nexthop[11]`); hold +3.5 ps | 61 |
| Core clock: top | setup at SS, hold at FF | +50.9 ps; hold +9.3 ps | 61 |
| Core clock: dispatch with the owner override (ECO) | setup at SS, hold at FF | +6.7 ps; hold +3.7 ps | 61 |
| Core clock: flat, the frozen engine | setup and hold, both modes | setup +30.4 ps at SS; hold +4.4 ps at FF (shift mode: +129.0 and +4.4 ps) | 61, own flat timing |
| Core clock: flat, the engine with the ECO'd dispatch | setup and hold, both modes | setup +7.1 ps at SS (`pipe2_rsp_ready` into `u_lane2`); hold +4.0 ps at FF (shift mode: +129.0 and +4.0 ps) | 61, own flat timing |
| Utilization (routed, sign-off's count) | walker 52%, dispatch 54% (+-0.5) | 52.24%, 54.14% | 61, own targets |
| Die area at RTL freeze | walker at most 14,950 um2, dispatch 11,380 um2 | 14,946 um2, 11,337 um2 | 59 |
| SLVT share | at most 28% | walker 0.66%, dispatch 2.27%, top 0.59%; engine 1.09% of 123,864 cells | 61, own targets |
| Port skew (the project's figure) | 30 ps at port registers | walker 6.7 ps (clk) and 15.4 ps (`ring_clk`), dispatch **40.0** and 21.3 ps, top 9.7 and 29.0 ps at SS (top `ring_clk` **31.6** ps at TT, **32.1** ps at FF) | 61, own targets |
| Clock-pin slew at TT | 60 ps | walker 38.0 ps, dispatch 54.7 ps, top 28.8 ps | 61 |
| Static IR drop | 3% per rail: 2.5% top, 0.5% each partition | top 1.23%, walker 0.31%, dispatch 0.22%; sum 1.54% | 61, own targets |
| Idle power | at most 15% of the workload's (standard cells, TT) | engine 10.4% (walker 7.5%, dispatch 15.8%, top 20.0%) | 61, own idle power |
| Power over the workload (TT) | no limit; estimate | walker 33.7 mW, dispatch 30.5 mW, top 170.7 mW | 61 |
| Coverage | 90% of lines and branches | top's draw 100% and 98.7%; walker 100% and 99.2%; dispatch 100% and 98.4% | 59 |
| Mutants caught | 85% of 30, 70% of 20 in control | top's draw 29 of 30 and 18 of 20; walker's 27 of 30 and 16 of 20; dispatch's 30 of 30 and 20 of 20 | 59 |
| ECO: changed instances | under 3% of the partition's | 0.59% (sign-off's count) | 61 |
| Cells (planned) | walker 20,000, dispatch 19,000, top 9,000 | 19,732, 31,818, 2,084 (synthesized); 124,032 at every level, routed | 59 |

In run 61 the dispatch's setup at SS and the port skew figures in bold miss
their targets.
`dispatch` is larger than planned because its four reorder buffers (32 slots,
four write ports each) are 79% of it, and the top is smaller because its
crossbar is a valid decode; the specification gives the counts and the
choice of `QUEUE_DEPTH` (12).

## Status

**Not signed off at the current commit.** Run 59 signed off every level,
the owner-override ECO and every own check from one clean `make signoff`
of commit b704642, but a second clean build of the same design did not
repeat it: the walker's tree stage mirrored a different number of cells,
and that build's dispatch failed setup by 4.2 ps. The cause was the tree
stage's `optimize_mirroring`, whose order follows memory addresses; it is
gone (df2530f), and the partitions' stages now give byte-identical
databases in two builds from the same inputs (`runs/60-repeatable-build.rst`).
Run 61 then built the engine once from a clean clone of ec612bf:

| Level | Verdict | Failing or open checks | Run |
|---|---|---|---|
| `walker` | PASS | none (27 checks pass) | 61 |
| `dispatch` | FAIL | slack: setup -2.0 ps at SS, 2 of 9,822 endpoints, `wlk_rsp_slot[2]` through the reorder buffer's bypass into `u_reorder0/result_nexthop[11]` | 61 |
| `gimli_lpm` | FAIL | levels only (the dispatch is not signed off); setup +50.9 ps, hold +9.3 ps | 61 |
| `dispatch_eco` (owner override) | PASS | none (28 checks pass): setup +6.7 ps, hold +3.7 ps, 0.59% of instances changed | 61 |

| Own check | Result (run 61) |
|---|---|
| flat timing, the frozen engine | PASS: setup +30.4 ps at SS, hold +4.4 ps at FF (both modes) |
| flat timing with the ECO'd dispatch | PASS: setup +7.1 ps at SS, hold +4.0 ps at FF (both modes) |
| targets | FAIL: port skew of the dispatch's clk 40.0 ps at SS and of the top's `ring_clk` 31.6 and 32.1 ps at TT and FF (at most 30); utilization 52.24% and 54.14%, SLVT 1.09% of 123,864 cells and the sums of drops (1.45% worst) pass |
| scan shift (every level), four-state reset, clock gating | PASS |
| idle power | PASS: engine 10.4% of the workload's standard-cell power |

Open, each listed in `signoff/pending` with its figure:

- The dispatch's response slot paths. After routing, the reorder buffers'
  result and done registers on the ungated branch arrive 53 ps ahead of the
  register from which the port budgets count (the tree stage, on placement
  estimates, saw 9 ps), and the slot bits cross about 100 um of the strip
  to `u_reorder0`. The budget moved from 390 to 370 ps (-2.0 ps in run
  61's sign-off), and two trials in the eco stage missed too (setup repair
  with an incremental route, -2.5 ps; early port register buffers in the
  tree stage, whose incremental route left markers). A threshold round on
  run 61's own eco database then moved 27 cells of those paths to SLVT in
  place and read +15.4 ps on the same wires and extraction (a trial). The
  dispatch's eco stage now ends with that round (eco_vt_setup_margin).
  That stage, run once on run 61's route database with this commit's
  flow, ended at +15.4 ps with its own extraction; its final stage,
  sign-off and a clean `make signoff` have not run with it. In run 61's flat timing the class has
  +36.3 ps, but the top's side used 378 ps against the new 370.
- The top's levels check, for the dispatch alone.
- Port skew (own targets check). The dispatch's clk port registers spread
  40.0 ps from their mean at SS, from the same early ungated registers,
  which the threshold round does not move; the top's `ring_clk` port
  registers 31.6 and 32.1 ps at TT and FF, not traced.

Weaknesses seen and left as they are:

- Flat setup with the ECO'd dispatch is +7.1 ps at SS, from `pipe2_rsp_ready`
  into `u_lane2/req_ready`, where the frozen dispatch has +30.4 ps on the
  same path (run 61); not traced.
- The placement stage keeps its own `optimize_mirroring`. It repeated in
  every build seen from the same inputs (runs 58 and 59, runs 60 and 61),
  but it is the same command that did not repeat in the tree stage.
- The dispatch's eco stage still routes the whole partition again. A trial
  with only the changed nets routed left 52 markers after 60 passes on one
  database, as run 49 had, and was clean on another; the stage repeats
  exactly in two builds (runs 60 and 61), so the full route is no longer a
  source of spread between builds of one commit.
- The top's flow still covers the views' missing on-chip variation on
  paths between partitions with one setup uncertainty per partition (34 ps
  into the walkers, 25 ps into dispatch). A figure per pin group, from the
  partitions' own timing, has not been made. With a buffer beside every
  partition output that carries more than the budget's 10 fF (89e1864),
  run 61's flat timing has the wake path into the walkers at +60.7 ps
  (+5.8 ps in run 59). Among the 20 worst flat setup paths between levels
  the views now read at most 35.0 ps better than flat timing (59.4 ps in
  run 59), and among the 20 worst hold paths at most 5.4 ps (19.5 ps);
  `scripts/boundary_slack.sh` makes that report.

The hand-off views of run 61, all three frozen levels and the ECO'd
dispatch, were built by the targets that `make handoff` and `make signoff`
run (`build/handoff/`); the dispatch's and the top's are not signed off.

## Releases

Each release is marked here by the commit of main that was built. The
project keeps only its branch main, and no tag is needed to find a release.

| Release | Commit | Run | What it holds | Open at release |
|---|---|---|---|---|
| 1.0 | c07056c | 52 | The frozen engine and the owner-override ECO, SIGNOFF PASS at `walker`, `dispatch`, `gimli_lpm` and `dispatch_eco` (also with `--release`), hand-off views of each | flat timing of the frozen engine missed setup by 4.1 ps and hold by under 0.05 ps; the targets check failed on utilization (walker 52.89%, dispatch 55.33%) and the walker's port skew (31.2 and 32.3 ps) |

Release 1.1 (a signed-off engine whose build repeats) has not been made:
run 61 is its candidate build and did not sign off. Run 59 (b704642),
which did, is not a release, since its build did not repeat.
