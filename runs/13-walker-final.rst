Walker final database and GDS
=============================

``make walker-final`` writes ``final.odb``, ``final.def`` and ``final.v``
from ``route.odb`` before extraction, extracts with the kit's OpenRCX rules,
reads the SPEF once for each corner, and merges the GDS with KLayout as the
stock flow does. The layer file is generated in the build folder with the
LEF paths relative to the DEF. The SRAMs have no layout in the kit, so their
cells stay empty (``GDS_ALLOW_EMPTY = fakeram.*``). The stage took 1.3
minutes::

    [INFO RCX-0045] Extract 20951 nets, 187985 rsegs, 187985 caps, 229939 ccs
    walker final: slow WNS 9.7 ps, TNS 0.0 ps, hold 10.0 ps (extracted)
    walker final: fast WNS 55.4 ps, TNS 0.0 ps, hold 1.8 ps (extracted)
    [WARNING] LEF Cell 'fakeram_256x64' ignored. Matches GDS_ALLOW_EMPTY.
    [INFO] No orphan cells in the final layout

==============================  =============  =============
extracted                       slow (SS)      fast (FF)
==============================  =============  =============
WNS                             9.7 ps         55.4 ps
TNS                             0              0
hold                            10.0 ps        1.8 ps
clk insertion (rise)            240 to 346 ps  139 to 216 ps
clk sink spread                 105.0 ps       77.3 ps
==============================  =============  =============

Setup came out 3 ps better than at the global route. The worst hold path, at
FF, runs from level 4's address register to the level 5 SRAM's address pins
(``walk[4].stage/out_address[7]`` to ``walk[5].stage/node_table...macro``,
1.8 ps). It has used up nearly all of the 10 ps margin, because the SRAM's
clock pin is the latest sink of the tree.

The electrical report (``final_electrical.txt``) lists 28 slew misses
against 320 ps. Sixteen are tied scan inputs. Twelve are data pins at up to
423 ps, on the ring station's held word (station/_484_/A and _504_/A1, 103 ps
over) and on placement buffers along the same nets. Those nets run to all
seven SRAMs. Placement repaired them, but no stage has repaired them since
global routing.

Not run: sign-off on ``final.odb`` (timing, clocks, routing, drc), so its
clock-pin slew, port skew (5% or 30 ps on ASAP7, against this tree's
105 ps spread), opens and shorts are unjudged.

The routed walker, drawn from ``final.gds`` by ``flow/gds_picture.py``
(the SRAMs are abstracts, so only their pins and obstructions show):

.. image:: walker_routed.png
