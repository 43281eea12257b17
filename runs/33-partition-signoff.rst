Full sign-off of the routed partitions
======================================

``signoff run signoff/LEVEL.toml -j 3 --out build/signoff/LEVEL --record``
on the final databases of run 29 (walker and dispatch side by side, both
modes, every corner), with power and drop over the workload's steady state
(``power_window = "workload"``). Both verdicts are FAIL; the figures are in
``runs/signoff.csv``.

=========== ============== ============== =========================================
Check       walker         dispatch       Note
=========== ============== ============== =========================================
lock        PASS           PASS
design      PASS           PASS
bench       PASS           PASS           through the top's bench, every copy
coverage    PASS           PASS           walker 99.3% lines, 98.3% branches;
                                          dispatch 97.3%, 92.2%
mutants     FAIL           FAIL           walker 22 of 30; dispatch 22 of 30 and
                                          12 of 20 in control (own draws)
gatesim     PASS           PASS
size        PASS           PASS           19,732 and 31,430 cells synthesized
equiv       PASS           PASS
rtl         PASS           PASS
structure   PASS           PASS           chains stitched; the walker's two rows
                                          from run 14 are gone
crossings   PASS           PASS
placement   PASS           PASS           utilization 51.4% and 52.8%
macros      PASS           PASS
grid        PASS           PASS
routing     PASS           PASS           0 router violations
power       PASS           PASS           51.9 mW (41.0 SRAM); 36.0 mW (20.0 SRAM)
ir          FAIL           FAIL           1.00% / 0.98% against 0.5%
drc         PASS           PASS
lvs         PASS           PASS
corners     PASS           PASS
parasitics  PASS           PASS
slack       FAIL           PASS           walker hold -5.4 ps at FF (2 endpoints);
                                          setup +10.9 ps (walker), +1.1 ps (dispatch)
clocks      OPEN           PASS           walker clock-pin slew 102.6 ps at TT
                                          (68 pins); port skew 15.9 and 24.3 ps
electrical  OPEN           PASS           walker slew 13 pins, 0.407 ns at SS
sdc         PASS           PASS
constrained PASS           PASS
exceptions  PASS           PASS
=========== ============== ============== =========================================

The misses, with their causes:

* Drop. The partition grids were sized on run 14's whole-run average
  (26.7 mW for the walker); over the steady state the walker draws 51.9 mW.
  The worst points reported are SRAM clock buffers (walker
  ``sram_clock_buffer_5`` and ``_3``, dispatch ``sram_clock_buffer_3``); the
  grid around them has not been examined yet.
* Walker hold at FF. The level 1 SRAM's address pins, which need about 50 ps
  of hold, miss by 5.4 and 3.1 ps after extraction; the route stage had left
  them met on global-route parasitics.
* Walker slew. Long nets on small placement buffers; the placement estimate
  showed them under the limit even with a 40% margin.
* Walker clock-pin slew. 68 leaf pins over 60 ps at TT, worst beside the
  level 6 SRAM. Run 14's 26 ``ring_clk`` pins are no longer among them.
* Mutants. Each partition's own draw catches fewer than the top's (29 of 30
  there). The survivors are listed in ``signoff/pending``; they are not
  analysed yet.

The eco stage that would repair the hold and slew misses on the extracted
database rerouted every net (run 28), so these stand in ``signoff/pending``.

Idle power (``scripts/idle_power.py``, the power check over the workload
run's idle and steady-state windows, standard cells only, TT)::

    INFO idle_power/walker idle 0.8282 mW over 1886 ns, workload 10.9046 mW over 943 ns, 7.6% (standard cells at TT; left out: 1 fakeram7_128x64, 6 fakeram_256x64)
    INFO idle_power/dispatch idle 5.6200 mW over 1886 ns, workload 16.0313 mW over 943 ns, 35.1% (standard cells at TT; left out: 4 fakeram7_256x32)

The dispatch's idle power is 35% of its load: only the next-hop arrays are
gated, and its lane queues, tags and stations run at every edge.
