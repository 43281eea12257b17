gimli-lpm specification
=======================

gimli-lpm is the IPv4 route lookup engine that four ingress pipes of a router
ASIC share. Each pipe offers one lookup per cycle (a 32-bit destination and an
8-bit tag) and gets back, in order, the 16-bit next-hop index of the longest
matching prefix. At 1.06 GHz the engine sustains four lookups per cycle, or
4.24 G lookups per second. The chip holds four engines, one for each group of
four pipes. Prefixes /8 to /31 are covered here; host routes live in another
table.

The engine is built in ASAP7 as a top level, ``gimli_lpm``, that holds two
kinds of hardened partition: one ``dispatch`` and four copies of one
``walker``. What is seen at the ports, the ring frames and the table formats
are given in the interface document. This document explains how the engine
works and why it is sized as it is.

Lookup
------

The lookup is a tree-bitmap walk. The first stride is 8 bits wide and the six
strides below it are 4 bits each, which reaches /32. Prefixes of /32 are not
stored, so the last level holds prefixes up to /31.

Dispatch lanes
  Each pipe has a lane in ``dispatch``. The lane reads its own copy of the
  first-stride table (a 256x32 SRAM) at ``dest[31:24]``. The entry gives the
  root of the subtree below that /8 and the default next hop for /8 and
  shorter. The lane hashes the root with the programmable seed to one of four
  owners, takes a slot in its pipe's reorder buffer and sends the request
  across the spine to the owner walker.

Walkers
  Each walker holds the subtrees of the roots it owns. It keeps one queue
  for each source lane and issues one request per cycle, round robin among
  the non-empty queues, into a six-level walk pipeline with one SRAM per
  level: a 128x64 for level 1, indexed by ``root[6:0]``, and 256x64s for
  levels 2 to 6. At each level the node's internal bitmap gives the longest
  prefix inside the stride and the external bitmap says whether the walk goes
  on. The child and result indices are the node's base pointers plus a
  popcount of the bitmap below the stride's bit. The walker carries the best
  result so far and the default down the pipeline, and a final 256x64 holds
  four next hops per word.

Reorder buffers
  Answers return across the spine to the reorder buffer of their pipe, which
  presents them in request order.

A lookup that leaves the tree early rides the remaining levels as a bubble with
its SRAM reads disabled, so every lookup takes the same path and the same
number of cycles, and each walker answers in issue order.

The hash keeps roots ``r`` and ``r ^ 8'h80`` apart: ``r[7]`` enters one owner
bit alone, so two roots that share ``root[6:0]`` never share an owner. All 256
roots can be in use at once, each with its own level-1 word. A /8 with no
longer prefix still points at a root, whose level-1 node has empty bitmaps, and
the table builder spreads those /8s over four shared empty roots, one per
owner, so that default-only traffic does not pile onto one walker.

Example: with seed ``16'h0c35``, destination 10.1.2.3 reads first-stride entry
10. If that entry holds root 0x0a, then ``owner[0]`` is the parity of
0x0a & 0x35 (zero) and ``owner[1]`` the parity of 0x0a & 0x0c (one), so walker
2 reads its level-1 word 10 and walks on with the strides 0, 1, 0, 2, 0 and 3 of
``dest[23:0]``.

Pipeline and latency
--------------------

Edges are counted from the edge that accepts the request (edge 0).

====== ==============================================================
Edge   Stage
====== ==============================================================
0      Request captured in the lane input register
1      First-stride SRAM captures ``dest[31:24]``
2      SRAM data, hash and owner registered in the lane output register
3      Request station on the spine (top level)
4      Walker input register, on the walker's ungated clock
5      Arbiter issue register (an empty queue is bypassed)
6      Level-1 SRAM captures its address
7      Node word, bitmap decode and both popcounts registered
8      Child and result pointer adds registered
9..23  Levels 2 to 6, three edges each, as for level 1
24     Result SRAM captures its address
25     Next hop selected and registered at the walker output
26     Response station on the spine (top level)
27     Reorder buffer written
28     Result presented at the pipe's response port
====== ==============================================================

That is 28 cycles against the limit of 34. The six spare cycles are kept for
stations that placement may still call for. A level takes three cycles, the
read included. The SRAM's clock-to-output is 218 ps in its typical view, 240
ps with the 10% derate that a typical-only view gets, and its setup time is
50 ps. Of the 943 ps cycle after the read, 28 ps go to uncertainty and about
70 ps to the capturing flop's setup and the derate on the logic, so the node
decode, the internal longest match and the 16-bit masked popcount have about
600 ps. The pointer adds get a cycle of their own, and the next SRAM's address
is registered once more in front of the macro, so that the wire to the macro
pins is the only thing in that cycle.

Flow control
------------

Requests use credits for each lane and walker pair. A walker grants
``QUEUE_DEPTH`` credits to each source after its reset, and returns one each
time a request of that source leaves its queue. A credit spent when the
request station takes a request at edge 3 comes back as follows: walker input
register at 4, issue (and credit register) at 5, the top's credit station at
6, the lane's counter at 7, usable for a request taken at edge 8. The round
trip is five cycles, within the six that the plan allows, so one lane streams
to one walker at full rate with a queue depth of 8.

Responses are never stalled. A lane issues only with a free reorder slot, and
the reorder buffer has four write ports because four walkers can answer one
pipe in one cycle. A pipe's round trip from acceptance to the slot's release
is 28 cycles plus the cycle in which the result is taken, so ``ROB_DEPTH`` of
32 lets one pipe sustain one lookup per cycle with its response port ready.

``pipeN_req_ready`` is a registered output. It is high when the lane has room
for one more request after the current cycle, the reorder buffer has a free
slot, every walker has granted the lane its first credit since the reset, and
no first-stride write takes the SRAMs in the next cycle. The lane holds up to
four accepted requests: the input register, the SRAM stage and a small queue
whose head is the output register. The SRAM read itself never stalls.

Table writes
------------

Tables are loaded over the ring, an 8-bit daisy chain on its own 250 MHz clock
that passes a station in the top and in every partition. A partition's station
takes the frames addressed to it by hop count and hands each write to its core
clock domain by a four-phase request and acknowledge through two-flop
synchronizers. The held word (target, address and data) is read by the core
only while the synchronized request qualifies it, and it never changes while
the request is high.

The core raises the acknowledge only after the word is written. In a walker, a
write takes one issue slot ahead of any lookup: the arbiter inserts a bubble
that carries the target level down the pipeline, and the target SRAM writes the
held word when the bubble reaches its address stage. In ``dispatch`` a
first-stride write takes all four first-stride SRAMs for one cycle, and the
pipes' ready signals are low in the cycle before it. A seed write loads the
seed register.

A station reports its core as ready only when the core is out of reset, holds
no write and has seen the request withdrawn. The station takes a frame only
then, and a frame that finds it busy or its core in reset is passed on marked
as not taken, for software to send again. The station stays busy from the
frame's last byte until the core reports ready again, at most 40 core cycles
plus four ring cycles when no core reset intervenes.

Clocks, resets and modes
------------------------

============= ======== ============= ===================================
Clock         Period   Source        Notes
============= ======== ============= ===================================
``clk``       943 ps   port ``clk``  Core, in every level
``ring_clk``  4 ns     port          Asynchronous to ``clk``
both, shift   10 ns    the same      Scan shift at 100 MHz
============= ======== ============= ===================================

The modes are functional (``func``, ``scan_en`` low) and scan shift
(``shift``, ``scan_en`` high).

Each level synchronizes ``rst_n`` to ``clk`` and ``ring_rst_n`` to ``ring_clk``
itself. The synchronizer has two flops with an asynchronous clear followed by
two plain flops, and every other register takes the plain flops' output as a
synchronous reset. So the reset both asserts and releases on a clock edge, and
it is timed as an ordinary path. We do not let the asynchronous assertion reach
the logic directly: a reset that fell just before an edge could then clear a
table write's address register before the edge and its write enable after it,
and write word 0 of an SRAM that must survive the reset. Every register but the
first two flops of each synchronizer can then be a scan flop.

What a reset of one domain alone does:

Core reset (``rst_n`` alone)
  Every lookup in flight is dropped, the reorder buffers are emptied and the
  credits are cleared. ``pipeN_req_ready`` is low from the reset's
  assertion until every walker has granted its first credit again. The
  tables and the seed keep their values and the ring keeps running. A table
  write that the core has taken but not yet acknowledged is started again
  after the reset, because the station still holds the request. Frames that
  reach a station while its core is in reset are passed on as not taken.

Ring reset (``ring_rst_n`` alone)
  The frames on the ring are dropped and lookups go on. A write already
  handed to the core is completed, because the station keeps a request that
  the core has not acknowledged. The station takes no new frame until the
  core reports ready. After the reset, a station ignores ring bytes until
  it has seen ``valid`` low for one cycle, so a frame that was cut by the
  reset is never read from its middle, where an address or data byte could
  pass for a header.

Each walker waits 16 cycles after its own core reset ends before it grants
credits. The levels enter and release their resets at slightly different
edges, because each synchronizes ``rst_n`` itself. The constraints bound the
wire delay of ``rst_n`` to every synchronizer to one cycle, and the
synchronizer adds at most one cycle of uncertainty, so any two levels enter
and leave reset at most two cycles apart. This is the one reset-skew bound
that the rest of this document and the testbench use. The top's stations and
the lanes are therefore out of reset at least 14 cycles before the first
credit is granted, and no credit is lost to a station still in reset.

The hash seed has no reset. It decides where each subtree lives, so it keeps
its value through both resets like the tables. A seed change is made with
traffic stopped and is followed by a table reload.

Scan uses muxed-D flops. Each partition has eight chains, chain 7 holding the
``ring_clk`` registers so that no chain mixes clocks. Top chain *k* runs
from ``scan_in[k]`` through chain *k* of ``dispatch`` and of walkers 0 to 3,
as the RTL wires them, and then through the top's own chain *k* to
``scan_out[k]``, so that stitching changes no partition pin of the
synthesized netlist. Every
clock gate (clock gating, below) takes ``scan_en`` as its test enable, so
every gated flop shifts.

Clock gating
------------

Most registers of the engine hold the payload of a lookup (a destination, a
root, a default, a slot, a tag or a next hop), and whether that payload means
anything is decided by a valid flag, a counter or a pointer beside it. A
payload register therefore needs a clock edge only when it is loaded. We put
each group of payload registers behind one clock gate at the root of its own
branch of the tree, and keep the valid flags, counters and pointers on the
ungated clock (R6). No register behind a payload gate has a reset. The walker's
root gate is different: it stops the whole lookup pipeline, resets included,
and opens during reset. With all pipes idle, only the ungated registers, the
trunk of each tree and the closed gates are clocked.

Every gate is a ``clock_gate`` (``ICGx2``) with ``scan_en`` as its test enable.
One rule makes each payload gate safe. A gated register keeps its own load
condition, and the gate's enable is high in every cycle in which any register
behind it can load. A transfer is then never lost, because its load edge
always passes the gate, and never repeated, because an extra edge with the
load condition false leaves the register as it was, and the register's reader
looks at it only when the ungated valid says so.

The enable must settle before the rising edge at the gate's own clock pin,
which is about 120 ps (the gate and two buffer levels at SS) ahead of the
registers that it drives. A load condition made from a late signal, such as
the pipe's valid at 425 ps or a lane's valid after the spine, would spend that
advance on paths that are already the tightest of the engine. So each enable
is a register, loaded one cycle ahead from an earlier signal, as the walker
does with its wake. The reorder buffers' next-hop gates are the one exception:
they take their enable from the response station's ``valid`` registers
directly, as described below.

Registers that drive a partition port stay on the ungated clock, as in the
walker (R10), because the port budgets count from the mean clock arrival and
a gated branch would have to be balanced to it within the 30 ps port skew.
That keeps the lane's output register (``head``) off the lane's gate.

.. list-table::
   :header-rows: 1
   :widths: 18 12 26 10 16 18

   * - Gate
     - Level
     - Registers behind it
     - Flops
     - Enable
     - Loaded one cycle ahead from
   * - ``clock_enable/root_gate``
     - ``walker``
     - queues, arbiter, walk pipeline, result read stage, the seven SRAM
       clocks
     - 3,713 each
     - ``enable``
     - ``req_wake`` and the walker's own busy terms
   * - ``u_laneN/queue_gate``
     - ``dispatch``
     - ``queue[1:3]`` (3 x 49), ``mid_dest`` (24)
     - 171 each
     - ``queue_enable``
     - ``accept``, ``in_valid`` and the next ``holding[0]``
   * - ``u_reorderN/tag_gate``
     - ``dispatch``
     - ``tags`` (32 x 8)
     - 256 each
     - ``tag_pending``
     - ``allocate``
   * - ``u_reorderN/answer_gate``
     - ``dispatch``
     - ``nexthops`` (32 x 16)
     - 512 each
     - any ``answer_valid``
     - not registered: the response station's ``valid`` registers
   * - ``u_request_station/payload_gate``
     - ``gimli_lpm``
     - ``dest``, ``root``, ``default_nexthop``, ``slot``
     - 208
     - ``payload_enable``
     - ``lane_wake[3:0]``

The new gates put 1,916 more flops behind gates, 1,708 in ``dispatch`` and
208 in the top. Each gate is the root of its own branch. The clock tree step
must keep every sink of each named gate on its branch, and it must bring the
leaves of the top's ``payload_gate`` to the mean latency of the top's other
registers within 30 ps at SS and at FF, because those registers launch the
walkers' ``req_*`` inputs, whose budget takes them at that mean arrival. The
gates inside ``dispatch`` drive only registers that no port path starts or
ends at.

Walker root gate
~~~~~~~~~~~~~~~~

Each walker has one gate at the root of its tree. The input registers, the
credit logic, the synchronizers, the ring station, the output registers and
the enable logic stay on the ungated branch, and the queues, the arbiter and
the walk pipeline sit behind the gate. The gate's enable is a register on the
ungated branch, so that it is a balanced leaf like every other register on a
port path (R10). It is high while a wake, an input valid, a queued or
in-flight lookup, a pending table write or the credit grant after reset is
present, and it is set during reset so that the gated side takes its
synchronous reset. The wake leaves the lane's output register at edge 2 and is
registered in the walker at edge 3, two cycles before the request reaches the
walker's input register, and it holds the gate open for the cycles that a
lookup needs to reach the queue. The walker idles at 7.6% of its workload
power (run 37), and nothing below changes it.

Lane queues
~~~~~~~~~~~

Each lane's request queue has four entries. The head (``head``) is the lane's
output register and drives the ``lane_req_*`` ports, so it stays on the
ungated clock. The three entries behind it (``queue[1:3]``) and the SRAM
stage's destination (``mid_dest``) are clocked through ``queue_gate``.
``mid_dest`` loads only while ``in_valid`` is high (before the gate it loaded
at every edge), because that is the only value ever used: the destination
enters the queue in the next cycle, together with ``mid_valid``.

The registers behind the gate load in cycle *c* when ``in_valid`` (into
``mid_dest``), ``mid_valid`` (a fill) or ``holding[0]`` (a send, which shifts
the queue) is high. The enable register ``queue_enable`` takes ``accept``,
``in_valid`` and ``shifted[0] | fill[0]`` (the next value of ``holding[0]``),
which are those three terms one cycle earlier. These are exact because the
SRAM stage never stalls and ``in_valid`` is set only by ``accept``.
``accept`` comes from the pipe's valid, so ``queue_enable`` is a port
register like ``in_valid`` and is a balanced leaf of the ungated tree. A lone
lookup opens the gate for edges 1, 2 and 3, and a request that waits for a
credit keeps it open through ``holding[0]``.

``in_dest`` stays ungated. Its only load condition at idle is ``req_ready``,
because the pipe's valid arrives 425 ps into the cycle, and no earlier signal
tells that a pipe will send. ``out_slot`` has a reset and stays ungated too.

Reorder buffer tags and next hops
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tag used to be written on ``req_ready`` alone, which keeps the late pipe
valid off the write enables, but ``req_ready`` is high at idle, so a gate on
that write enable would never close. The tag write therefore trails the
acceptance by one edge. While ``req_ready`` is high, ``tag_hold`` takes the
pipe's tag and ``tag_slot`` the tail slot, on the ungated clock as the tag
array was, and ``tag_pending`` takes ``allocate`` at every edge. At the next
edge ``tag_gate``, enabled by ``tag_pending``, passes the edge at which
``tags[tag_slot]`` takes ``tag_hold``.

Writing the tag at edge 1 rather than edge 0 changes nothing that can be seen.
A tag is read into the output queue only when its slot's answer arrives, at
edge 27 at the earliest. A slot is allocated again only after its previous
result has been copied into the output queue, so the late write never
overwrites a tag that is still to be presented.

The next-hop array keeps its own gate, ``answer_gate``, enabled by any answer
for its pipe, so the array is clocked only in a cycle that writes it. The
answer valids come from the response station's ``valid`` registers and reach
the partition's port 420 ps after the clock, and the gate needs them before
the next edge at its own, earlier, clock pin.

Spine stations
~~~~~~~~~~~~~~

The request station loads lane *k*'s payload while ``lane_valid[k]`` is high,
and ``lane_valid[k]`` is the lane's ``holding[0]`` qualified by a credit for
its owner. Nothing in the top predicts that a cycle ahead, since a request can
wait in its lane for a credit for any number of cycles after its acceptance. So
each lane sends its next value of ``holding[0]`` on a new ``dispatch`` output,
``lane_wake[k]``. The station registers the OR of the four wakes in
``payload_enable``, on the ungated clock beside ``payload_gate``, and
``lane_valid[k]`` is never high in a cycle whose ``payload_enable`` is low.
``lane_wake`` is a hint for the gate only: the station's ``walker_valid``
registers and the ``wake`` decode still come from ``lane_req_valid`` and
``lane_req_owner`` as before.

The response station's payload (``source``, ``slot``, ``nexthop``, 92 flops)
stays on the ungated clock. Its load condition is the walkers' ``rsp_valid``,
and no walker port carries an earlier signal, so its enable would have to come
straight from the four ``rsp_valid`` pins across the spine. The walker hands
``rsp_valid`` over by 385 ps, and the top's part would be 238 ps of wire, an
OR (25 ps), the gate's setup (70 ps), the 30 ps offset and the gate's 120 ps
clock advance, 483 ps. That leaves 47 ps before any on-chip variation on the
clock paths that the walker and the top do not share, and a branch spread
about 65 um further along the spine takes it. We keep the 183 uW that the gate
would save instead.

Wake from idle
~~~~~~~~~~~~~~

A lone lookup on pipe *k* after a long idle, with every gate closed, counting
edges as in the pipeline table:

====== ==========================================================================
Edge   What is loaded
====== ==========================================================================
0      ``in_valid``, ``tag_hold``, ``tag_slot``, ``tag_pending`` and
       ``queue_enable``, all ungated
1      ``mid_dest`` behind ``queue_gate`` and ``tags[tag_slot]`` behind
       ``tag_gate``, ``mid_valid`` set. ``tag_pending`` clears.
2      ``head`` (ungated), ``holding[0]`` set. ``payload_enable`` takes
       ``lane_wake[k]``, which was high in cycle 1.
3      The request station's payload behind its ``payload_gate``,
       ``walker_valid`` and the walker's wake register. The send shifts
       ``queue[1]`` into ``head`` and the entries behind it behind
       ``queue_gate``. ``queue_enable`` and ``payload_enable`` clear.
4      The walker's input register, and its enable register from the wake
5..24  The walk, behind the walker's root gate
25     ``rsp_valid`` at the walker output, ungated
26     The response station's payload and ``valid``, ungated
27     ``nexthops`` behind ``answer_gate``, or the output queue directly
28     The result is presented
====== ==========================================================================

The latency stays 28 cycles, and the gates cost no throughput, because at one
lookup per cycle on a pipe every enable is high on every cycle.

Resets, scan and table writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No register behind a new gate has a reset, so a core reset never waits for a
gate. The enable registers are cleared by the reset of their own level. A core
reset in mid-traffic clears the valids, ``holding``, the occupancy and the
reorder buffers' counts on the ungated clock, which drops every lookup in
flight as specified. The gated payload keeps what it holds and is loaded again
before it is next read. A tag write that trails its acceptance by one edge can
still happen at the first edge of a reset, into a slot that the reset has
freed and that is written again when it is next allocated.

The top and ``dispatch`` enter and leave reset within the bound given under
clocks, resets and modes. A lane sends only with a credit, and the walkers
grant credits 16 cycles after their own reset, so no lane sends while
``payload_enable`` or the station's valids are still in reset. A lane that
sends in the cycle in which the top enters reset before ``dispatch`` is
dropped with its credit, and the credits are cleared anyway. After any reset,
``req_ready`` is low until the credits are granted, and the first accepted
lookup finds every enable register clear, which is the wake from idle above.

In shift, ``scan_en`` opens every gate, so every gated flop shifts, and the
enable registers are ordinary scan flops on the ungated clock. When
``scan_en`` falls they hold shifted values for one cycle, which can pass one
extra edge to payload registers. Functional traffic starts only after a
reset.

No ring write lands in a gated register. The ring writes the SRAMs and the
seed, and a first-stride write only takes ``req_ready`` low for one cycle. The
seed (16 flops) stays on the ungated clock, and ring control in the top runs
on ``ring_clk`` without a gate.

What stays ungated
~~~~~~~~~~~~~~~~~~

The table gives what still clocks at idle in ``dispatch`` and the top, from
the run 37 idle window. Each flop draws about 1.34 uW at idle, and its share
of the leaf clock buffers is about 0.60 uW in ``dispatch`` and 0.65 uW in the
top.

.. list-table::
   :header-rows: 1
   :widths: 34 10 12 44

   * - Registers
     - Flops
     - Idle (uW)
     - Reason
   * - ``in_dest`` of the lanes
     - 128
     - 250
     - loaded on ``req_ready``, and no signal predicts a pipe's valid
   * - ``head`` of the lanes
     - 196
     - 380
     - drives the ``lane_req_*`` ports (R10)
   * - ``tag_hold``, ``tag_slot``, ``tag_pending`` (new)
     - 56
     - 110
     - the same as ``in_dest``, they stand in for the tags' write at edge 0
   * - lane flags and counters (``in_valid``, ``mid_valid``, ``holding``,
       ``occupancy``, ``credits``, ``has_credit``, ``granted``,
       ``req_ready``, ``out_slot``), ``queue_enable`` (new)
     - 160
     - 310
     - valids, counts and registers with a reset (R6)
   * - ``done``, ``allocated``, ``retired``, ``fetch``, ``result_valid``,
       ``next_valid``
     - 204
     - 400
     - the same
   * - output queue (``result_nexthop``, ``result_tag``, ``next_nexthop``,
       ``next_tag``)
     - 192
     - 370
     - loaded at every edge while the queue is empty, idle included
   * - seed, table port, write control, reset synchronizer
     - 32
     - 60
     - small, and the seed takes ring writes
   * - ``dispatch`` ring station (``ring_clk``)
     - 100
     - 60
     - 250 MHz, with its tree
   * - top: response station payload
     - 92
     - 183
     - its enable would come unregistered across the spine
   * - top: ``walker_valid``, ``valid``, credit station, reset
       synchronizer, ``payload_enable`` (new)
     - 41
     - 80
     - valids and credits
   * - top: ring control (``ring_clk``)
     - 167
     - 150
     - 250 MHz, with its tree

The rest is the trunk of each tree: about 0.24 mW above the leaves and 0.08
mW of SRAM clock buffers in ``dispatch``, and 0.25 mW of partition clock
buffers and balancing delay, 0.12 mW of trunk and 0.06 mW of clock input
repeaters in the top. If more margin is ever needed, the output queue is the
next group. It can load only while its pipe has a slot in use, which is known
from the counts a cycle ahead, and would save about 0.37 mW.

Port budgets
~~~~~~~~~~~~

The gates add one path across partition ports. ``lane_wake`` runs from the
lane's queue state through the send select to the top's ``payload_enable``.
Estimated as the lane valid's path plus a multiplexer and an OR (396 ps with
its wire to the pin), with 238 ps of spine wire, an OR (25 ps), the register's
setup (40 ps) and the 30 ps offset outside (333 ps), it leaves 186 ps of
slack, 93 ps to each side. That gives ``lane_wake`` an output delay of 425 ps,
min -20. Its name is its own, so no ``lane_req_*`` pattern in the constraints
reaches it. The enables inside ``dispatch`` are local registers, and
``queue_enable`` and ``tag_pending`` take ``accept`` through an AND and an OR,
shorter than the ready path that sets the ``pipeN_req_valid`` budget.

Idle power estimate
~~~~~~~~~~~~~~~~~~~

We estimate the saving of each group from the run 37 idle window. A gated flop
saves its own idle power, as measured for its group, and its share of the
leaf clock buffers, which shrink in proportion to the flops that they drive.
The levels above the leaves are taken as unchanged. Each new ungated flop costs
the same as a saved one, and a closed gate about 0.4 uW. The workload figures
are taken as unchanged, because at full rate every new gate is open on
nearly every cycle.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Group
     - Flops
     - Flops (uW)
     - Leaves (uW)
     - Saved (uW)
     - Level
   * - lane ``queue[1:3]`` and ``mid_dest``
     - 684
     - 916
     - 410
     - 1,326
     - ``dispatch``
   * - tags
     - 1,024
     - 1,370
     - 614
     - 1,984
     - ``dispatch``
   * - new ungated flops and gates
     - 60
     -
     -
     - -119
     - ``dispatch``
   * - request station payload
     - 208
     - 279
     - 134
     - 413
     - top
   * - ``payload_enable`` and gate
     - 1
     -
     -
     - -3
     - top

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 16 14

   * - Level
     - Idle, run 37 (mW)
     - Saved (mW)
     - Idle, estimate (mW)
     - Workload, run 37 (mW)
     - Ratio
   * - ``walker``, each of 4
     - 0.828
     - 0
     - 0.828
     - 10.905
     - 7.6%
   * - ``dispatch``
     - 5.620
     - 3.191
     - 2.429
     - 16.031
     - 15.2%
   * - ``gimli_lpm``
     - 1.263
     - 0.410
     - 0.853
     - 3.760
     - 22.7%
   * - engine
     - 10.196
     - 3.601
     - 6.595
     - 63.409
     - 10.4%

Without any leaf share, only the flops' own power, the engine comes to 7.72
mW, or 12.2%, against 16.1% measured and 15% allowed. The 15% applies to the
engine. ``dispatch`` and the top alone stay above it, because they hold the
engine's ungated port registers and trunks while the walkers, the bulk of the
workload power, idle at 7.6%. These are estimates until the idle power is
measured again on the routed databases of the change.

Checks
~~~~~~

``test=idle_gaps`` sends single lookups on every pipe to every walker after
1 to 40 idle cycles, so each new gate wakes from closed many times, and every
result and its latency are checked. ``test=backpressure`` holds requests in
the lanes for credits, ``test=core_reset`` and ``test=idle_load`` cover resets
in traffic and at idle, and the scan flush shifts every chain through the
open gates.

A missing enable term or a register that loads without its own condition
can go unseen at the ports, when the stale payload happens to equal the new
one or when its reader has already sampled it. So a checker
(``tb/gating_checks.sv``) is bound into every lane, reorder buffer and
request station, and ``scripts/gating_check.sh`` runs all eleven bench runs
with it. At every falling edge it checks two things for each gate:

* The gate's enable is high whenever a register behind it meets its load
  condition.
* Each gated register (``mid_dest``, each entry of ``queue[1:3]``, each
  ``tags`` slot, each lane's part of the request station's payload) has
  changed only if its own load condition held in the cycle before.

The checker is run outside sign-off and is not part of its mutant runs
(verification, below).

Floorplan
---------

.. code-block:: text

    north                                      (422.28 x 211.14 um)
    +-------+--------------------+--------------------+
    |pipe0  |  walker 0  (R0)    |  walker 1  (R0)    |
    |       |  SRAMs on far edge |                    |
    | disp- |  pins v            |  pins v            |
    | atch  +======  spine: stations, ring control  ===+
    | strip |  pins ^            |  pins ^            |
    |       |  walker 2  (MX)    |  walker 3  (MX)    |
    |pipe3  |                    |                    |
    +-------+--------------------+--------------------+
    south: ring_in, ring_out

The top outline is a 2:1 rectangle. The pipe ports sit on its west edge, pipe
0 at the north end, and the ring enters and leaves on the south edge.
``dispatch`` is a tall strip along the west edge with the four first-stride
SRAMs in a column, each at the height of its pipe's ports and turned so that its
pins face the lane logic, and the reorder buffers toward the walkers. The
walkers form a 2x2 array east of it with the spine between the rows. Each
walker's ports sit on the edge that faces the spine: the north walkers are
placed R0 and the south walkers MX, so one pin order on one edge serves all
four. The seven walker SRAMs lie in walk order along the edge away from the
spine, the queues sit next to the pins and the result stage at the east end.
Plain channels between partitions are at most 12 um wide.

The outlines were set at RTL freeze from the routed cells of the frozen
netlist and the utilization targets, within the die areas that the limits
allow:

============= ====================== ================= ==============
Level         Die (um)               Die area (um2)    Limit (um2)
============= ====================== ================= ==============
``walker``    170.856 x 87.48        14,947            14,950
``dispatch``  54.108 x 209.52        11,337            11,380
``gimli_lpm`` 422.28 x 211.14        89,161
============= ====================== ================= ==============

Inside each partition's die the core leaves one row at the north and south
edges, which keeps the edge rails inside the die, and two sites at each end
of the rows: 170.64 x 86.94 um in ``walker`` and 53.892 x 208.98 um in
``dispatch``. The die limits are 52% and 54% of the routed area at freeze
with no ring at all, and the ring of two rows all round that the partitions
had up to run 52 took 1.9% of the walker's die and 2.5% of the dispatch's,
so routed utilization came out at 52.9% and 55.3%.

The dispatch strip is as tall as the top allows. The top's core is two rows
taller than the strip, its width is twice its height, and the two walker
channels share what the port strip (about 4 um), the strip and the walker
columns leave of it: 10.7 um each. The spine between the walker rows is
35.1 um high.

Signals use M1 to M5 in ``walker``, M1 to M6 in ``dispatch`` and M1 to M7 in
the top. M8 and M9 carry the top's power mesh, which is fed from points along
the M9 straps under each bump pad.

Every partition pin is signed off against the budget's driver and load: a
BUFx4 drives each input and each output drives 10 fF. The top keeps to both,
because a partition's timing view models its pins only near those values.
An input whose edge at SS is slower than 50 ps with placement estimates gets
a BUFx4 beside its pin, and an output whose net at the top carries more than
10 fF gets a BUFx4 beside its pin that drives the whole net. Both are placed
in the top's clock tree stage, ahead of its repair, which sizes them.

Sizes
-----

============= ========= ==================================================== =====
Level         Instances Contents                                             SRAMs
============= ========= ==================================================== =====
``walker``    4         ring station, source queues, arbiter, walk pipeline, 7
                        result stage, root clock gate
``dispatch``  1         four lanes, four reorder buffers, ring station, seed 4
``gimli_lpm`` 1         request, response and credit stations, ring          0
                        control, reset synchronizers
============= ========= ==================================================== =====

The planned sizes are about 20,000 cells for ``walker``, 19,000 for
``dispatch`` and 9,000 for the top, about 108,000 in all with 32 SRAMs. The
walker's queue depth per source, ``QUEUE_DEPTH`` (4 to 16, planned 8), moves
the size most. A queued request is 52 bits (24 destination bits, the 7-bit
root index, the 16-bit default and the 5-bit slot), so each step of depth adds
208 bits of queue in each walker.

The first synthesis (ASAP7 at SS, hierarchy kept, before scan) gave these
counts, and ``QUEUE_DEPTH`` was set from them:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Note
   * - ``walker``
     - 20,000
     - 19,732 at depth 12
     - 14,841 at depth 8 and 21,388 at depth 13, so depth 12 comes nearest
   * - ``dispatch``
     - 19,000
     - 31,596
     - The four reorder buffers are 79% of it
   * - ``gimli_lpm``
     - 9,000
     - 1,913
     - Stations and ring control only

``dispatch`` is larger than planned because each reorder buffer holds 32
slots of 24 bits in flops with four write ports and a 32-way read select, about
5,200 cells each. The top is smaller because the request crossbar is no more
than a valid decode: each walker has an input for every source, so the top
needs no multiplexers, only one register stage for requests, answers and
credits. Neither level has a parameter that would bring it to its planned size,
and no logic is added to reach one. With the walker at depth 12 the engine is
about 4 x 19,700 + 31,600 + 1,900 = 112,400 cells before scan.

Power
-----

The idle power of the standard cells, with all pipes idle and both clocks
running, must be at most 15% of the sustained-workload figure. The walker's
root gate stops the queues and the walk pipeline when the walker has nothing
to do, the payload gates stop the lane queues, the tags, the next hops and the
request station's payload when they have nothing to load (clock gating,
above), and the SRAM enables are low whenever nothing is read or written. Run
37 measured 16.1% before the gates of the lane queues, the tags and the
request station, and the estimate with them is 10.4%. The limit stands at
SS, 0.63 V and 100 C, where run 66 measured the engine at 12.6% (walker
9.7%, dispatch 18.3%, the top's own cells 22.0%). Line
cards sit near idle most of the day inside a fixed power budget per slot, which
is why the gate sits at the root. Leakage counts in standard-cell power, so
SLVT cells (at most 28% of cells) go only where paths need them.

SRAM power is counted from the SRAM models' own Liberty and nothing is
added to it. At a read every cycle each SRAM draws about 3 mW there (2.69 pJ
on its clock pin, plus its data pins), which is the requirements' 3 mW for a
256x64 and more than their 2 mW for a 128x64 or a 256x32, so the drop
figures below rest on the larger value. The SRAM views are typical only, so
every power and drop figure that contains them is an estimate.

Power grid
~~~~~~~~~~

The static drop limit of 3% per rail is shared between the levels, since their
drops add: 2.5% for the top's mesh, which carries the whole engine from the
bump pads, and 0.5% for each partition, fed over its own supply pins. Over the
workload's steady state the engine draws about 160 mW at TT and 0.7 V (four
walkers of 31.9 mW, dispatch 28.0 mW and the top's own 3.8 mW, from the drop
reruns of run 38), or 228 mA per rail. Spread over the top's 89,160 um2 that
is 2.6 uA per square micron, and over a walker 3.1. The limit stands at SS,
0.63 V and 100 C. There run 66 measured 157.2 mW (walkers of 31.5 mW,
dispatch 27.1 mW), or 250 mA per rail, and drops of 1.41% at the top, 0.31%
in a walker and 0.18% in dispatch.

We assume bump pads 16 um wide with each rail's pads 50 um apart in both
directions, VDD and VSS columns alternating every 25 um and the first pad row
25 um from the south edge. Chip integration must honour this bump map, or a
denser one, for the drop figures to hold. Three M9 straps run under each pad
column, and the pads feed them along their length.

Each mesh layer carries the current of its band between the straps of its
rail that feed it. For a strap of width w, fed every s um and carrying I'
per um of its length, the worst drop is I' s^2 / 8 times the sheet
resistance over w (0.40 ohms per square on M7 to M9 and 0.38 on M6 in the
sign-off extraction). Straps on M8 and M9 are at most 2 um wide.

===== ========= ================================ =============== ======= =========
Layer Direction Straps per rail                  I' per um       Span    Drop
===== ========= ================================ =============== ======= =========
M9    vertical  three of 2.0 um per pad column,  128 uA (50 um)  34 um   1.2 mV
                every 50 um
M8    across    2.0 um every 12.5 um             32 uA           35 um   1.0 mV
M7    vertical  0.544 um every 10.8 um           28 uA           10.5 um 0.3 mV
M6    across    0.288 um every 2.7 um            8 uA            10.8 um 0.2 mV
===== ========= ================================ =============== ======= =========

That is 2.7 mV, or 0.4%, under an even load. The sign-off check draws each
partition's power at one point of its supply pins, so most of the top's figure
is the spreading of a walker's 46 mA into that point through the M5 to M6 via
arrays (two cuts each) around it. That is why M6 runs every 2.7 um, over the
walkers' M5 pins at the same pitch. With M8 and M9 straps of 1.6 um and M6 at
5.4 um the top read 5.6% (run 37), and the trial grids of run 38 show what
each change gained.

Inside a partition, the cells hang on M1 and M2 rails of 0.018 um, about
28 ohms per um together, and reach the M5 straps through a via stack of
about 20 ohms. The worst cell is at a row end beside an SRAM, up to one strap
pitch from its stack. At a pitch of 5.4 um that was 4 um and 130 ohms, and
two clock buffers (about 30 uA each) on one rail there gave 7 mV, or 1.0%
(run 33). At 2.7 um it is at most 95 ohms, or 2.9 mV (0.4%) for one buffer,
and the SRAM clock buffers no longer sit beside the leaf buffers.

Owner override (ECO of release 1.0)
-----------------------------------

The hash spreads roots evenly, but traffic need not follow: a single busy /8
can send more than one lookup per cycle to its walker, whose queues then fill
and hold back every pipe. The owner override lets software move such a hot
subtree to another walker. Three spare bits of the first-stride entry name
an owner that replaces the hash. The change is the ECO of release 1.0, made
on the frozen design's routed ``dispatch`` database. The frozen RTL does not
contain it: the RTL change is kept as a patch (``eco/owner_override.patch``)
that make applies to a copy of ``rtl/``, and everything in this document
outside this section describes the frozen design.

Encoding
  Bit 26 enables the override and bits [25:24] name the owner walker. With
  bit 26 clear the hash picks the owner as before, whatever bits [25:24]
  hold. The frozen interface asks for the spare bits to be written zero, so
  every table written for the frozen design keeps its meaning, and the
  override is off until software sets bit 26. An enable bit and a 2-bit
  owner name each of the four owners with one code and need no decode: each
  owner bit is a 2:1 select between the hash and the stored bit, selected
  straight by a macro output. A count (0 for none, 1 to 4 for the owners)
  would need a decrement in the cycle that already holds the read and the
  hash. Bits 24 to 26 are also the spare pins nearest the spare cells: on
  the ``fakeram7_256x32`` they leave the macro 12.7 to 13.8 um above its
  lower edge, and each lane's spare cluster sits 14 um up.

Logic
  In each lane the two hashed owner bits pass through a select driven by
  bit 26 before the request queue. That is one AO22 per owner bit and one
  inverter for the select, 12 cells in ``dispatch``, all taken from the
  spare clusters beside the first-stride SRAMs (four AO22 and four
  inverters in each). The path from the SRAM's read data through the hash
  to the queue had 276 ps of setup slack at the slow corner in the frozen
  sign-off (run 33, lane 0, ``rd_out[7]``), against about 25 ps for one
  AO22. Nothing else changes: the ports, the request format and the walkers
  are those of the frozen design.

Moving a subtree
  Software moves the subtree of a /8 to walker *T* in three steps over the
  ring:

  1. It writes a copy of every node and next hop of the subtree into free
     words of walker *T*, with the level-1 node at ``root'[6:0]``. Nothing
     points at these words yet, so no lookup changes.
  2. It rewrites the /8's first-stride entry with the root *root'*, the same
     default, bit 26 set and *T* in bits [25:24].
  3. It frees the old copy only once no lookup can still read it (below).

The override bypasses the hash, and with it the rule that keeps roots ``r``
and ``r ^ 8'h80`` in different walkers. A moved subtree therefore takes a
root number *root'* whose low seven bits are free in walker *T*: no root in
use there, hashed or moved, has the same ``root[6:0]``. The root keeps its
number when that word is free and is renumbered otherwise, and it is never
copied onto a level-1 word that another root uses. Example: with root 0x05
hashed to walker 0 and 0x85 to walker 2, moving 0x05 to walker 2 under its
own number would overwrite the level-1 node of 0x85 and return wrong next
hops for that other /8. The table builder takes the lowest root number that
is unused everywhere and whose word is free in walker 2 (0x04 in the
hot-subtree case), and 0x85 stays in use.

Lookups in flight
  The lane reads root, default and override from one SRAM word in one read,
  so a lookup goes either with the old root to the old owner or with the new
  root to the new owner, never with a mix. A first-stride write takes all
  four lanes' copies of the table at one edge, with every pipe's ready low
  in the cycle before, so all four lanes change over at that edge. As for
  any first-stride write, a lookup accepted before the frame entered
  ``ring_in`` uses the old entry, one accepted 48 cycles or more after the
  frame came back taken uses the new one, and one in between either.

  Results still leave each pipe in request order. Around the change-over, a
  pipe's lookups of the moved /8 go to two walkers, and a later one may be
  answered first when the old owner's queue is longer. The reorder buffer
  puts them back in order, as it does for lookups of different /8s. A
  lookup that used the old entry walks the old copy, which is why that copy
  must stay in place until every lookup accepted up to 48 cycles after the
  frame came back taken has its result.

  The testbench checks every result against the model in each state that
  the rules allow at the edge where the request was accepted (a correct
  move changes no next hop), the order and tag of every result, and the
  latency of every lookup that met no contention under its owner in that
  state: exactly 28 cycles. It also measures the owner of a lookup at the
  pipe ports. Offered in the same cycle, two lookups for one walker come
  back 28 and 29 cycles after acceptance, and two for different walkers
  both after 28.

Verification
------------

The reference model in Python builds table images and ring frames from a route
list and predicts every result. The top-level testbench is written from this
document and the interface document, loads the tables only over the ring and
checks every result, the order of each pipe's results, the latency (exactly 28
cycles where a lookup meets no contention, and never more than 34 without it)
and each walker's credit count. It has eleven runs on the frozen design and
one more with the owner override:

================= =============================================================
Run               What it shows
================= =============================================================
``workload``      Peak throughput with owner-balanced keys on all four pipes
``uniform3``      Backpressure with uniform keys at three lookups per cycle
``backpressure``  Response stalls that fill the reorder buffers, and the credit
                  count of every walker seen from the pipes
``rewrite``       Table writes during traffic, with rewritten words checked
``idle_gaps``     Single lookups to every walker after 1 to 40 idle cycles
``idle_load``     Tables loaded into idle walkers, a core reset while idle
``core_reset``    Core resets in traffic, around table writes and while results
                  wait to be taken
``ring_reset``    Ring resets in traffic and inside frames
``full256``       256 populated /8s, dense nodes, and a reload in reverse order
``ring``          Scratch register, malformed frames, hop overflow, busy station
``reset_overlap`` Table writes that came back taken, each followed by a core
                  reset with a ring reset inside it or by a ring reset and then
                  a core reset, at a first-stride entry, a walker's result word
                  and a walker's level-1 node
``hot_subtree``   With the owner override only: a hot /8 moved to another
                  walker under traffic and back, its owner measured at the
                  ports and lookups counted per owner before and after
================= =============================================================

The ``hot_subtree`` run is not in the frozen design's bench list. On the
frozen RTL its moved lookups still go to the hashed owner, so the measured
owner differs from the model and the run fails. It runs on the patched RTL
and on the ECO's netlists (``make eco-bench``).

``idle_gaps`` drives junk on a pipe's destination and tag while its valid is
low, so that a register that takes them without a valid changes. The other
runs hold them.

The partitions are tested where they stand, by the top's bench. Mutants of the
RTL are drawn and run against the eleven runs in every CI landing, and those
of the patched RTL against all twelve in the ECO's sign-off. Each partition's
sign-off draws its own mutants, in ``dispatch`` or in walker 0, and runs the
same eleven runs against them.

The clock gating checker (clock gating, checks) runs the same eleven runs with
``scripts/gating_check.sh``. The sign-off bench may not reach inside the
design, so the checker is not part of it, and the mutant runs of sign-off do
not see it. A mutant that only holds an enable high changes power and
nothing else. A mutant that removes a gated register's own load condition
can change nothing that a port sees either, because the register's reader
has already sampled it (review G10). Sign-off replaces the first kind as
proved. Any of the second kind that it draws and cannot prove is caught only
by the checker, and it stays listed as a survivor.

Each of the checker's six checks was seen to fail once, on a copy of the RTL
broken as below, with ``GATING_OUT=build/broken/NAME/out
scripts/gating_check.sh build/broken/NAME/rtl idle_gaps backpressure
workload``. The broken copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Broken copy
     - Change
     - First failure (runs that failed)
   * - ``lane_enable``
     - ``accept`` left out of ``queue_enable``
     - queue gate closed while a load is due, ``in_valid`` 1 (``idle_gaps``,
       ``backpressure``, ``workload``)
   * - ``lane_load``
     - ``mid_dest`` loaded at every gated edge
     - ``mid_dest`` changed without ``in_valid`` (``idle_gaps`` only, the
       other two runs pass)
   * - ``tag_enable``
     - ``tag_gate`` enabled by ``allocate``
     - tag gate closed while tag slot 0 is due (all three)
   * - ``tag_load``
     - the tag written to ``tags[tail]``
     - ``tags[2]`` changed without its pending write (all three)
   * - ``station_enable``
     - ``payload_enable`` loaded from ``lane_valid``
     - payload gate closed while ``lane_valid`` is 0010 (all three)
   * - ``station_load``
     - the ``lane_valid[k]`` condition removed from the payload
     - payload of lane 1 changed without its ``lane_valid`` (all three)

A few mutants of the walker's own draw change nothing that the engine's ports
can show, so no bench run catches them and they stay listed as survivors.
They either open the root gate more often than needed, which costs only
power, or they need an input sequence at the walker's pins that the top never
produces.

================================ ==============================================
Mutant                           Why no port of the engine sees it
================================ ==============================================
Credit grant term of the gate    The gate stays open whenever the walker is out
stuck at 1, or the wake register of reset. The extra edges load only registers
inverted                         whose contents no output uses at idle, so only
                                 power changes.
Bit 1 of the wake hold stuck at  The hold stops covering the second cycle after
0 or inverted                    a wake. The request station registers a
                                 walker's valid one cycle after the wake that it
                                 decodes from the same lane output, so the input
                                 valid, then the queued or in-flight term, keep
                                 the gate open in those cycles anyway. The hold
                                 would only matter if a valid came two cycles
                                 after its wake.
Write issue term of the gate     A table write into an idle walker waits one
stuck at 0                       more cycle in the issue register before the
                                 in-flight term opens the gate. The write
                                 completes one core cycle later, and the
                                 station's busy time stays within its bound of
                                 at most 40 core cycles plus four ring cycles.
Result payload loaded in every   ``rsp_source``, ``rsp_slot`` and
cycle                            ``rsp_nexthop`` change while ``rsp_valid`` is
                                 low. The top's response station loads them
                                 only with a valid answer.
Ring station armed from the end  The station would read a frame from its middle
of its ring reset                if bytes arrived in its first cycle out of
                                 reset. Every station synchronizes the same ring
                                 reset on the same clock, and the station ahead
                                 of it holds its output valid low through the
                                 reset, so a station always sees valid low
                                 first.
================================ ==============================================

RTL freeze
----------

The RTL was first frozen at commit 00ffacc (2026-12-20), after the first full
pass through routing and sign-off. Run 37 then measured the engine's idle
power at 16.1% of the workload figure against the 15% allowed, and the gates
of the lane queues, the reorder buffers' tags and the request station's
payload, with the new ``dispatch`` output ``lane_wake``, were added for that
reason (clock gating, above; review rows G1 to G11). The RTL is frozen again
from commit bc5d822 (2026-12-21), which merged them. From here on, an RTL
change needs a reason from a sign-off or run report, a review row or a failing
test, named in its commit and in the runs record, and the bench, coverage and
mutants are rerun with it. The owner override is the one change after the
freeze. It is made as the ECO of release 1.0 on the frozen design's database,
and ``rtl/`` stays as frozen.
