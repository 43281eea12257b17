gimli-lpm port budgets
======================

Each hardened partition is closed on its own, against input and output
delays on its ports. Those delays stand for the part of a flat path that lies
outside the partition: the register at the other end, the top's logic and
the wire across the spine. This document derives every partition budget from
its flat path and gives the top's budgets, which are the specification's.
The SDCs in ``constraints/`` carry the same numbers, each with a comment
naming its path.

The figures below are estimates from the first synthesis and from the
floorplan's distances. They are replaced by the top's placed timing once the
top has been placed with the partitions' views.

How a budget is set
-------------------

All delays count from the mean clock arrival at the registers, as the sign-off
tool measures port budgets (``at_mean_arrival`` in the SDCs). A core cycle
leaves 915 ps once the 28 ps of setup uncertainty are taken off the 943 ps
period, and a ring cycle leaves 3,972 ps.

A flat path is cut into parts at the partition pins. For each part we
estimate its delay at the slow corner with the 5% late derate. What is left
of the cycle after all parts is the slack, and each part gets an equal share
of it. A path with one partition pin has two parts (partition and outside)
and each gets half. A path that crosses two partition pins through the top
has three parts and each gets a third: the wake, and the ring and scan hops
from one partition to the next. The input delay on a pin is then the
arrival there (the parts before it plus their shares), and the output delay
is what remains of the cycle after that arrival.

For hold, the two sides meet at 20 ps after the mean clock arrival on every
spine, ring and scan pin. A partition keeps its outputs stable until then
(output delay ``-min -20``) and may rely on its inputs being stable until
then (input delay ``-min 20``). The 20 ps is the clock-to-output of the
fastest flop at the fast corner (22 ps for an SLVT ``SDFHx1``, less 5%), so
a registered output meets it without delay cells, and the top adds hold
delay on its own side where one of its registers clocks early. The pipe ports
of dispatch meet at the clock arrival itself, which is the specification's
hold budget for the top's pipe ports.

Estimates
---------

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Item
     - Delay
     - Basis
   * - Flop clock to output (far end)
     - 55 ps
     - LVT ``SDFHx1`` at SS with a light load, 52 ps, plus 5%
   * - Flop setup (far end)
     - 40 ps
     - LVT ``SDFHx1`` at SS with a wire's slew at D
   * - Buffered wire
     - 0.68 ps/um
     - ``BUFx6f`` every 100 um on the platform's average signal RC (0.65 ps/um), plus 5%
   * - Top port buffer
     - 35 ps
     - ``BUFx4`` and its first 20 um
   * - Clock offset between levels
     - 30 ps
     - the port-skew limit, taken at the register at the other end
   * - Partition part
     - per port
     - the partition's first synthesis at SS with the derates and no wires, plus the wire from pin to register

The wire lengths come from the floorplan. A request or an answer crosses at
most 350 um between the dispatch pins and the far walker's pins, and each
hop between a station and a partition is taken at that full length, so the
budgets hold wherever the top places its stations on the spine. Ring and
scan hops are taken at 400 um, which covers the diagonal between the walker
rows. Inside a partition we allow 50 um from a walker pin to its port
registers, 170 um for the walker's result registers at the east end, 100 um
inside dispatch from a lane or reorder buffer to the spine-side pins, and
20 um from a pipe pin to its lane.

The top's owner decode for the wake is taken as three gate levels and one
buffer level on the lane valid (105 ps), and the station's payload enable as
one buffer level and a multiplexer (52 ps).

Walker
------

Edges count from the edge that accepts a lookup, as in the specification.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 8 12

   * - Ports
     - Flat path
     - Parts (ps)
     - Slack
     - Budget (ps)
   * - ``req_*``
     - top request station (edge 3) to walker input register (edge 4)
     - outside 323 (55+238+30), walker 80 (46+34)
     - 512
     - in 580, min 20
   * - ``req_wake``
     - dispatch lane output register (edge 2), top owner decode, walker wake register (edge 3)
     - dispatch 356 (288+68), top 373 (105+238+30), walker 80 (46+34)
     - 106
     - in 790, min 100 (routed budgets)
   * - ``req_credit``
     - walker credit register to top credit station
     - walker 123 (89+34), outside 308 (238+40+30)
     - 484
     - out 550, min -20
   * - ``rsp_*``
     - walker output register (edge 25) to top response station (edge 26)
     - walker 218 (102+116), outside 360 (238+52+40+30)
     - 337
     - out 530, min -20
   * - ``ring_in_*``
     - previous station's output register to this station (``ring_clk``)
     - upstream 157 (dispatch, 89+68), top 302 (272+30), walker 229 (195+34)
     - 3284
     - in 2650, min 20
   * - ``ring_out_*``
     - this station's output register to the next walker
     - walker 123 (89+34), top 302, next walker 229
     - 3318
     - out 2745, min -20
   * - ``scan_in``
     - last flop of a chain in the previous partition to the first flop here
     - upstream 206 (55+116+35), top 302, here 191 (35+116+40)
     - 216
     - in 655, min 20
   * - ``scan_out``
     - last flop here to the first flop of the next partition
     - as for ``scan_in``
     - 216
     - out 635, min -20

Dispatch
--------

.. list-table::
   :header-rows: 1
   :widths: 18 32 30 8 12

   * - Ports
     - Flat path
     - Parts (ps)
     - Slack
     - Budget (ps)
   * - ``pipeN_req_valid``
     - pipe (425 ps), top port buffer, lane ready and occupancy registers (edge 0)
     - outside 504 (425+35+14+30), dispatch 426 (412+14)
     - -15
     - in 495, min 0
   * - ``pipeN_req_dest``, ``pipeN_req_tag``
     - pipe, top port buffer, lane input register and reorder tags (edge 0)
     - outside 504, dispatch 131 (117+14)
     - 280
     - in 645, min 0
   * - ``pipeN_rsp_ready``
     - pipe, top port buffer, reorder buffer output queue
     - outside 504, dispatch 300 (286+14)
     - 111
     - in 560, min 0
   * - ``pipeN_req_ready``, ``pipeN_rsp_*``
     - ready and result registers, top port buffer, pipe (425 ps)
     - dispatch 179 (165+14), outside 504 (35+14+425+30)
     - 232
     - out 620, min 0
   * - ``lane_req_valid``, ``lane_req_owner``
     - the wake path, as for the walker's ``req_wake``
     - dispatch 356, top 373, walker 80
     - 106
     - out 525, min -20
   * - ``lane_req_dest``, ``_root``, ``_default``, ``_slot``
     - lane output register (edge 2) to top request station (edge 3)
     - dispatch 190 (122+68), outside 334 (238+26+40+30)
     - 391
     - out 530, min -20
   * - ``lane_wake``
     - lane queue state through the send select (the next ``holding[0]``),
       top OR, ``payload_enable`` beside the request station
     - dispatch 396 (328+68), outside 333 (238+25+40+30)
     - 186
     - out 425, min -20
   * - ``lane_credit``
     - top credit station to the lanes' credit counters
     - outside 323 (55+238+30), dispatch 306 (238+68)
     - 286
     - in 465, min 20
   * - ``wlk_rsp_valid``, ``_source``, ``_slot``
     - top response station (edge 26) to the reorder buffers (edge 27), through slot decode and bypass
     - outside 323, dispatch 400 (332+68)
     - 192
     - in 370, min 20 (routed budgets)
   * - ``wlk_rsp_nexthop``
     - top response station to the reorder buffer slots
     - outside 323, dispatch 280 (212+68)
     - 312
     - in 460, min 20 (routed budgets)
   * - ``ring_in_*``
     - ring control's station register to this station (``ring_clk``)
     - outside 357 (55+272+30), dispatch 235 (167+68)
     - 3380
     - in 2045, min 20
   * - ``ring_out_*``
     - this station's output register to walker 0
     - dispatch 157 (89+68), top 302, walker 229
     - 3284
     - out 2720, min -20
   * - ``scan_in``, ``scan_out``
     - as for the walker
     - as for the walker
     - 216
     - in 655, out 635

``lane_wake`` takes the lane valid's path (the send) through the queue's
shift multiplexer and an OR (40 ps), so its dispatch part is that of
``lane_req_valid`` and 40 ps more. Its name stays outside the ``lane_req_*``
pattern, so the payload's 530 ps never applies to it, whatever the order of
the lines in the SDC.

``lane_req_valid`` and ``lane_req_owner`` also reach the request station,
whose path leaves them an output delay of 473 ps. The wake path is the longer
of the two, so it sets their budget, and the owner bits take the valid's
figure although their own register is faster.

Scan chains 0 to 6 are timed on ``clk`` and chain 7 on ``ring_clk`` with the
same figures, which are easy at 4 ns and at the 10 ns of shift. The scan
input of a scan flop keeps its setup check in the functional mode, so the
scan budgets must also hold at 943 ps.

gimli_lpm
---------

.. list-table::
   :header-rows: 1
   :widths: 22 20 16 16 26

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Basis
   * - ``pipe*``
     - ``clk``
     - 425, min 0
     - 425, min 0
     - specification
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1600, min 0
     - 1600, min 0
     - specification
   * - ``scan_in``, ``scan_out``
     - ``clk``, chain 7 on ``ring_clk``
     - 300, min 0
     - 300, min 0
     - chains through dispatch and walker 3 at 943 ps

Every input of the top is driven by ``BUFx4_ASAP7_75t_R`` and every output
carries 4 fF, as the specification gives for the pipe and ring ports. The
partitions' inputs are driven by the same cell, standing for the top's
repeaters and station flops, and their outputs carry 10 fF (50 um of wire to
the top's first repeater and a ``BUFx6f`` input).

The top's scan budget follows from the chains at 943 ps. A tester input at
300 ps, the top port buffer and 400 um reach the dispatch scan inputs at
607 ps, within their 655 ps. Walker 3 hands its scan outputs over at 280 ps,
and with 400 um and the port buffer the top's scan outputs leave at 587 ps,
so the tester's 300 ps still fits in the 915 ps.

The budgets agree at every handover. On the ring, dispatch and a walker hand
over by 1,252 ps and 1,227 ps, and 302 ps later their bytes reach the next
walker, which expects them by 2,650 ps. Ring control's register reaches the
dispatch input at 357 ps against 2,045 ps, and walker 3's output reaches ring
control by 1,569 ps with its setup. On the wake path, dispatch hands over by
390 ps and the walker expects the wake by 790 ps (800 ps up to run 53, see
routed budgets), which leaves the top 400 ps for its 373 ps. On the lane wake, dispatch hands over by 490 ps,
which leaves the top 425 ps for its 333 ps.

Crossings and resets
--------------------

The only crossing is the ring station's handshake inside each partition.
Every path between ``ring_clk`` and ``clk`` is bounded at 943 ps by
``set_max_delay -ignore_clock_latency``, with its hold check removed. The
core reads the held word two core edges after the first synchronizer stage
has caught the request at the earliest, so a word that settles within one
core period leaves a full cycle to spare even if it left with the request.
The station loads the word one ring cycle before it raises the request,
which adds another 4 ns. The synchronizer inputs get the same bound, which
keeps each handshake step to its nominal two cycles. In the first synthesis
the longest crossing path is about 310 ps.

``rst_n`` and ``ring_rst_n`` are asynchronous and reach only the clearing
flops of the reset synchronizers. They are bounded at 300 ps inside a
partition and at 600 ps at the top, so that every level's synchronizer sees
an edge within one core cycle of the others, and have no hold check.

Open points
-----------

Two dispatch paths take most of their share. The pipe request valid runs
through the acceptance, the occupancy count and the reorder buffer's room to
the lane's ready register, and the pipe keeps 425 ps of its cycle. Dispatch
gets 420 ps for it. The first synthesis needed 426 ps with its wire, 15 ps
short, and a later one 391 ps. The answer valid, source and slot run through
the slot decode and the bypass of the reorder buffers, and dispatch gets
495 ps for them against 400 ps in the first synthesis and 482 ps in the later
one. The budgets stay as derived until the top's placed timing replaces them.
If placement repair does not recover these paths, the ready and answer logic
needs a shorter path from the pins.

The figures rest on a synthesized netlist without wires, on estimated
distances and on typical-only SRAM views with a 10% derate. They are
replaced by the top's placed timing, and the flat timing of both levels
checks the result.

The budgets were then kept through routing. On the routed levels (runs 33
and 37), every partition meets setup and hold at its ports, and the top meets
setup on every port path (+41.6 ps at SS) with hold missed only from its
scan inputs into the dispatch (-11.1 ps at FF). Flat timing of the whole
engine with each level's extracted parasitics (run 37) meets setup (+39.9 ps
at SS) and misses hold by up to 11.4 ps at FF on the paths from the top's
scan and pipe ports into the dispatch's first registers, 4 to 12 ps worse
than the top's sign-off sees through the dispatch's view. Those port hold
budgets (0 ps from the top's mean arrival) are the ones to revisit.

Hold at a partition's inputs
----------------------------

The partitions' timing views carry no on-chip variation. Views of the
routed dispatch written by ``write_timing_model`` with the 5% derates of the
constraints and with every derate removed came out identical, arc for arc
(run 38). At the top, a hold check at a partition input pin therefore misses
the derate on the partition's own clock tree (late, 5%) and on its path from
the pin to the first register (early, 5%), about 5% of 200 ps at FF. That is
what flat timing found: the same paths 4 to 12 ps worse than through the
view.

The budgets stay as they are, and the level that owns the gap takes it. A
partition meets its input hold budget in its own analysis, derates included,
so the missing share lies in how the top sees the partition. The top's flow
repairs hold with a margin of 28 ps: its own 10 ps, 12 ps for the view, and
6 ps for the change from the global route's parasitics to extraction on the
scan inputs into the dispatch, which lost 22 ps there in a trial build of
run 52 (``scan_in[2]`` at +21.4 ps after the route stage's repair at a
margin of 22 ps, -0.9 ps extracted in sign-off). Flat timing then keeps the
paths from the top's pipe and scan ports and from its stations into a
partition's first registers above zero.

That margin was 8 ps short on every path captured at a partition's ``clk``
pin until run 57. The top's flow constraints give those pins more setup
uncertainty (next section), and a clock uncertainty set on a pin replaces
the clock's own there, hold included, so the flow's hold repair saw no hold
uncertainty on those paths where sign-off and flat timing take 8 ps. In a
trial top built on run 56's partitions, the flow read +23.6 ps at FF from
``pipe3_req_valid`` into the dispatch and flat timing -2.0 ps on the same
path, which puts the view's share at 17.6 ps once the 8 ps are counted. The
flow's constraints now set the clock's 8 ps of hold uncertainty on those
pins again.

On the pipe request valid ports the top cannot add the delay that flat
timing asks for. Each valid fans out inside the dispatch both to the lane
logic, whose setup takes most of the budget, and to registers with 160 to
230 ps of setup to spare (the lane's ``in_valid``, the reorder buffers'
allocation and tag registers, run 56), and a delay at the top lands on both.
In the trial top above, whose flow kept the 8 ps, the top's route stage
could not keep its hold margin on ``pipe0_req_valid`` against setup, and
flat timing read -10.0 ps into ``u_reorder0``'s allocation register, 24.4 ps
below the partition's own +14.4 ps. The dispatch's flow therefore repairs
hold on ``pipe*_req_valid`` as if they arrived 25 ps ahead of their budget,
which puts the delay on those short branches inside the partition. The
budget itself stays at 0 ps, and sign-off checks the partition against it.

The owner-override ECO routes the whole dispatch again, and a port's path
to its first register can come out shorter than in the frozen dispatch
whose view the top's hold repair was chosen against. In run 55 flat hold
with the ECO'd dispatch read -4.3 ps from ``pipe3_req_valid`` where the
frozen engine read +1.5 ps. The ECO's timing round therefore holds each data
port's hold slack in the dispatch's own analysis at the frozen dispatch's
figure, less 0.5 ps, or at 28 ps, whichever is less. The floor is twice the
14.3 ps by which flat timing read that port below the partition's own
figure in run 55 (+15.8 ps alone, +1.5 ps flat); held to the frozen figure at
every port, the round added 307 hold buffers in a trial on run 56's
dispatch, on ports with up to 85 ps to spare, and 85 with the floor.

Setup at a partition's inputs
-----------------------------

The same views leave out the derate on a partition's own capture clock and
on its path from the pin to the register, and their setup arcs are single
values taken at one input slew. The walker's ``req_wake`` arc is -190.8 ps
at SS, where the walker's own timing, derated, has 260 ps of clock to its
wake register and 36 ps of path from the pin (run 52's walker). Flat timing
derates both, the view neither. A
path from one partition into another therefore reads worse flat than at
the top. In run 52 flat timing missed setup by 4.1 ps from a dispatch
lane's head register to a walker's wake, while the top's sign-off had no
path under +29.1 ps, so the top saw that path at least 33 ps better.

The budgets stay as they are, and the top takes the gap, since it owns the
wires between the partitions. Its flow constraints give the paths into the
walkers 34 ps more setup uncertainty than sign-off's 28 ps, so that the
top's repair shortens its share of them. Sign-off keeps the specification's
uncertainty at every level, and flat timing checks the result. In run 53
no path into a walker was among the ten worst of flat timing at SS (all
+28.9 ps or better).

Run 59 shows that the 34 ps do not always cover the gap. Flat setup at SS
read +5.8 ps from a dispatch lane's head register through
``lane_req_valid[0]`` and the request station to ``u_walker3``'s wake
register, where the top, through the views, read the same path about 60 ps
better. About 41 ps of that is the derates that the views leave out (the
dispatch's launch path of about 590 ps, and the walker's 243 ps of clock
to the wake register). The rest is the view's driver: inside the dispatch
a BUFx24 drives the pin through the partition's own wire, and the top's
net behind it has 57 loads (46.7 fF). Through the view, the top's wire is
driven from the model's output slew at the pin (29.3 ps) and the far load
sees 114.8 ps of slew; flat, it sees 226.8 ps, which costs the next gate
about 18 ps. The budgets are unchanged and flat timing passes; a setup
margin at the top's flow for paths from one partition's outputs into
another, sized for both parts, has not been made or tried (run 59).

The second part is now taken at its cause: every partition output whose
net at the top carries more than the budget's 10 fF gets a buffer beside
its pin in the top's tree stage (239 outputs in run 61), so that the
partition drives the load its view was made for. In run 61's flat timing
the wake path from ``lane_req_valid[0]`` has +60.7 ps, and among the 20
worst flat setup paths between levels the views read at most 35.0 ps
better than flat timing (59.4 ps in run 59). The first part, the views'
missing derates, is still covered by one setup uncertainty per partition
in the top's flow, not by a figure per pin group.

Run 53 also gave the paths into dispatch 6 ps more hold uncertainty, for
the pipe input that missed hold flat by under 0.05 ps in run 52 where the
top read +10.3 ps. Flat hold then passed (+5.2 ps at FF), but the top's
hold repair put three buffers (78 ps at SS) on ``pipe0_req_valid``, and
flat setup missed by 27.1 ps on four pipe inputs into dispatch. The hold
and setup of a pipe input share its window, and the top cannot see either
edge of it exactly through the view. That extra hold uncertainty was taken
out again.

The top built without it on run 53's partitions kept two hold buffers
(54 ps at SS) on ``pipe0_req_valid`` from its own 28 ps hold margin, and
read +23.7 ps of setup at SS on that path into dispatch, where flat timing
read -1.2 ps: the view of dispatch was 24.9 ps better than flat timing, as
the walkers' views are. Flat hold on the four pipe inputs had 19.1 to
21.7 ps to spare at FF with those buffers. The top's flow constraints
therefore give the paths into dispatch 25 ps more setup uncertainty, as
they give the walkers 34. Setup repair then sees the pipe inputs as flat
timing does, and hold repair, which adds no buffer that would break setup,
stops where the setup side of the window runs out.

Routed budgets
--------------

The routed dispatch of run 42, with the clock gates of run 41, misses setup
by 25.4 ps at SS in its sign-off on 36 paths from ``wlk_rsp_slot`` into the
reorder buffers' next-hop arrays, through the slot decode. The arrays' gated
branches arrive 20 to 35 ps ahead of the mean arrival that the budget counts
from, and the flow's own estimate of that mean was 15 ps earlier than
sign-off's. The top side of the same paths, the response station's register
to the dispatch pin, had over 40 ps to spare in run 37. The budget of
``wlk_rsp_valid``, ``_source`` and ``_slot`` is therefore 390 ps where it was
420, and the top's share grows by 30 ps. The next-hop bits into the same
arrays then missed by 11.1 ps on three paths, and their budget is 460 ps
where it was 480. The dispatch of run 42 was built against the old budgets
and is signed off against the new ones. Flat timing of the whole
engine checks both sides together.

The walker's wake register is clocked ahead of the walker's mean arrival,
which the input budget counts from, and its setup and hold at SS share
about 18 ps between them. The balanced tree shares them out differently in
each build: +12.5 ps setup and +5.3 ps hold in run 52, -0.3 ps and +18.2 ps
in run 53, whose walker then missed setup in its sign-off. The top's share
of the same path had at least 29 ps to spare in run 52, so ``req_wake``
now arrives by 790 ps where it arrived by 800, and the top's flow repairs
that path with the margin of the section above. Flat timing checks the
whole path.

The window itself was the spine's hold budget of 20 ps, which the wake path
never comes near. Its shortest path runs from a lane's head register through
the top's owner decode across the spine, and in run 59's flat timing it
reached the walker pin 150.8 ps after the mean arrival at FF (and had
123.3 ps of hold to spare at the wake register). A trial walker built
without the tree stage's mirroring read +6.6 ps of setup and +13.4 ps of
hold at SS on the wake register, after its eco stage had put a 30 ps hold
buffer at the pin. The hold budget of ``req_wake`` is therefore 100 ps,
which leaves the top 50 ps at FF and gives the register's window 80 ps more.

The 15 ps by which the flow's mean came out early had a plain cause. The
SDC picks the register nearest the mean clock arrival when it is read, and
the route, eco and final stages read it before any parasitics were in place,
so their port budgets started at a register that is clocked 14 ps ahead of
the extracted mean. Each of those stages now reads its parasitics first
(run 49), and the flow's port slack matches sign-off's.

Flat timing puts the on-chip variation of the top's clock trunk, about
410 ps at SS from the clock port to the dispatch, on both the reference and
the capture register of a pipe port's path. The partition alone cannot see
that trunk, and in run 48 the pipe valid ports read 7.2 ps less flat than in
the dispatch's own sign-off. The dispatch's route stage therefore repairs
setup to 15 ps rather than the flow's 5 ps, which keeps that share inside
the partition without moving the budget itself.

The response slot class stayed the dispatch's thinnest from run 42 on: the
slot bits pass three buffers, the slot decode and two buffers that fan out
to 25 and 66 loads before an AO32 into ``nexthops``, whose gated clock
arrives about 25 ps ahead of the mean. The dispatch's sign-off read +6.0 ps
on it in run 59, and a rebuild of the same commit read -4.2 ps after its
eco stage had moved setup by 12 ps. Flat timing of run 59 read +67.4 ps on
the same class. The top's side was the short one to change: the response
station's register launches 72 ps after the mean arrival (its leaf is far
down the top's tree), and its ``QN`` reaches the dispatch pin through an
inverter and the pin's BUFx4 by 357 ps after the mean. The budget of
``wlk_rsp_valid``, ``_source`` and ``_slot`` is therefore 370 ps where it was
390, which still leaves the top 13 ps over what it used, and the slot decode
gets 20 ps more. The decode itself is unchanged. A register on the
response path inside the dispatch would add a cycle of latency (28 of 34
cycles are used) and an RTL change through review, for a class that flat
timing already passes with 67 ps.

Run 61 showed that the budget split does not hold the class by itself. Its
top, with a buffer beside each heavily loaded partition output, launched
the response station's ``slot[15]`` 52 ps after the mean arrival and
reached the dispatch pin 378 ps after it, 8 ps over the new budget, while
the dispatch's own sign-off still missed by 2.0 ps on the bypass into
``u_reorder0/result_nexthop[11]``. Once routed, that register's ungated
branch arrives 53 ps ahead of the register that the budget counts from.
Both ends lose to their own trees, and flat timing reads the class at
+36.3 ps. The dispatch's eco stage therefore ends with a threshold round
on its routed database, which took the class to +15.4 ps on run 61's
wires in a trial.

Run 63, a clean build with that round, confirmed it: the dispatch's eco
stage read -5.4 ps on the class once extracted, +4.6 ps after its repairs
and route, and +15.7 ps after the threshold round, which moved 12 cells
to SLVT in place. The dispatch's sign-off in run 64 read +16.4 ps, with the
worst path now ``wlk_rsp_nexthop[27]`` into ``u_reorder0/result_nexthop[11]``.
The margin is therefore held by the round's 15 ps goal at the end of the
dispatch's own flow, not by the budget split. Two builds of one commit on
one machine now give the same dispatch database stage by stage, but the
dispatch's placement differed between two machines from the same files
(runs 61 and 63), so the round's goal stays the margin against that
spread. The same builds moved
the register ``u_reorder1/next_nexthop[11]``, which the tree builder had
hung on a branch net 40 ps ahead of clk's mean arrival at the port
registers, behind a leaf buffer: the dispatch's port skew went from 40.0 to
18.1 ps at SS.
