Walker routing
==============

``make walker-route`` takes ``cts.odb`` through global routing (signals on
M2 to M5, the clock tree on M4 and M5), hold and setup repair on the global
route's parasitics, fill, and the detailed route, with both corners loaded
and 8 threads.

Global route at 0.25
--------------------

The first attempt used the layer adjustment of the placement's congestion
estimate, 0.25 on M2 to M5. Four gcells overflowed by one track, in the same
place as the estimate of run 04. That place is the mouth of the channel west
of the level 5 SRAM, where the ring station's held word meets level 5's
decode::

    [WARNING GRT-0115] Global routing finished with congestion.
    global route: 4 overflowing gcells; slow WNS 6.7 ps, TNS 0.0 ps, hold 7.1 ps; fast WNS 51.8 ps, TNS 0.0 ps, hold -1.4 ps
    violation type: Vertical congestion
        srcs: net:hold_data\[12\] net:hold_data\[13\] ... net:walk\[5\].stage/read_best\[2\] ...
        comment: capacity:20 usage:21 overflow:1
        bbox = (98.6100, 45.0300) - (99.1800, 45.6000) on Layer -

The other three gcells have no capacity at all. They lie on the SRAM's
south-west corner, and ``hold_data[2]`` was pushed across them. The stage
then ran ``repair_design`` on the global route's estimates, which had not
finished its first pass over the 21,212 nets after four minutes, so we
stopped the run.

Global route at 0.2
-------------------

At 0.2 the global route had no overflow. ``repair_design`` is left out at
this point, because placement and the tree already repaired slew and
capacitance. Its report, ``route_global_electrical.txt``, shows 30 slew
misses against the 320 ps limit. Sixteen are scan inputs (SI) on tie nets,
which stay tied until the chains are stitched, at up to 477 ps. Fourteen are
data pins of the ring station and of placement buffers, at up to 371 ps
(station/_484_/A, 51 ps over). Hold repair added 41 buffers::

    global route: 0 overflowing gcells; slow WNS 5.4 ps, TNS 0.0 ps, hold 8.5 ps; fast WNS 51.2 ps, TNS 0.0 ps, hold -2.6 ps
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 40 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 41 hold buffers.
    global route after repair: 0 overflowing gcells; slow WNS 6.7 ps, TNS 0.0 ps, hold 6.8 ps; fast WNS 52.0 ps, TNS 0.0 ps, hold 5.2 ps

RSZ-0064 refers to the 10 ps margin only. The wake register's input path
stays at 8.5 ps, because its hold is set by the port's 20 ps budget.

Two more attempts stopped on flow mistakes, once each. The first placed fill
of the LVT flavour only (``[ERROR DPL-0050] No fillers found for RVTN``), so
fill now covers all three flavours. The second passed the layer range to
``detailed_route``, which no longer takes it (``DRT-0509``), so the range now
comes from ``set_routing_layers``.

Fill, DECAP cells included, goes in before the detailed route. The DECAP
cells have M1 obstructions, and placed after routing they can break spacing
to the wires.

Detailed route
--------------

The fourth attempt ran through, 17.1 minutes for the stage and 10.3 of them
in the detailed router, which reached zero violations at its eighth pass::

    [INFO DRT-0199]   Number of violations = 6070.
    [INFO DRT-0199]   Number of violations = 211.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 128707 um.
    [INFO ANT-0002] Found 0 net violations.

Nothing is routed above M5. M2 carries 39,339 um, M3 51,858, M4 25,457 and
M5 12,053, with 199,898 vias. The antenna check only confirms that the kit
has no antenna rules, so nothing was repaired. The stage placed 40,883 fill
and DECAP cells. ``route_global.odb`` (after the global route's repair) and
``route.odb`` were written.

============================  =============  =============
                              slow (SS)      fast (FF)
============================  =============  =============
WNS, global route             5.4 ps         51.2 ps
hold, global route            8.5 ps         -2.6 ps
WNS after repair              6.7 ps         52.0 ps
hold after repair             6.8 ps         5.2 ps
TNS                           0              0
overflow (0.2 adjustment)     0 gcells
detailed route violations     0
============================  =============  =============

Not checked here: the 14 data slew misses, which nothing has repaired yet,
timing on the detailed route (that is the final stage's extraction), and
sign-off's own router check, opens and shorts.
