Walker placement
================

``make walker-place`` on the 172.584 x 87.75 um core (run 03), 8 threads,
3.5 to 5.3 minutes for the stage on a shared machine, 6 to 7 minutes from
RTL. Two runs from the same inputs gave the same figures::

    walker place: WNS 37.3 ps, TNS 0.0 ps at SS with placement parasitics (hold 29.2 ps, ideal clocks)
    walker place: cells 19346, 2819.8 um2 of cells, 4574.6 um2 of macros, utilization 48.8%
    walker place: threshold mix (% of cells) L 57.2 R 42.8 SL 0.0

The worst path is the wake budget, whose 800 ps of input delay leaves 37 ps
for the input buffer, one AND gate and the flop. Inside the walker the worst
path has 187 ps to spare. A level's decode cycle, the one the plan worried
about, starts at the SRAM (240 ps clock to output with its 10% derate) and
ends at the popcount register with 196 ps of slack::

    walk[2].stage/node_table.node_table/macro/rd_out[13] (fakeram_256x64)   239.8
    ...length3_between/tree.high_half/... XNOR2x1, XNOR2x2, AO21x1, OA211x2, MAJx2, AND2x2
    walk[2].stage/decode_internal_count[3]$_SDFF_PN0_/D                     696.4
                                                                  slack   195.9

Repair had nothing to do after the timing-driven global placement, whose
own virtual repair removed 538 and added 697 buffers. No cell is SLVT.

The picture (``walker_place.png``: queues and arbiter red, levels 1 to 6
green, blue, orange, purple, cyan and magenta, result stage brown) shows the
intended flow. Each level's read and decode logic sits in the channel west
of its SRAM, the queues fill the south-west beside the request pins, the
lookups' payload pipeline runs along the south edge and the result stage ends
at the east beside the response pins.

Checks. ``make walker-check`` passes (utilization 48.8% against 52% with the
tree and hold buffers still to come, ports all south, SRAMs R0, 4,095 scan
flops with SE from ``scan_en``). ``signoff run signoff/walker.toml --early
build/walker/place.odb`` gave SIGNOFF PARTIAL with lock, placement (taps),
exceptions, constrained and sdc all passing.

Not checked here: global routing congestion (the stage stops at placement),
hold with a real clock tree, and the fast corner.

Congestion. ``make walker-congestion`` (a global route of a copy of the
placement, M2 to M5, 6 minutes) ended on this outline with 12 gcells over
capacity by one track, 11 vertical and 1 horizontal, all at x = 98 to 106 um, y = 46 to 48 um:
the mouth of the channel west of the level 5 SRAM. The ring station, whose
64-bit held word goes to the write data pins of all seven SRAMs, was placed
in that channel (grey in the picture), and its fan-out meets level 5's decode
there. The overflow is one track in each of 12 gcells, which the detailed
router normally absorbs, so nothing was changed for it at this stage. If
routing shows it again, the fix is a partial placement blockage over the
channel mouths, or a region keeping the station below the SRAM row. On the
final outline of run 08 the same estimate found no overflowing gcell.
