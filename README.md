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
early sign-off (constraints and taps) on every level. It took 19 minutes from
a clean clone with an empty HOME on commit e6648d0.

    make signoff            every level to GDS, its hand-off views, the sign-off
                            command at every level and the project's own checks
    make handoff            build/handoff/LEVEL: GDS, LEF, Liberty per corner,
                            netlist, SPEF and the constraints of each mode
    make walker-final       one level through a stage (synth, floorplan, place,
                            cts, route, final)
    make walker-check       the floorplan and scan check of a placed level
    make pictures           the placement pictures in runs/

A stage reruns only when the content of one of its inputs has changed, and
each level's stages run with a pinned thread count (4 for the walker, 8 for
the others). Build outputs go to `build/`, which is not part of the
repository. On this machine a partition takes about 50 minutes from
synthesis to GDS (the two side by side), the top 20 more, and a partition's
full sign-off about 30 minutes; the top's sign-off DRC checks 190 windows,
about two hours at the rate of run 37.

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

Figures come from these runs, all recorded in `runs/`: the walker built at
commit 9eb505c and signed off (run 45), the dispatch built with the payload
gates of the RTL frozen at commit bc5d822 and signed off against the budgets
of commit 62288ee (run 42), the top built on both (run 48) and the project's
own checks on those databases (run 48). Timing is signed off with extracted
parasitics and 5% OCV, setup at SS and hold at FF, in both modes. Paths that
touch an SRAM rest on its typical-only view with a 10% derate, and power and
drop figures that contain SRAMs rest on their Liberty alone; both are
estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Peak throughput | 4 lookups per cycle (4,000 per kcycle) | 4,000 per kcycle | bench `test=workload` |
| Backpressure, 3 per cycle uniform | under 1% (10,000 ppm) | 2,000 ppm, worst pipe | bench `test=uniform3` |
| Latency without contention | at most 34 cycles | 28 cycles | bench, every run |
| Core clock, 943 ps: walker | setup at SS, hold at FF | +15.4 ps; hold +6.5 ps | 45 |
| Core clock: dispatch | setup at SS, hold at FF | +1.2 ps; hold +5.7 ps | 42 |
| Core clock: top | setup at SS, hold at FF | +13.0 ps; hold +7.6 ps | 48 |
| Core clock: flat, whole engine | setup and hold, both modes | setup **-6.0 ps** at SS (pipe valids into dispatch's allocate registers); hold +6.5 ps at FF | 48, own flat timing |
| Utilization (routed, sign-off's count) | walker 52%, dispatch 54% | **52.9%**, **55.8%** | 45, 42 |
| Die area at RTL freeze | walker at most 14,950 um2, dispatch 11,380 um2 | 14,946 um2, 11,337 um2 | 45, 42 |
| SLVT share | at most 28% | walker 0.54%, dispatch 3.40%, top 0.77%; engine 1.34% of 122,967 cells | 48, own targets |
| Port skew (the project's figure) | 30 ps at port registers | **walker 31.6 ps, dispatch 40.8 ps, top `ring_clk` 37.0 ps** at SS | 48, own targets |
| Static IR drop | 3% per rail: 2.5% top, 0.5% each partition | top 1.25%, walker 0.34%, dispatch 0.18%; sum 1.59% | 42, 45, 48 |
| Idle power | at most 15% of the workload's (standard cells, TT) | engine 10.7% (walker 7.7%, dispatch 15.6%, top 25.0%) | 48, own idle power |
| Coverage | 90% of lines and branches | top's draw 100% and 98.7%; walker 100% and 99.2%; dispatch 100% and 98.4% | 42, 45, 48 |
| Mutants caught | 85% of 30, 70% of 20 in control | top's draw 29 of 30 and 18 of 20; walker's 27 of 30 and 16 of 20; dispatch's 30 of 30 and 20 of 20 | 42, 45, 48 |
| Cells (planned) | walker 20,000, dispatch 19,000, top 9,000 | 19,732, 31,818, 2,084 (synthesized); 102,455 at every level, placed | 42, 45, 48 |

Figures in bold miss their target and stand in `signoff/pending`.
`dispatch` is larger than planned because its four reorder buffers (32 slots,
four write ports each) are 79% of it, and the top is smaller because its
crossbar is a valid decode; the specification gives the counts and the
choice of `QUEUE_DEPTH` (12).

## Status

This pass rebuilt every level on the outlines that the limits fix at RTL
freeze, with the new power grids, clock leaves and payload gates, and took
each through sign-off. The walker and the dispatch give SIGNOFF PASS. Every
check of the top passes, in two runs of the command: DRC alone (190 of 946
windows) and all the others. The design is not signed off: the top has no
single verdict of one run, flat setup misses by 6.0 ps, and the project's
utilization and port-skew targets miss (the port skew also on the top's
`ring_clk`).

| Level | Verdict | Failing or open checks | Run |
|---|---|---|---|
| `walker` | PASS | none (28 checks pass) | 45 |
| `dispatch` | PASS | none (28 checks pass), against the routed `wlk_rsp` budgets | 42 |
| `gimli_lpm` | every check passes, in two runs | 28 checks pass; DRC passes in a run of its own | 48 |

The project's own checks (run 48): scan flush, four-state, clock gating and
idle power pass; flat timing fails on setup; the targets script fails on
utilization and port skew and passes the sums of drops and the SLVT share.

Closed this pass:

- Static drop at every level (run 38 found its causes: row-end clock buffers
  in the partitions, thin M8 and M9 straps and the point at which the check
  draws each partition's power at the top); the mesh is derived in the
  specification's power grid section.
- Clock-pin slew at every level (smaller leaf clusters, SRAM clock buffers at
  their pins, far `ring_clk` sinks on buffers of their own).
- Hold at every level and flat, including the top's scan inputs: the top's
  repair covers the views' missing OCV (budget document).
- The walker's slew on long nets (placement repair against routed detours),
  and the eco stage, which now reroutes only the nets it changes (run 46 on
  run 29's walker, run 45 in the walker's chain).
- The engine's idle ratio, with the payload gates (review rows G1 to G11).
- The partitions' own mutant draws (run 44).
- Integration notes (`doc/integration.rst`), and the hand-off views of all
  three levels (GDS, LEF, Liberty per corner for the partitions, netlist,
  SPEF, the constraints of each mode) built from this pass's databases.

Open (each in `signoff/pending` with its figure and cause):

- Flat setup, -6.0 ps at SS: the dispatch's ungated allocate registers
  are clocked 59 ps ahead of the engine's mean arrival, which its gated
  branches' delay buffers moved later. The fix lies in the dispatch's clock
  tree.
- Utilization (walker 52.9%, dispatch 55.8%) and the project's 30 ps port
  skew (walker, dispatch, the top's `ring_clk`).
- A single sign-off verdict for the top, from `make signoff`.
- The owner-override ECO on the dispatch database: its RTL patch (rebased
  onto the RTL frozen again), hot-subtree run and sign-off configuration are
  ready (run 40). The ECO stage rewires 12 spare cells without adding,
  moving or resizing any (metal only), and on the edited database the
  hot-subtree run, equivalence, the frozen check and the 3% goal pass, but
  its incremental route still leaves 13 shorts in the SRAM bus strip (35 in
  run 47, 13 with the long nets on M5 and M6 in run 50), so the ECO has no
  final database yet.
- Release 1.0.

Not done: `make signoff` as one command from a clean checkout has not been
run. This pass built the levels stage by stage with the commands it runs,
and the dispatch of run 42 was built against the `wlk_rsp` budgets before
their change and signed off against the new ones, so its stage keys were
brought up to date by hand once (run 42). A clean build reruns every stage.
