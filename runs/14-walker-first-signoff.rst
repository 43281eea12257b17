Walker: first sign-off on the routed database
=============================================

The walker of run 13 (commit 7a3238f) went through the sign-off command's
timing, layout, logic and deck groups, in two runs side by side::

    signoff run signoff/walker.toml --only timing,layout -j 6 --out build/signoff/walker-tl
    signoff run signoff/walker.toml --only logic,decks -j 6 --out build/signoff/walker-ld

The function group (bench, coverage, mutants, gate simulation) runs at the
top and in run 21. Verdicts by check:

=========== ======= ==================================================================
Check       Verdict Note
=========== ======= ==================================================================
placement   PASS    utilization 51.6% (cells 2,976 um2, macros 4,575 um2, core 14,799 um2)
grid        PASS
parasitics  PASS
corners     PASS
slack       PASS    42 of 42: setup +7.7 ps at SS, hold +1.8 ps at FF, both modes
routing     PASS    0 router violations, 128,708 um of wire, nothing above M5
macros      PASS
constrained PASS
exceptions  PASS
sdc         PASS
power       PASS    26.7 mW on the workload, 24.0 mW of it in the SRAMs
ir          PASS    0.21% (1.4 mV), against the partition's 0.5%
size        PASS    19,732 cells synthesized
equiv       PASS
rtl         PASS
crossings   PASS
lvs         PASS
drc         PASS    0 violations (10,983 markers that a stock block also has)
antenna     N/A     the kit has no antenna rules
electrical  FAIL    slew: 12 pins over at SS, worst 0.4235 ns against 0.32
clocks      FAIL    clock-pin slew 89.6 ps at TT against 60, on 26 pins
structure   FAIL    scan_in unread and scan_out constant: chains not stitched yet
=========== ======= ==================================================================

Clock figures: latency 276 ps at SS, skew 52 ps, port skew 18.6 ps (within the
30 ps rule), so the 105 ps spread that run 13 saw lies between the SRAM pins
and the flops, not at the port registers.

Causes and next steps:

* Slew. All 12 SS misses are on the ring station's held word, which fans out
  to the seven SRAMs' write data and address muxes. The route stage runs no
  ``repair_design`` after global route (run 12 stopped it after four minutes).
  The nets must be buffered before global route.
* Clock-pin slew. The 26 pins are the held-word registers of the ring
  station, on ``ring_clk``, whose tree was built with the same settings as the
  core clock's and left a long branch.
* Structure. The stitch of run 11 goes into the place stage.

Each stands in ``signoff/pending`` with its figure until fixed.
