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
early sign-off (constraints and taps) on every level. CI took 18 minutes
(1,054 s) from a clean clone with an empty HOME on commit 9737dc8, with
other runs sharing the machine.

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

Figures come from run 57 (`runs/57-clean-signoff.rst`): one `make signoff`
from a clean clone of commit 2749e03 with an empty build folder, no step run
again by hand, whose sign-off verdicts were all in after 168 minutes on 15
cores. It was stopped during its last own check (idle power); rows that
name an earlier run (54 or 55) were not read again from run 57.
Timing is signed off with extracted parasitics and 5% OCV, setup at SS and
hold at FF, in both modes. Paths that touch an SRAM rest on its
typical-only view with a 10% derate, and power and drop figures that
contain SRAMs rest on their Liberty alone; both are estimates. Release 1.0
(tag `v1.0`, run 52) keeps its own README and records.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Peak throughput | 4 lookups per cycle (4,000 per kcycle) | 4,000 per kcycle | 55, bench `test=workload` |
| Backpressure, 3 per cycle uniform | under 1% (10,000 ppm) | 2,000 ppm, worst pipe | 55, bench `test=uniform3` |
| Latency without contention | at most 34 cycles | 28 cycles | bench, every run |
| Core clock, 943 ps: walker | setup at SS, hold at FF | +21.4 ps; hold +0.5 ps | 57 |
| Core clock: dispatch | setup at SS, hold at FF | +5.4 ps; hold +5.6 ps | 57 |
| Core clock: top | setup at SS, hold at FF | +41.6 ps; hold +19.0 ps | 57 |
| Core clock: dispatch with the owner override (ECO) | setup at SS, hold at FF | +5.9 ps; hold +4.4 ps | 57 |
| Core clock: flat, the frozen engine | setup and hold, both modes | setup +21.3 ps at SS; hold +6.3 ps at FF (shift mode: +132.0 and +6.3 ps) | 57, own flat timing |
| Core clock: flat, the engine with the ECO'd dispatch | setup and hold, both modes | setup +31.7 ps at SS; hold +5.5 ps at FF (shift mode: +132.0 and +5.5 ps) | 57, own flat timing |
| Utilization (routed, sign-off's count) | walker 52%, dispatch 54% (+-0.5) | 52.23%, 54.31% | 57, own targets |
| Die area at RTL freeze | walker at most 14,950 um2, dispatch 11,380 um2 | 14,946 um2, 11,337 um2 (the ECO's the same) | 55 |
| SLVT share | at most 28% | walker 0.66%, dispatch 2.47%, top 0.59%; engine 1.15% of 123,926 cells | 57, own targets |
| Port skew (the project's figure) | 30 ps at port registers | walker 8.5 ps (clk) and 16.2 ps (`ring_clk`), dispatch 19.6 and 22.8 ps, top 11.1 and 9.5 ps at SS | 57, own targets |
| Clock-pin slew at TT | 60 ps | walker 31.8 ps, dispatch 21.6 ps, top 21.8 ps | 54 |
| Static IR drop | 3% per rail: 2.5% top, 0.5% each partition | top 1.23%, walker 0.32%, dispatch 0.18%; sum 1.55% | 57, own targets |
| Idle power | at most 15% of the workload's (standard cells, TT) | engine 10.6% (walker 7.5%, dispatch 16.0%, top 22.1%) | 55, not run on run 57 |
| Power over the workload (TT) | no limit; estimate | walker 33.7 mW, dispatch 30.6 mW (ECO 30.5 mW), top 170.7 mW | 57 |
| Coverage | 90% of lines and branches | top's draw 100% and 98.7%; walker 100% and 99.2%; dispatch 100% and 98.4% | 54 |
| Mutants caught | 85% of 30, 70% of 20 in control | top's draw 29 of 30 and 18 of 20; walker's 27 of 30 and 16 of 20; dispatch's 30 of 30 and 20 of 20 | 54 |
| ECO: changed instances | under 3% of the partition's | 0.36% (sign-off's count), with 72 hold buffers from the port-hold round and 51 cells swapped to another threshold flavour in place | 57 |
| Cells (planned) | walker 20,000, dispatch 19,000, top 9,000 | 19,732, 31,818, 2,084 (synthesized); 123,926 at every level, routed | 57 |

Figures in bold miss their target; the status section says where each
stands.
`dispatch` is larger than planned because its four reorder buffers (32 slots,
four write ports each) are 79% of it, and the top is smaller because its
crossbar is a valid decode; the specification gives the counts and the
choice of `QUEUE_DEPTH` (12).

## Status

**Run 57 does not sign off the engine.** One `make signoff` from a clean
clone of commit 2749e03 gives SIGNOFF PASS for `walker` and for the
owner-override ECO (`dispatch_eco`), and **SIGNOFF FAIL for `dispatch`**, on
slew alone (20 pins at 325.9 ps against 320 ps at SS, all on one net of
`u_reorder3`), and therefore for `gimli_lpm`, whose only failing check is
its levels check on the dispatch's run. Run 55 (commit ba1fece) signed off
every level but missed two of the project's own targets; run 57's changes
close both, and the dispatch's slew is the open item. Release 1.0 (tag
`v1.0`, run 52) is the released engine.

| Level | Verdict | Failing or open checks | Run |
|---|---|---|---|
| `walker` | PASS | none (27 checks pass) | 57 |
| `dispatch` | **FAIL** | electrical: slew 325.9 ps against 320 ps at SS on `u_reorder3/net4911` (20 pins at SS, 25 at FF) | 57 |
| `gimli_lpm` | **FAIL** | levels: the dispatch's run is FAIL; the other 27 checks pass | 57 |
| `dispatch_eco` (owner override) | PASS | none (28 checks pass: outline, pins, pin order, ports, placement and clock tree as frozen, 0.36% of instances changed, equivalence with the patched RTL, gate simulation with the hot-subtree run, DRC) | 57 |

The project's own checks on run 57's databases. `make signoff` was stopped
during its last own check (idle power); every other own check ran in it,
and flat timing and targets were also run by hand beforehand, with the same
figures:

| Check | Result |
|---|---|
| flat timing, the frozen engine | PASS: setup +21.3 ps at SS, hold +6.3 ps at FF |
| flat timing with the ECO'd dispatch | PASS: setup +31.7 ps at SS, hold +5.5 ps at FF |
| targets | PASS: utilization, SLVT, every port skew (the top's `ring_clk` 9.5 ps) and the sums of drops |
| scan shift (every level), four-state reset, clock gating | PASS |
| idle power | not run on run 57's databases (run 55: PASS, engine 10.6%) |

Closed in run 57:

- The top's `ring_clk` port skew (55.4 ps in run 55, 9.5 ps now): the
  far-chain search of the top's tree stage takes the tree stage's own
  far-sink buffers too (run 56 traced `ring_out_data[0,1,3,6]` to one fed
  over 120 um from its leaf).
- Flat hold with the ECO'd dispatch (-4.3 ps in run 55, +5.5 ps now): the
  ECO's timing round keeps each data port's hold slack at the frozen
  dispatch's figure or 28 ps.
- Flat hold on the pipe valid ports (+1.5 ps in run 55; the worst flat hold
  path is now inside a walker at +6.3 ps): the dispatch's flow repairs hold
  on `pipe*_req_valid` 25 ps ahead of its budget, and the top's flow keeps
  the clock's 8 ps of hold uncertainty at the partitions' `clk` pins (the
  budget document, hold at a partition's inputs).

Open (each in `signoff/pending` with its figure and records):

- The dispatch's slew on `u_reorder3/net4911`, a BUFx10 with 77 loads. The
  partition's eco stage routes every net again after its repair, and its
  own extraction after that route reads the miss but does not act on it.

The hand-off views of run 57, all three frozen levels and the ECO'd
dispatch, were built by the targets that `make handoff` and `make signoff`
run (`build/handoff/`); the sign-off reports are copied there once
`make signoff`'s own checks finish, which they did not in run 57.
