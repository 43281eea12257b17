First attempts at one clean ``make signoff``
============================================

Two attempts at ``make signoff`` from a fresh clone with an empty build
folder and an empty HOME, at commits 83f7895 and 1560aa5. Neither reached
the top: each stopped at the dispatch, and each was stopped by hand once its
cause was clear. Their build folder was lost with the machine, so the lines
below are those that the commits after each attempt quote; the figures were
read from the stage summaries and the sign-off output at the time. Nothing
of these attempts stands as a result.

Why the route stage and sign-off disagreed
------------------------------------------

Before these attempts, the route, final and eco stages read the SDC before
the extracted or estimated parasitics. The budgets of the partition ports
count from the mean clock arrival at the registers (``at_mean_arrival``),
which picks its reference register when the SDC is read. Without
parasitics, the dispatch's reference (``u_lane0/queue[103]``, 245.4 ps) was
14 ps ahead of the extracted mean (``nexthops[21][8]``, 259.2 ps), so the
route stage saw +15.9 ps on the pipe valid ports where sign-off saw +1.2 ps.
Commit 83f7895 reads the parasitics first in every stage after the tree
(budget document, flow mean arrival) and lets the dispatch repair to 15 ps
past zero at route, for the trunk variation that flat timing adds.

Attempt 1, commit 83f7895
-------------------------

The walker and the dispatch were built. The dispatch's sign-off failed the
electrical group: slew over the limit on 23, 18 and 40 pins at SS, TT and FF,
the worst ``u_reorder1/_07309_/A2`` at 341.5 ps at FF against 320 ps, one
reorder-buffer net of 40 loads. The dispatch had no eco stage; commit
1560aa5 gives it one (``ECO_LEVELS``). The attempt was stopped.

Attempt 2, commit 1560aa5
-------------------------

* walker: SIGNOFF PASS (27 checks passed; setup +12.5 ps, hold +6.3 ps,
  33.7 mW). Its eco stage rerouted 8 nets with no router violation.
* dispatch final ahead of the eco stage: slow WNS +9.4 ps (worst on the
  ``wlk_rsp`` ports; the pipe valid paths above +10.7 ps), hold +1.9 ps at
  FF.
* dispatch eco stage: 2 nets repaired (``u_reorder1/net4827``,
  ``u_reorder2/net4978``) with 3 buffers. The incremental detailed route
  kept 44 markers (18 shorts and end-of-line keep-outs, on ``net4827``,
  ``net7562``, ``net7563`` and ``clknet_leaf_19_u_reorder1/answer_clk``)
  through 60 passes. A round in which every net named in a marker lost its
  wire (commit 99b17cd) came back to 44, and the stage was stopped.

Commit 38cabea takes those rounds out again and gives the dispatch's eco
stage a full detailed route within its guides (every signal wire destroyed,
every cell in place), as the closing notes of the sign-off tool describe
for an ECO whose incremental route does not converge.

In the attempt's folder, after the change to the eco stage, the walker's
eco, final, abstract and hand-off stage keys were brought up to date by hand
(their inputs' changed code paths do not act on a level without markers).
That folder is lost and none of its results are used; run 51 rebuilds every
level from an empty folder.
