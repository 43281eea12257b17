gimli-lpm interface
===================

This document gives everything that is seen at the ports of ``gimli_lpm`` and
of its two partitions, ``dispatch`` and ``walker``: the signals, the ring
frames, the tables that the ring writes and the order in which requests that
meet on one resource are served. The testbench and the reference model are
written from it and from the specification.

Clocks and resets
-----------------

=============== ====== ========================================================
Port            Dir    Function
=============== ====== ========================================================
``clk``         in     Core clock, 943 ps. Every pipe port is timed to it.
``ring_clk``    in     Ring clock, 4 ns, asynchronous to ``clk``.
``rst_n``       in     Core reset, active low, asynchronous to both clocks.
``ring_rst_n``  in     Ring reset, active low, asynchronous to both clocks.
``scan_en``     in     Scan shift enable. Held low in functional operation.
``scan_in``     in     ``[7:0]``, one bit per scan chain.
``scan_out``    out    ``[7:0]``, one bit per scan chain.
=============== ====== ========================================================

Each level synchronizes ``rst_n`` to ``clk`` and ``ring_rst_n`` to
``ring_clk`` itself. Assertion and release both take effect on a clock edge
(four flops per reset, see the specification), so the logic behind a reset
enters reset two to four edges after the port falls and leaves it three to
four edges after the port rises. A reset pulse must last at least 16
``clk`` cycles for ``rst_n`` and 4 ``ring_clk`` cycles for ``ring_rst_n``,
with both clocks running.

The two resets are independent. A core reset alone drops every lookup in
flight, empties the reorder buffers and clears the credits. The tables, the
hash seed and the ring keep running. A ring reset alone drops the frames on
the ring, and a table write already handed to the core is completed. No port
accepts a transfer while the logic behind it is in reset.

The request by which a station hands a write to its core is kept through a
ring reset, so it has no defined value after power-up. Where it comes up high,
the core writes the word that the station holds, whose content is also
undefined, once after its reset ends and before the station takes a frame.
Every table and the seed are undefined after power-up and must be loaded
anyway.

Pipe ports
----------

There are four pipes, ``N`` = 0 to 3. Each has a request port and a response
port, both valid/ready on ``clk``. A transfer happens on a rising edge of
``clk`` where valid and ready are both high. A pipe may change or withdraw an
offer that has not been taken.

======================== ===== ==================================================
Port                     Dir   Function
======================== ===== ==================================================
``pipeN_req_valid``      in    A lookup is offered.
``pipeN_req_ready``      out   The pipe takes a lookup on this edge. Registered.
``pipeN_req_dest``       in    ``[31:0]`` IPv4 destination address.
``pipeN_req_tag``        in    ``[7:0]`` Returned with the result, not interpreted.
``pipeN_rsp_valid``      out   A result is presented. Registered.
``pipeN_rsp_ready``      in    The pipe takes the result on this edge.
``pipeN_rsp_nexthop``    out   ``[15:0]`` Next-hop index of the longest match.
``pipeN_rsp_tag``        out   ``[7:0]`` The tag of the request.
======================== ===== ==================================================

Rules that verification relies on:

* Results of one pipe come back in the order in which its requests were
  accepted, one result per request. Pipes are independent of each other.
* ``pipeN_req_ready`` may fall at any time without a request pending, for
  example while credits are short, while a first-stride write takes the
  SRAM port, or while the reorder buffer is full. It is low during a core
  reset and stays low until every walker has granted its first credit to the
  lane after the reset. That takes at most 40 cycles after ``rst_n`` rises.
* ``pipeN_rsp_valid`` stays high, with nexthop and tag unchanged, until the
  result is taken. ``pipeN_rsp_ready`` may be low for any number of cycles.
  A request takes its reorder slot when it is accepted, so with
  ``pipeN_rsp_ready`` held low a pipe takes exactly 32 requests.
* Without contention, a result is presented 28 cycles after its request was
  accepted, and the limit is 34 cycles, counted from the accepting edge to the
  first edge at which the result's ``pipeN_rsp_valid`` is sampled high. A
  lookup meets no contention when its walker has no other request queued or
  arriving ahead of it and the pipe's earlier results have been taken. Under
  contention a lookup also waits one cycle in its walker's queue for each
  request issued there ahead of it.
* When each of the four pipes offers one lookup per cycle, with the four
  lookups of each cycle going to four different owners (see the hash below),
  every pipe sustains one lookup per cycle.
* With each pipe given lookups at random, 0.75 per cycle on average, with
  uniformly random destinations, a pipe offers while ``pipeN_req_ready`` is
  low on under 1% of cycles.

The result is the next hop of the longest prefix, /8 to /31, that covers
``dest`` in the tables. Where no prefix longer than /8 covers it, the result is
the default next hop of the first-stride entry at ``dest[31:24]``.

Ring ports
----------

==================== ===== ==================================================
Port                 Dir   Function
==================== ===== ==================================================
``ring_in_valid``    in    A frame byte is present. Sampled on ``ring_clk``.
``ring_in_data``     in    ``[7:0]`` Frame byte.
``ring_out_valid``   out   A frame byte leaves the engine. Registered.
``ring_out_data``    out   ``[7:0]`` Frame byte. Registered.
==================== ===== ==================================================

The ring is a daisy chain of stations, each of which registers every byte
once. The order is: the top's ring control (hop 0), ``dispatch`` (hop 1),
walkers 0 to 3 (hops 2 to 5). A byte that enters ``ring_in`` on edge *t*
leaves ``ring_out`` on edge *t* + 8 (the top's input register, six stations,
the top's output register).

A frame is one unbroken run of ``ring_in_valid`` high, exactly 11 bytes long.
Frames are separated by at least one cycle with ``ring_in_valid`` low. A run of
any other length is a malformed frame, which writes nothing. Stations forward
it unchanged from the point where they detect it. Its header is changed as an
11-byte frame's would be, so it can come back marked taken, and it leaves the
station free.

===== ================================================================
Byte  Contents
===== ================================================================
0     Header: ``[3:0]`` hop, ``[5:4]`` zero, ``[6]`` not taken, ``[7]`` done
1     Target: ``[3:0]`` table, ``[7:4]`` zero
2     Address ``[7:0]``
3     Data ``[63:56]``
...   ...
10    Data ``[7:0]``
===== ================================================================

Software sends frames with ``done`` and ``not taken`` zero. A station that
sees a header with ``done`` zero and hop not zero forwards the frame with hop
decreased by one. The station that sees ``done`` zero and hop zero is the
target. It sets ``done``, and it sets ``not taken`` when it cannot take the
frame: its previous write has not completed, or its core side is in reset. A
station forwards a frame whose ``done`` is set unchanged. At ``ring_out``
software therefore sees:

============================= ====================================================
Header at ``ring_out``        Meaning
============================= ====================================================
done = 1, not taken = 0       The write was taken and will complete.
done = 1, not taken = 1       The station was busy or in reset. Send it again.
done = 0                      The hop count was larger than 5. Nothing was done.
============================= ====================================================

A frame has come back when its last byte has left ``ring_out``.

A station takes at most one write at a time and is busy from the frame's last
byte until the core has written the word and handed the station back, at most
40 ``clk`` cycles plus four ``ring_clk`` cycles when no core reset intervenes.
Software can send frames to different stations back to back. A frame to a
busy station comes back not taken and is sent again. All writes are
whole-word writes, so repeating one does no harm.

After its ring reset, a station ignores ``ring_in`` bytes until it has seen
``valid`` low for one cycle. Bytes that it ignores are not forwarded. So a
frame that is cut by a ring reset, or that starts in the cycle after the
reset ends, is lost as a whole and is never read from its middle. Software
sends again every frame that has not come back by the time the ring reset
ends. A frame that starts once the station has seen ``valid`` low is taken
normally: the first one may start one cycle after the station leaves reset
with ``ring_in_valid`` low.

Tables and registers
--------------------

==== =========== ====== ======= ============ ===========================================
Hop  Station     Target Address Data bits    Contents
==== =========== ====== ======= ============ ===========================================
0    ring ctrl   0      any     ``[63:0]``   Ring scratch register, written
0    ring ctrl   1      any     ``[63:0]``   Ring scratch register, read (see below)
1    dispatch    0      dest    ``[31:0]``   First-stride entry, written to all four lanes
1    dispatch    1      any     ``[15:0]``   Hash seed
2-5  walker 0-3  1      root    ``[63:0]``   Level-1 node (``address[6:0]``; bit 7 ignored)
2-5  walker 0-3  2-6    index   ``[63:0]``   Node of level 2 to 6
2-5  walker 0-3  7      word    ``[63:0]``   Result word: four next hops
==== =========== ====== ======= ============ ===========================================

A frame to an existing station with a target that the table does not list is
taken and writes nothing. Unused data bits are ignored and should be zero.

The ring scratch register lets software check the ring path after power-up. A
frame with target 1 leaves ring control with its data bytes replaced by the
register's value. The register has no reset. Ring control has no core side and
takes every frame addressed to it, during a core reset too.

First-stride entry, 32 bits, at address ``dest[31:24]``:

=========== =================================================================
Bits        Field
=========== =================================================================
``[7:0]``   Root: the subtree that holds the prefixes longer than /8.
``[23:8]``  Default next hop, for /8 and shorter.
``[25:24]`` Override owner: the walker that holds the subtree while bit 26
            is set.
``[26]``    Override enable. 0: the hash of the root picks the owner.
            1: bits [25:24] name it.
``[31:27]`` Spare. Write zero. Never read.
=========== =================================================================

Bits [26:24] are read only by the design with the owner override, the ECO of
release 1.0 (see the specification). The frozen design never reads bits
[31:24], and software writes them zero there.

With the override set, the owner is bits [25:24] whatever the seed, and
level 1 is still indexed by ``root[6:0]`` in that owner. The root of a moved
subtree must therefore have low seven bits that no other root in use in that
walker has, whether hashed there or moved there. The hash rule below keeps
hashed roots apart, but nothing in the design checks a moved one.

Hash seed, 16 bits. The owner walker of root ``r`` is::

    owner[0] = ^(r[6:0] & seed[6:0])  ^ seed[7]
    owner[1] = ^(r[6:0] & seed[14:8]) ^ seed[15] ^ r[7]

Because ``r[7]`` enters ``owner[1]`` alone, roots ``r`` and ``r ^ 8'h80``
always have different owners, so the 256 roots use 256 different level-1
words over the four walkers. The seed has no reset. It keeps its value
through both resets and is unknown after power-up, so it must be written
before the first lookup. It is changed only with the pipes idle, and the
tables are loaded again after the change.

Node, 64 bits, in the tables of levels 1 to 6:

=========== ================================================================
Bits        Field
=========== ================================================================
``[14:0]``  Internal bitmap: prefixes of 0 to 3 bits inside the stride
``[30:15]`` External bitmap: one bit for each of the 16 children
``[38:31]`` Child base, an index into the next level's table
``[48:39]`` Result base, an index into the walker's result entries
``[63:49]`` Zero
=========== ================================================================

Level *k* (1 to 6) uses the stride ``s = dest[23-4(k-1) -: 4]``. For level 1
that is ``dest[23:20]``, for level 6 ``dest[3:0]``. Bit *p* of the internal
bitmap stands for the prefix of length *len* and value *v* inside the stride,
with *p* = 2^len - 1 + *v*, so a node of level *k* holds prefixes of length
8 + 4(k-1) + len.

The walk at one node:

1. The internal match is the longest *len* from 3 down to 0 whose bit
   ``p = 2^len - 1 + s[3:4-len]`` is set. If there is one, the best result
   becomes ``result base + popcount(internal[p-1:0])``, a 10-bit index,
   wrapping.
2. The walk goes on to the next level if ``external[s]`` is set, at index
   ``child base + popcount(external[s-1:0])`` (8 bits, wrapping). Otherwise
   the lookup has left the tree. The external bitmap of level 6 is not read.
3. At the end, with a best result *i*, the next hop is entry ``i[1:0]`` of
   result word ``i[9:2]``, that is bits ``[16*i[1:0] +: 16]``. Without one, it
   is the default of the first-stride entry.

Level 1 is indexed by ``root[6:0]`` in the owner walker. A /8 with no longer
prefixes still needs a root, pointing at a level-1 node with empty bitmaps.
The table builder shares four such roots, one in each owner, among all such
/8s, spread so that each owner gets a quarter of them.

Meeting on one resource
-----------------------

========================================== ==========================================================
Case                                       Outcome
========================================== ==========================================================
A table write and a lookup on one word     The write rides the walk pipeline as a bubble in its
                                           walker's issue order. A lookup issued before the bubble
                                           reads the old word at every level, one issued after it
                                           reads the new word. Software sees: a lookup accepted
                                           before the frame entered ``ring_in`` gets the old word,
                                           and one accepted 48 ``clk`` cycles or more after the
                                           frame came back taken at ``ring_out`` gets the new one.
                                           In between, either. Both windows hold with ``clk`` and
                                           ``ring_clk`` each within 1% of its rated period. A
                                           lookup never sees a mix of two values of one word.
Two writes that change one subtree         Each word changes alone, so a lookup can see one written
                                           and not the other. Software keeps a consistent tree by
                                           writing new nodes into free words first and the pointer
                                           that links them last.
A first-stride write and lookups           The write takes the four first-stride SRAMs for one cycle.
                                           ``pipeN_req_ready`` of every pipe is low in the cycle
                                           before it, and the same rule as above applies, with the
                                           lane's read in place of the walker's issue.
A first-stride write that moves a subtree  With the owner override. A lookup takes root and owner
to another walker, and lookups of its /8   from one read of the entry, so it walks either the old copy
                                           in the old owner or the new copy in the new owner. All four
                                           lanes change over at one edge. Each pipe's results stay in
                                           request order, though the two walkers may answer out of
                                           order. The old copy must stay until every lookup accepted
                                           up to 48 ``clk`` cycles after the frame came back taken
                                           has its result.
Two or more walkers answering one pipe     The reorder buffer has one write port for each walker,
in one cycle                               so every answer is written in that cycle. The order of
                                           results is the order of requests, whatever the order of
                                           answers.
Several sources with requests for one      The walker issues one request per cycle, round robin
walker                                     over the sources that have one queued. A source that is
                                           skipped is served within four issue slots.
A table write and lookups in one walker    The write takes the issue slot ahead of any lookup.
A seed write                               Taken like any write. The new seed applies from the
                                           first-stride read after it. Sent with the pipes idle.
A frame at a busy station                  Forwarded with ``not taken`` set. Nothing is written.
A frame at a station in core reset         Forwarded with ``not taken`` set. Nothing is written.
A write handed over and then a core reset  The write is completed after the reset, before the
                                           station takes its next frame.
A write handed over and then a ring reset  The write is completed. The station takes no frame
                                           until it has.
A write handed over and then both resets,  The write is completed after the core reset ends,
in either order and overlapping            whichever of the two resets ends later, and before the
                                           station takes its next frame.
========================================== ==========================================================

Partition ports
---------------

These are the ports of the two hardened partitions. The top level joins them
through its request, response and credit stations, which register every
request, answer and credit once on its way. Two signals pass the top without
a register of their own: each walker's ``req_wake`` is decoded from
``lane_req_valid`` and ``lane_req_owner`` and registered in the walker, and
``lane_wake`` is registered only as the enable of the request station's
payload gate. Vectors are packed, lane, source or walker 0 in the lowest
bits.

``dispatch``:

============================= ===== =================================================================
Port                          Dir   Function
============================= ===== =================================================================
``pipeN_*``                   both  The four pipe ports, as above.
``lane_req_valid[3:0]``       out   A request leaves lane *k* this cycle.
``lane_req_owner[7:0]``       out   Owner walker, two bits per lane.
``lane_req_dest[95:0]``       out   ``dest[23:0]``, 24 bits per lane.
``lane_req_root[27:0]``       out   ``root[6:0]``, 7 bits per lane.
``lane_req_default[63:0]``    out   Default next hop, 16 bits per lane.
``lane_req_slot[19:0]``       out   Reorder slot, 5 bits per lane.
``lane_wake[3:0]``            out   Lane *k* holds a request in its output register next cycle.
``lane_credit[15:0]``         in    One credit returned, bit ``4*w + k`` from walker *w* to lane *k*.
``wlk_rsp_valid[3:0]``        in    An answer from walker *w*.
``wlk_rsp_source[7:0]``       in    Its pipe, two bits per walker.
``wlk_rsp_slot[19:0]``        in    Its reorder slot, 5 bits per walker.
``wlk_rsp_nexthop[63:0]``     in    Its next hop, 16 bits per walker.
``ring_in_*``, ``ring_out_*`` both  The ring, as at the top.
``scan_*``, clocks, resets    in    As at the top.
============================= ===== =================================================================

``walker``:

============================= ===== =================================================
Port                          Dir   Function
============================= ===== =================================================
``req_valid[3:0]``            in    A request from source (lane) *k*.
``req_dest[95:0]``            in    ``dest[23:0]``, 24 bits per source.
``req_root[27:0]``            in    ``root[6:0]``, 7 bits per source.
``req_default[63:0]``         in    Default next hop, 16 bits per source.
``req_slot[19:0]``            in    Reorder slot, 5 bits per source.
``req_credit[3:0]``           out   One credit returned to source *k*. Registered.
``req_wake``                  in    A request for this walker left a lane this cycle.
``rsp_valid``                 out   An answer. Registered.
``rsp_source[1:0]``           out   Its source.
``rsp_slot[4:0]``             out   Its reorder slot.
``rsp_nexthop[15:0]``         out   Its next hop.
``ring_in_*``, ``ring_out_*`` both  The ring.
``scan_*``, clocks, resets    in    As at the top.
============================= ===== =================================================

``lane_wake[k]`` is the next value of the lane's output-register valid, before
the credit check, so ``lane_req_valid[k]`` can be high in a cycle only if
``lane_wake[k]`` was high in the cycle before. It is a hint for the top's
payload gate and nothing else: the top uses it only to load
``payload_enable``, and a request is still given by ``lane_req_valid``. It
may be high for a request that then waits for a credit, and in the first
cycle of a core reset.

Each walker grants ``QUEUE_DEPTH`` credits to each source, one per cycle, 16
cycles after its own core reset has ended, and returns one each time a request
of that source leaves its queue. A lane sends a request to a walker only while
it holds a credit for it.
