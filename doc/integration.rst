gimli-lpm integration notes
===========================

The ``gimli_lpm`` engine is one hard block of 422.28 x 211.14 um in ASAP7.
The chip places four of them, one for each group of four ingress pipes. Each
engine holds one ``dispatch`` partition, a strip along its west edge, and
four copies of one ``walker`` partition in a 2x2 array east of it, with the
spine between the walker rows. The pipes enter on the west edge, and the
ring, clocks, resets and scan on the south edge. The top's power mesh on M8
and M9 is fed from bump pads directly above it.

What each port does, and the rules that a pipe or the ring must follow, are
given in the interface document. The specification explains how the engine
works and why it is sized as it is. Here we give what chip integration needs
to place the engine, connect it, time its ports and feed its power.

Hand-off views
--------------

``make handoff`` builds the views of every level from its routed database
into ``build/handoff/LEVEL/``, one folder each for ``walker``, ``dispatch``
and ``gimli_lpm``, and one for the ECO'd dispatch (``dispatch_eco``, whose
files keep the name ``dispatch``). Each level is first taken through its
final stage, and each partition through its timing views. ``make signoff``
adds a ``signoff/`` folder to each with the sign-off command's report
(``report.json``) and its verdict lines (``verdict.txt``).

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - File
     - Levels
     - Contents
   * - ``LEVEL.gds``
     - all
     - The routed layout merged with the standard cells' layouts. The top's
       contains the routed layouts of both partitions. The SRAMs are empty
       cells under their macro names (``fakeram7_256x32``,
       ``fakeram7_128x64``, ``fakeram_256x64``), because the kit has no
       layout for them.
   * - ``LEVEL.lef``
     - all
     - Abstract with the outline, the signal pins, the supply pins and one
       obstruction over the level's area on every layer that it uses,
       so the chip's signals cannot cross the engine on M1 to M9.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - partitions
     - Timing views at SS, TT and FF, written from the extracted final
       database with propagated clocks, one corner a session.
   * - ``LEVEL.v``
     - all
     - The final netlist. The top's instantiates ``dispatch`` and ``walker``
       as blocks, so the whole engine is the three netlists together.
   * - ``LEVEL.spef``
     - all
     - Parasitics of the level's own nets from one extraction with the
       platform's rules, used at every corner. The top's ends at the
       partitions' pins.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - all
     - The sign-off constraints of the functional and the scan shift mode,
       read on the final database and written out whole.

The constraint files need nothing else to be read. Every file that the
project's constraints source is folded in, and the mean clock arrival from
which the port budgets count is written as a ``-reference_pin`` on a
register's clock pin. A warning while the constraints are read stops the
hand-off.

There is no Liberty view of the top. The chip times the engine from the
top's netlist and SPEF with the partitions' views, or flat from all three
netlists and SPEF files (the walker's on each of its four instances). The
partitions' views carry no on-chip variation, so a hold check through them
misses the 5% derate on the partition's own clock tree and first path. In
run 37 that made the paths from the top's ports into the dispatch's first
registers 4 to 12 ps worse flat than through the view (port budgets, hold at
a partition's inputs), and the top's flow now repairs hold with 28 ps of
margin for it and for the route's own change on those paths (port
budgets, hold at a partition's inputs). Flat timing does not have the gap.

Owner override ECO
~~~~~~~~~~~~~~~~~~

Release 1.0 adds the owner override (specification, owner override), made as
an ECO on the frozen ``dispatch``'s routed database. Once the ECO is built,
its ``dispatch`` is handed over as a set of its own beside the frozen one,
with the same kinds of view. Its databases are built in
``build/dispatch_eco/``, and the ECO has its own sign-off configuration.

The ECO'd ``dispatch`` has the same outline, pins, pin order and macro
placement as the frozen one. Its sign-off checks that the clock tree and
every placed cell of its start are kept in place, and that at most 3% of the
partition's instances change. The change is a 2:1 select on each lane's two
owner bits, one AO22 per bit and one inverter per lane, 12 cells in all,
taken from the spare clusters beside the first-stride SRAMs and wired in.
Its LEF therefore drops into the top in place of the frozen one, and the
top's floorplan and netlist do not change.

The ECO routes the whole partition again on the edited netlist, with a
timing-driven global route (an incremental route beside the SRAMs did not
come out clean in three attempts), and then repairs the timing that the new
wiring costs on nets that the ECO does not touch: in run 52, 10 drivers
were resized in place and 35 nets routed again, with no cell added or moved
(the route alone left setup 9.6 ps short at SS on the ``wlk_rsp`` budgets
into ``u_reorder0``). So the change is not metal-only: those 10 cells
differ in the base layers, every metal and via layer of its GDS differs from
the frozen one, and its netlist, SPEF and timing views differ by the
rewired and resized cells and by the new wiring. Because the top's GDS
contains the partitions' layouts, the engine's layout with the ECO is the
top merged with the ECO's ``dispatch``.

The ECO'd ``dispatch`` of run 52 passes its sign-off and its release run
(setup +2.4 ps at SS, hold +5.7 ps at FF), and flat timing of the engine
with it passes in both modes (setup +14.8 ps at SS, hold +5.3 ps at FF).
It is the ``dispatch`` of release 1.0. Flat timing of the engine with the
frozen ``dispatch`` misses by 4.1 ps of setup at SS and under 0.05 ps of
hold at FF in that run, so the frozen views serve comparison, not
integration.

Software sees no change until it sets the override enable. The frozen
interface asks for the spare bits of a first-stride entry to be written zero,
and with bit 26 clear the ECO'd engine picks owners by the hash as before
(interface, tables and registers).

Outline and pins
----------------

.. code-block:: text

    north                                         (422.28 x 211.14 um)
    +--+------------+---------------------+---------------------+
    |  | pipe 0     | u_walker0  (R0)     | u_walker1  (R0)     |
    |  |            | pins v              | pins v              |
    |P | u_dispatch +==== spine: stations and ring control ====+
    |  |            | pins ^              | pins ^              |
    |  | pipe 3     | u_walker2  (MX)     | u_walker3  (MX)     |
    +--+------------#---------------------+---------------------+
    P  pipe ports, west edge, M4
    #  ring, clocks, resets and scan, south edge, M5, in the channel
       between u_dispatch and the west walkers

The die is 422.28 x 211.14 um, a 2:1 rectangle, with a core of 421.20 x
210.06 um inside a 0.54 um margin. Its ports lie on two edges:

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 56

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``pipeN_*``
     - west
     - M4
     - Each pin level with the ``dispatch`` pin of the same name, pipe 0 at
       the north end. Within a pipe, from the north: ``req_valid``,
       ``req_ready``, ``req_dest``, ``req_tag``, ``rsp_valid``,
       ``rsp_ready``, ``rsp_nexthop``, ``rsp_tag``, lowest bit first. Each
       pipe keeps to its own quarter of the height.
   * - ``ring_in_*``, ``ring_out_*``, ``clk``, ``ring_clk``, ``rst_n``,
       ``ring_rst_n``, ``scan_*``
     - south
     - M5
     - In the channel between ``dispatch`` and the west walker column, from
       1 um east of ``dispatch`` to 1 um short of the walkers. From the
       west: ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``clk``, ``ring_clk``, ``rst_n``,
       ``ring_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, lowest bit
       first, on the M5 tracks that no supply strap covers.

The pipe ports sit on M4 because the top's grid has no M4, so nothing in the
4 um port strip west of ``dispatch`` is in their way. The north and east
edges carry no pins.

Partitions inside the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions are placed by the top's floorplan, and chip integration
places only the engine. Their places matter for the drop map and for reading
the partitions' views.

============== ========== ============ ====================================
Instance       Level      Orientation  Place
============== ========== ============ ====================================
``u_dispatch`` dispatch   R0           West edge, east of the port strip,
                                       on the core's south edge
``u_walker0``  walker     R0           North row, west column
``u_walker1``  walker     R0           North row, east column
``u_walker2``  walker     MX           South row, west column
``u_walker3``  walker     MX           South row, east column
============== ========== ============ ====================================

The two walker channels are equal and at most 12 um wide (10.7 um with these
outlines), and the spine between the walker rows is 35.1 um high
(specification, floorplan).

============ ================== ==========================================
Level        Die (um)           Pins
============ ================== ==========================================
``walker``   170.856 x 87.48    Every port on the south edge, on M5
``dispatch`` 54.108 x 209.52    Pipe ports on the west edge on M6, spine
                                ports on the east edge on M4 and M6
============ ================== ==========================================

Every walker port lies on the edge that faces the spine. The walker is drawn
for the north row, with its ports on its south edge. The south walkers are
placed MX, which mirrors them north to south and keeps west to east, so the
same pin order faces the spine from both rows and one layout serves all
four. From west to east, all on M5:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Group
     - Span
     - Pins in order
   * - Requests
     - 1% to 62%
     - For each source (lane) 0 to 3 in turn: ``req_valid[k]``, then its
       own 24 bits of ``req_dest``, 7 of ``req_root``, 16 of
       ``req_default`` and 5 of ``req_slot``. Then ``req_wake`` and
       ``req_credit[0]`` to ``[3]``.
   * - Ring, clocks, resets, scan
     - 64% to 80%
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``, ``ring_clk``, ``ring_rst_n``, ``rst_n``,
       ``clk``, ``scan_en``, ``scan_in``, ``scan_out``
   * - Response
     - 82% to 99%
     - ``rsp_valid``, ``rsp_source``, ``rsp_slot``, ``rsp_nexthop``

Spans are shares of the walker's core width from its west end, and buses go
lowest bit first. The requests take the west end because the source queues
are there, and the response leaves at the east end beside the result stage.

``dispatch`` has its pipe ports on its west edge, each pipe within its own
quarter of the strip (pipe 0 at the north), requests first from the north.
Its spine ports lie on its east edge within the height of the spine, between
88.5 and 121.5 um of its own die, alternating between M4 and M6. From the
north: lanes 0 and 1 (each with its wake and its credits from the four
walkers), the walkers' answers, ring, scan, clocks and resets, then lanes 2
and 3.

Layers
~~~~~~

============= ========== ==================================================
Level         Signals    Power
============= ========== ==================================================
``walker``    M1 to M5   M1 and M2 rails, M5 straps (its supply pins)
``dispatch``  M1 to M6   M1 and M2 rails, M5 straps, M6 straps (its supply
                         pins)
``gimli_lpm`` M1 to M7   M1 and M2 rails, M5 to M7 where it joins the
                         partitions, M8 and M9 for the mesh (its supply
                         pins on M9)
============= ========== ==================================================

M8 and M9 carry power only. No signal of the engine uses them.

Clocks and resets
-----------------

============= ========= ===================================================
Clock         Period    Notes
============= ========= ===================================================
``clk``       943 ps    Core clock. Every pipe port is timed to it.
``ring_clk``  4 ns      Ring clock, asynchronous to ``clk``
both, shift   10 ns     Scan shift at 100 MHz, from the same ports
============= ========= ===================================================

The constraints add 28 ps of setup and 8 ps of hold uncertainty to each
clock, and 5% on-chip variation to every cell and net. Timing is signed off
with extracted parasitics, setup at SS and hold at FF, in both modes.

The port budgets count from the mean clock arrival at the engine's
registers, not from the ``clk`` port. The engine's clock tree lies between
the two, with each partition's clock pin balanced to its view's insertion
delay. In the
flat timing of run 37, the registers of every level lay between 438 and
674 ps from the ``clk`` port at SS, with the levels' means within 57 ps of
each other. The chip's tree must be balanced to those registers.

``rst_n`` and ``ring_rst_n`` are active low and asynchronous to both clocks.
Each level synchronizes them itself, ``rst_n`` to ``clk`` and
``ring_rst_n`` to ``ring_clk``, so both assertion and release take effect on
a clock edge. A pulse must last at least 16 ``clk`` cycles on ``rst_n`` and
4 ``ring_clk`` cycles on ``ring_rst_n``, with both clocks running
(interface, clocks and resets). The engine bounds each reset net to 600 ps
from its port to every synchronizer, with no hold check, so that every level
sees the edge within one core cycle.

The two modes are the functional mode, with ``scan_en`` held low, and the
scan shift mode, with ``scan_en`` held high and both clocks at 10 ns. Each
level's constraints by mode are in the hand-off folder.

Port budgets of the top
~~~~~~~~~~~~~~~~~~~~~~~

The chip's part of each path at the engine's ports must fit these delays,
counted from the mean clock arrival at the engine's registers. An input
delay is the time that the chip's launching register and wires take before
the pin, and an output delay is the time that the chip keeps for its wires
and its capturing register's setup. The minimum delays are 0 ps, so the
chip keeps each input stable until the mean clock arrival at the engine's
registers, and the engine keeps each output stable until then.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Minimum (ps)
   * - ``pipeN_req_valid``, ``pipeN_req_dest``, ``pipeN_req_tag``,
       ``pipeN_rsp_ready``
     - ``clk``
     - 425
     -
     - 0
   * - ``pipeN_req_ready``, ``pipeN_rsp_valid``, ``pipeN_rsp_nexthop``,
       ``pipeN_rsp_tag``
     - ``clk``
     -
     - 425
     - 0
   * - ``ring_in_*``
     - ``ring_clk``
     - 1600
     -
     - 0
   * - ``ring_out_*``
     - ``ring_clk``
     -
     - 1600
     - 0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 300
     - 300
     - 0
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 300
     - 300
     - 0

The resets have no budget against a clock (clocks and resets, above), and
``scan_en`` is held constant in each mode and not timed (scan, below).

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output carries
4 fF. The scan figures hold in the functional mode too, because the scan
input of every scan flop keeps its setup check at 943 ps. The port budget
document derives each partition's budgets from the flat path that each
comes from (port budgets, walker and dispatch) and the top's scan figures
from the chains (port budgets, gimli_lpm).

Scan
----

Scan uses muxed-D flops in eight chains, ``scan_in[7:0]`` to
``scan_out[7:0]``. Chains 0 to 6 hold the ``clk`` flops and chain 7 the
``ring_clk`` flops, so that no chain mixes clocks. Each partition has its
own eight chains, stitched by location after placement. At the top, chain
*k* runs from ``scan_in[k]`` through chain *k* of ``dispatch`` and of
walkers 0 to 3, as the RTL wires them, and then through the top's own flops
to ``scan_out[k]``. In run 37 chain 0 held 3,000 flops from port to port.

``scan_en`` is the test enable of every clock gate, so every gated flop
shifts. Both sign-off modes hold it constant, and no path from it is timed.
Its tree crosses the die to the four walkers, and each walker spreads it to
about 4,000 scan flops, which did not fit one core cycle (run 32). The
tester must therefore change ``scan_en`` only with the clocks stopped, or
with enough time to settle before the next edge. After shift, the enable
registers of the clock gates hold shifted values for one cycle, so
functional traffic starts only after a core reset (specification, clock
gating).

Power
-----

The engine has one voltage domain, with VDD at 0.7 V and VSS. The top's
supply pins are its M9 straps. The partitions' supply pins are their
top straps, M5 in ``walker`` and M6 in ``dispatch``, and the top's grid
reaches each from the layer above: M6 over the walkers' M5 pins and M7 over
the dispatch's M6 pins.

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 20 46

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Level and purpose
   * - M1, M2
     - rows
     - 0.018
     - 0.54
     - Every level, the cell rails
   * - M5
     - vertical
     - 0.12
     - 2.7
     - ``walker`` and ``dispatch``, over the rails and the SRAMs. The
       walker's supply pins.
   * - M6
     - across
     - 0.288
     - 5.4
     - ``dispatch``, its supply pins
   * - M5
     - vertical
     - 0.12
     - 5.4
     - Top, its own cells in the spine and channels
   * - M6
     - across
     - 0.288
     - 2.7
     - Top, over the walkers' M5 pins
   * - M7
     - vertical
     - 0.544
     - 10.8
     - Top, over the dispatch's M6 pins and the spine
   * - M8
     - across
     - 2.0
     - 12.5
     - Top mesh
   * - M9
     - vertical
     - 2.0
     - 50, three straps per pad column
     - Top mesh, fed by the bump pads. The engine's supply pins.

Each pitch is that of one rail. The VDD and VSS straps of a layer run side by
side, 0.072 um apart on M5 and 0.096 um apart on M6. The SRAMs' M4 supply
bars meet the M5 straps above them. The specification's power grid section
derives the widths and pitches from the currents that each layer carries.

Bump map
~~~~~~~~

The top's drop figures rest on this bump map, and chip integration must
honour it, or a denser one, over every engine:

* Bump pads 16 um wide.
* Each rail's pads 50 um apart in both directions.
* VDD and VSS pad columns alternating every 25 um.
* The first pad row 25 um from the engine's south edge.

Three M9 straps of a rail run under each of its pad columns, and the pads
feed them along their length. The feed points of the sign-off drop check
place the VSS columns at x = 13.04 um and the VDD columns at x = 38.04 um
from the engine's west edge, each repeating every 50 um, and the pad rows at
y = 25, 75, 125 and 175 um. ``make bump-sources`` (``scripts/bump_sources.tcl``)
writes those points from the top's floorplan, five points 4 um apart along
each M9 strap under each pad, into the top's sign-off power configuration.
The file is generated and committed, and is written again whenever the top's
grid or outline changes.

Static drop
~~~~~~~~~~~

The static drop limit is 3% per rail for the whole engine. Because the
levels' drops add, it is divided as 2.5% for the top's mesh, which carries
the whole engine from the pads, and 0.5% for each partition behind its own
supply pins. Over the workload's steady state the engine draws about
160 mW at TT, or 228 mA per rail (specification, power grid, from run 38),
and 157.2 mW at SS, 0.63 V and 100 C, or 250 mA per rail (run 66). Both
are estimates because they contain the SRAMs. The measured drop at each level
stands in the README's targets table with the run that measured it.

SRAM power
~~~~~~~~~~

SRAM power is counted from the SRAM models' own Liberty, with nothing added.
At a read every cycle each SRAM draws about 3 mW there (2.69 pJ on its clock
pin, plus its data pins), and the drop figures rest on that value for all 32
SRAMs. The chip's SRAMs must draw no more for the drop figures to hold
(specification, power).

The SRAM views are typical only. The timing view is used at every corner
with a 10% derate, so every path that starts or ends at an SRAM is an
estimate at SS and FF. Every power and drop figure that contains the SRAMs
is an estimate too. The SRAMs are empty cells in the GDS, so the layout
checks of the engine stop at their outlines.

Sign-off reports
----------------

``make signoff`` builds every level and its hand-off folder, then runs the
sign-off command at every level (each partition beside the top's build, the
top once both partitions' runs are in, and the ECO'd dispatch with its own
configuration), and the project's own checks (scan shift, four-state reset,
clock gating, flat timing with the frozen and with the ECO'd dispatch,
targets and idle power). Each run's report and verdict lines are copied into
its hand-off folder. The command leaves each level's full reports in
``build/signoff/LEVEL/``, and the own checks leave their logs and a verdict
list in ``build/signoff/own/``.

Short excerpts of each level's verdict are in the run records: every
level's in run 52 (the release run, one ``make signoff`` from a clean
clone), the ECO'd dispatch's and each level's release run among them, with
flat timing and the engine's own checks. The top's DRC in sign-off runs on a sample of windows
(190 of the die's 946). The README's status table gives each level's latest
verdict, and its targets table gives the measured slack, drop and idle
power against their targets, each with its run. Every open miss stands in
the sign-off pending list with its figure and cause.
