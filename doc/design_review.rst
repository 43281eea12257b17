gimli-lpm design review
=======================

The plan was reviewed against the requirements before any design work, by
readers who had no part in it and who worked concrete cases through it. A
second reading of the plan added S1 to S4. Each row below gives the failing
case, its severity, the fix that the design carries, and the test or run that
covers it. G1 to G4 were found while planning the gates of the lane queues,
the tags and the spine payloads (specification, clock gating), and G5 to G11
in that plan's own review, by a reader who had no part in it. The RTL change
for run 37's idle power carries their fixes. Bench runs are named by their
plusargs (``test=...``) and run in every CI landing. The clock gating checker
runs every bench run with ``scripts/gating_check.sh``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The walker's root gate is closed when a lookup arrives after an idle
       period. If the enable is set by the arriving request, the gate first
       passes the edge after the capture and the request is lost, and a drain
       term that clears on an empty pipeline closes the gate before the
       request is in.
     - high
     - Input registers, credit logic, synchronizers and the enable register
       are on the ungated branch. The enable holds while any input valid,
       queued or in-flight lookup is present, and the wake, registered two
       cycles ahead of the request, holds it open.
     - ``test=idle_gaps``: single lookups to every walker after gaps of 1 to
       40 cycles, each against the latency bound.
   * - R2
     - The gate enable had no term for a table write, the credit grant after
       reset or scan shift: a ring load into idle walkers never reaches the
       SRAMs, an idle walker never grants credits after a core reset, and
       gated flops do not shift.
     - high
     - The enable includes a pending write and the grant window, and the
       gate's test enable is ``scan_en``.
     - ``test=idle_load`` (load into idle walkers, core reset while idle and
       a lookup after it), and the scan flush through every chain of the
       routed walker and of the whole engine, whose gated flops shift with
       ``scan_en`` (run 35).
   * - R3
     - A core reset alone could lose a table write that the station had
       already freed, and a frame arriving during a core reset could change the
       held word under a pending request.
     - high
     - The acknowledge rises only after the word is written, the held word
       is loaded only while the core reports ready, and a frame that finds the
       station busy or its core in reset is passed on as not taken.
     - ``test=core_reset``: resets at offsets 0 to 25 cycles after a write is
       taken, and frames sent during the reset and sent again.
   * - R4
     - A core reset cleared the hash seed, sending three quarters of lookups
       to walkers that do not hold their subtrees.
     - high
     - The seed has no reset. A seed change needs stopped traffic and a table
       reload (interface document, hash seed).
     - ``test=core_reset`` with a non-default seed and a lookup in the first
       cycle after the reset.
   * - R5
     - The root encoding allowed only 128 subtrees, and default-only /8s all
       hashed to one owner (about 47% backpressure at three lookups per
       cycle).
     - high
     - All eight root bits are hashed, level 1 is indexed by ``root[6:0]``,
       the hash separates ``r`` and ``r ^ 8'h80``, and default-only /8s share
       four empty roots spread over the owners.
     - ``test=full256`` (256 populated /8s, dense nodes that cover every
       internal and child position of every level in every walker),
       ``test=uniform3`` on a table with default-only /8s, and the model's
       self-test.
   * - R6
     - Gating a station or reorder slot by its own valid either captures a
       transfer on every later edge or never clocks an empty slot.
     - high
     - Only payload registers are gated, by their incoming write enable:
       each reorder buffer's next-hop array by any answer for its pipe.
       Valids, done flags and pointers stay on the ungated clock, and the
       stations have no gate.
     - ``test=idle_gaps`` (isolated lookups through every station),
       ``test=rewrite`` (a next hop rewritten and read back) and the mutant
       runs, on the gated RTL (run 22).
   * - R7
     - The stock SRAM models OR each write into the old word, so a rewritten
       next hop reads back wrong and unwritten bits read X.
     - high
     - The project's own models of all three SRAMs overwrite the word and
       give X on a read while disabled.
     - ``test=rewrite`` (a next hop rewritten from 5 to 2 and a first-stride
       default rewritten, both checked) and the reload of every table in
       reverse order in ``test=full256``.
   * - R8
     - A 40 um dispatch strip cannot hold reorder buffers of 48 slots at 54%.
     - high
     - ``ROB_DEPTH`` of 32 from the 28-cycle round trip, and the dispatch
       width derived from the first synthesis.
     - The first synthesis and the placed utilization of ``dispatch``
       (runs table), and ``test=workload`` and ``test=uniform3`` at depth 32.
   * - R9
     - The top's share of the static drop was too small for a mesh fed at
       one point per bump.
     - high
     - 2.5% for the top and 0.5% for each partition, with the top fed along
       the M9 straps under each pad. The mesh is sized per layer from the
       current it carries (specification, power grid), and the partitions'
       M5 straps run every 2.7 um.
     - The sign-off drop check at every level, over the workload's steady
       state, and the project's sum of the top's and each partition's drop
       against 3%: walker 0.34%, dispatch 0.18%, top 1.25%, sum 1.59% (runs
       42, 45 and 48; the misses of run 33 and their causes are in run 38).
   * - R10
     - A clock-gate enable register ahead of the root gate clocks 180 to 290
       ps before the leaves, against 30 ps allowed at port registers.
     - high
     - Every register on a port path, the enable register included, is a
       balanced leaf of the tree.
     - The sign-off clock check of each partition at every corner, and the
       project's port-skew check against 30 ps: walker 15.9 ps, dispatch
       24.3 ps, routed (run 33).
   * - S1
     - An asynchronous reset assertion reaches synchronous logic at any point
       in the cycle: a table write's address register can clear before the
       edge and its write enable after it, overwriting word 0 of an SRAM that
       must survive the reset.
     - high
     - Each reset synchronizer is followed by two plain flops, and only their
       output is distributed, so assertion is synchronous and timed.
     - The sign-off crossing check on the placed walker (run 09): ``rst_n``
       and ``ring_rst_n`` reach only the two clearing flops of their
       synchronizers.
   * - S2
     - A walker that leaves reset before the top's credit station or its lane
       sends its first credits into a register still in reset, and they are
       lost for good.
     - high
     - Each walker grants its credits 16 cycles after its reset ends, and the
       wire delay of ``rst_n`` to every synchronizer is bounded to one cycle.
     - ``test=backpressure``: from idle, each pipe takes ``QUEUE_DEPTH`` plus
       four lookups for one walker before its first refusal, so no granted
       credit was lost. ``test=core_reset`` repeats traffic after resets. The
       ``rst_n`` bound is in the constraints of every level.
   * - S3
     - A ring station that leaves reset inside a frame reads a data byte as
       the header and can write an arbitrary word.
     - high
     - A frame is one unbroken run of ``valid`` with an idle cycle between
       frames, and a station ignores input after its reset until it has seen
       ``valid`` low.
     - ``test=ring_reset``: a reset inside a frame whose remaining bytes look
       like a header, and a frame in the first cycle after the reset. The run
       found that the top's ring input register, cleared by the reset, let the
       framing arm inside such a frame. It now follows the pad through reset.
   * - S4
     - The planned owner override bypasses the hash, so a moved subtree can
       land on a level-1 word that another root uses in the target walker.
     - high
     - A moved subtree takes a root number whose low seven bits are free in
       the target owner (specification, owner override). The table builder
       applies the rule.
     - The model's self-test (roots 0x05 and 0x85, and a move over the
       ring), and ``test=hot_subtree`` on the patched RTL: /8 5 moved onto
       the walker of root 0x85 under root 0x04 while 0x85 stays in use,
       every result checked and the owner measured at the ports (run 40).
   * - G1
     - A lane gate opened only by the queue's own loads (a fill on
       ``mid_valid``, a shift on a send) misses edge 1, at which ``mid_dest``
       takes the destination from ``in_dest``. The first lookup after idle
       enters the queue with the previous lookup's destination bits and
       returns that lookup's next hop.
     - high
     - ``mid_dest`` loads only on ``in_valid``, and ``queue_enable`` takes
       ``accept`` as well as ``in_valid`` and the next ``holding[0]``.
     - ``test=idle_gaps`` (fresh keys after every gap). The gating checker's
       enable check fails in ``test=idle_gaps``, ``test=backpressure`` and
       ``test=workload`` with ``accept`` left out of ``queue_enable``.
   * - G2
     - ``out_slot`` (and any register with a reset) behind a lane gate: a
       core reset while the lane is idle leaves the gate closed, so
       ``out_slot`` keeps its count while the reorder buffer restarts at slot
       0. The first lookup after the reset is answered into the wrong slot,
       and the pipe waits for slot 0 forever.
     - high
     - No register with a reset goes behind a new gate. ``out_slot``, the
       valids and the counts stay ungated.
     - ``test=idle_load`` (core reset while idle, then lookups on every pipe)
       and ``test=core_reset``, both passing on the gated RTL.
   * - G3
     - A request-station enable predicted in the top from the pipe's
       acceptance (two cycles ahead of the lane's send) misses a request
       that waited in its lane for a credit. The station keeps the previous
       payload, and the walker walks the wrong destination.
     - high
     - Each lane sends its next ``holding[0]`` on ``lane_wake``, which the
       top registers beside the gate as ``payload_enable``.
     - ``test=backpressure`` (requests held for credits) and
       ``test=idle_gaps``. The gating checker's station enable check fails
       with ``payload_enable`` loaded from ``lane_req_valid`` instead.
   * - G4
     - The tags are written on ``req_ready``, which is high at idle, so a
       gate on their write enable stays open and the 1,024 tag flops still
       draw 1.37 mW of the 5.62 mW that ``dispatch`` draws idle (run 37). A
       gate on ``accept`` instead puts the pipe's valid, 425 ps into the
       cycle, on the gate's early clock pin.
     - medium
     - The tag is held in ``tag_hold`` and ``tag_slot`` and written one edge
       later through ``tag_gate``, enabled by ``tag_pending``.
     - ``test=workload`` and ``test=backpressure`` (every tag checked), and
       the gating checker's tag checks. The idle power of the routed change
       is still to be measured.
   * - G5
     - The plan moved port registers onto new gated branches without a
       latency target: the lane's output register (196 flops, driving
       ``lane_req_*``) and both spine stations' payloads (300 flops). A
       branch left at its own depth puts these registers about 120 ps off
       the level's port latency, against the 30 ps port skew, a setup loss
       on ``req_*`` and a hold risk on ``wlk_rsp_*``.
     - medium
     - The lane's output register (``head``) stays on the ungated clock, as
       the walker's port registers do (R10), and the lane gate covers
       ``queue[1:3]`` and ``mid_dest`` only. The response station's payload
       stays ungated (G6). The request station's payload is the top's own
       register and stays gated: the clock tree step must bring the leaves
       of ``payload_gate`` to the mean latency of the top's other registers
       within 30 ps at SS and at FF (specification, clock gating).
     - The sign-off clock check and port-skew figure of the top at both
       corners, and flat timing on ``req_*``, at the next build of the top.
       The tree step's own latency report for ``payload_gate`` is not yet in
       the flow, which checks only the walker's gate for lost sinks.
   * - G6
     - ``u_response_station/payload_gate`` was enabled straight from the
       four walkers' ``rsp_valid`` pins across the spine: 483 ps of the
       530 ps, 47 ps left with no on-chip variation term, and a branch
       spread about 65 um further along the spine uses it up.
     - medium
     - The response station's payload stays on the ungated clock. That gives
       up 0.183 mW of the estimated saving, and the engine's idle estimate
       goes from 9.5% to 10.4% together with G5's ungated lane heads.
     - Nothing new to time. The response station is as in run 37.
   * - G7
     - The interface document had no ``lane_wake``, so a bench or an
       integration built from it did not know the pin, its meaning or that
       the top only registers it, and it said that the stations register
       everything that passes, which the walkers' ``req_wake`` decode already
       did not meet.
     - medium
     - ``lane_wake[3:0]`` has its row and its rule in the interface
       document, the partition ports paragraph names the two signals that
       cross the top without a register of their own, and the port budgets
       give ``lane_wake`` 425 ps, min -20, with its flat path.
     - The synthesized ``dispatch`` netlist's port list against the
       interface table (this change's synthesis). The floorplan check's
       pin sides (every port other than ``pipe*`` on the east edge) cover
       ``lane_wake`` at the next placement of ``dispatch``.
   * - G8
     - The wake's output delay of 425 ps was to replace the 530 ps of the
       ``lane_req_*`` pattern, which its planned name ``lane_req_wake``
       matched. With the pattern's line after it, the later
       ``set_output_delay`` wins and ``dispatch`` gets 385 ps against a
       396 ps estimate.
     - low
     - The port is named ``lane_wake``, which no ``lane_req_*`` pattern
       matches, in the SDC and in the sign-off port budgets alike. Its lines
       sit with the other spine outputs.
     - The early constraints check of ``dispatch`` on its synthesized
       netlist, which compares the SDC's port delays with the sign-off port
       budgets.
   * - G9
     - The response gate's enable was called "any ``walker_valid``", which
       is also the name of the request station's ungated register. Wired
       from that register, a lone lookup finds the gate closed at edge 26
       and dispatch takes a stale next hop and slot at edge 27.
     - low
     - The response gate is dropped (G6). No gate takes its enable from a
       register named ``walker_valid``, and the request station's enable is
       ``payload_enable``, loaded from ``lane_wake``.
     - The gating checker's station enable check, with ``test=idle_gaps``.
   * - G10
     - A mutant that removes a gated register's own load condition cannot be
       seen at any port when the reader has already sampled the register,
       for example a request station payload that loads on every gated edge
       while another lane holds the gate open, ``mid_dest`` that loads on
       every gated edge, or a tag written to the wrong slot.
     - low
     - A checker of its own (``tb/gating_checks.sv``), bound into every
       lane, reorder buffer and request station, checks that each gated
       register changes only at an edge whose own load condition held, and
       that each enable covers its registers' loads. The sign-off bench may
       not reach inside the design, so ``scripts/gating_check.sh`` runs
       every bench run with it. ``test=idle_gaps`` now drives junk on dest and
       tag between lookups, so that a load without a valid changes the
       register.
     - Each of the six checks fails once on a broken copy of the RTL
       (specification, verification), among them the request station's
       payload with its ``lane_valid[k]`` condition removed. The checker is
       not part of sign-off's mutant runs, and such mutants are explained in
       the same section.
   * - G11
     - The gating section said that the top and ``dispatch`` leave reset up
       to one cycle apart, while the clocks section allowed one cycle of wire
       delay and one of synchronizer uncertainty, and its 13-cycle margin
       allowed for three. Verification would have used different numbers.
     - low
     - One bound, in the clocks section: any two levels enter and leave
       reset at most two cycles apart. The gating section refers to it.
     - The ``rst_n`` delay bound in the constraints of every level, and
       ``test=core_reset``. The bench drives one ``rst_n`` into every level's
       synchronizer, so a skew at the bound's ends is not simulated.
