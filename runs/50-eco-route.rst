Owner-override ECO: the incremental route beside the SRAMs
==========================================================

Run 47 left the owner-override ECO with 35 router shorts beside the
first-stride SRAMs. This run finds the cause and changes the route part of
the ECO stage (``flow/dispatch/eco_override.tcl``), which brings the shorts
down to 13. The route is still not clean, so there is again no ECO final
database, and the sign-off and gate simulation of the ECO did not run. The
edits are those of run 47 (44 instances rewired, no cell added, moved or
resized). Every route below is ``make dispatch_eco-route`` on run 47's start
database, the frozen dispatch's final database copied into
``build/dispatch``, with 4 threads.

Cause
-----

The stage finds each lane's hashed owner bits in the lane logic and moves
their loads onto a spare AO22 beside the lane's SRAM. That makes two long
nets a bit (the trunks): the hashed bit into the spare and the owner bit
back out, 12 to 60 um long. The other 20 changed nets stay inside the spare
cluster and the SRAM pins beside it.

The strip between the SRAMs' pin edge (x = 8.9 um) and the spare clusters
(x = 10.4 to 13.5 um) carries the SRAMs' write data, address and read data
buses upright on M3 and M5 for the full height of the partition. Over
y = 100 to 180 um, 4 to 10 of the 16 M3 tracks of each gcell column are in
use there, and 2 to 6 of the 12 M5 tracks besides the straps, against 0.1 to
0.4 M5 tracks from x = 12.1 um eastwards (from the start DEF). The global
route sees room there. Probed again here, run 47's global route gives
``u_lane0/_1263_`` one M3 gcell column (x = 11.40 to 11.97 um) from its
driver at y = 115 um, which sits in the strip beside lane 1's SRAM, to the
spare at y = 176.6 um.

Change
------

The stage now runs the incremental global route in two rounds. The first
round routes the connections inside each spare cluster on the normal
layers. The trunks are connected only in the second round, which routes
them with M5 as their lowest layer, so that they run on M5 and M6 above the
cell and bus wiring. The global router routes a net again only when its
pins change inside the round, so the spare's B2 input leaves the tie net in
the first round and joins the hashed net in the second. Probes that stop
after the global route show the cluster nets with guides much like run
47's, and the trunks on M4 and M5 (lowest layer M4) or M5 and M6 (lowest
layer M5), apart from the via stacks at their pins. For the second round,
the M5 capacity of the strip is cut by 0.9 in the global route.

The marker rounds, in which both nets of every marker lose their wires and
the route runs again, gave back exactly the same markers every time. A
round that leaves the same markers as the one before now ends the loop.

Routes
------

======================================== ====== ====== ====== =================
Route of the ECO stage                   pass 0 pass 1 pass 3 end of pass 20
======================================== ====== ====== ====== =================
run 47 (from its record)                 203    44            35
trunks from M4                           124    25     16     16, round 2: 16
trunks from M5                           135    23     14     14
trunks from M5, M5 adjusted on the strip 133    22     13     13
the same, 4,775 strip nets freed         3,728  1,028  880    879, round 2: 879
======================================== ====== ====== ====== =================

With the trunks from M4, 11 of the 16 shorts were on trunks: ``_1263_`` of
lane 0 on M5 over ``hold_data[18]`` in the strip, and the owner nets of
lanes 0 and 2 on M4 over wires of the reorder buffers, each a trunk lying
on another net's track and reported once a worker tile (about 4 um). From
M5 the owner nets came out clean, and all 13 markers were inside the strip
(x = 10.9 to 12.0 um): six on ``_1263_`` of lane 0, which climbs to M5 at
its driver inside the strip onto ``hold_data[18]``'s track, and seven
between the tie, enable and read data nets of the clusters and bus or clock
wires there::

    Short net:hold_data\[18\] net:u_lane0/_1263_ - (11.5920, 115.7220) M5
    Short net:net6377 net:u_lane0/eco_override_enable_n - (11.8260, 175.6130) M3
    Short net:spare_tie_2_net net:clknet_leaf_8_clk_regs - (11.9790, 72.1440) M2

A global-route adjustment of 0.9 on M5 over the strip (x = 8.9 to 11.9 um)
did not move the guide of ``_1263_``, because the gcell column of the
driver is only partly inside the region. It changed the guides of one other
trunk (``u_lane2/_0606_``, one M5 gcell), which without it lies on
``hold_data[15]``'s track and gives the 14th marker, so the stage keeps it.

Freeing every signal net with a pin west of the clusters' east edge plus
1 um, so that the buses and the ECO nets could be placed together, made it
far worse: 879 markers (384 shorts and 390 end-of-line keep-outs, most on
M2 and M3) that 20 passes did not reduce. The freed nets still had their
guides from the route stage, which routed the same nets clean when nothing
was fixed. This is not kept.

Each route stopped once on DRT-1231 at
``u_reorder2/nexthops[26][11]$_DFFE_PP_/SE``, a pin of an untouched net, and
went on after that net lost its wire, as in run 47. That costs a second pin
access of 6 to 7 minutes, and a route of the stage takes about 25 minutes.

=================================== ===================== =====================
Figure                              run 47                this run
=================================== ===================== =====================
router violations                   35 (22 on M3)         13 (6 on M5)
markers on ``u_lane0/_1263_``       19                    6
cells added, moved or resized       0                     0
=================================== ===================== =====================

Not done
--------

The route is not clean, so ``make dispatch_eco-final``, the ECO's sign-off
(``signoff run signoff/dispatch_eco.toml``) and ``make eco-bench`` on its
final netlist did not run, and the timing of the ECO is not measured.
``make dispatch_eco-synth`` ran (31,660 cells, 4,047.8 um2, as in run 47).
``make dispatch_eco-edit`` was not run again after the change, whose edit
path only connects the trunks before it writes the netlist.

Three ways are left. The driver of ``u_lane0/_1263_`` sits in the strip, so
its trunk needs a way out on M4 before it climbs, for example the trunks
from M4 with an M5 region adjustment that covers the driver's gcell column.
The cluster nets need room among the bus wires, which the router does not
take from kept wires. The last way is the full route from the closing notes:
every signal wire destroyed and the guides kept, about an hour at 4 threads
on this partition (the route stage took 3.8 CPU hours).
