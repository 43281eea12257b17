Walker, first placement
=======================

The first complete walker run (``QUEUE_DEPTH`` 8, 14,840 cells, die equal to
the core at 165.0 x 82.9 um) stopped in the checks at the end of placement::

    [INFO RSZ-0042] Inserted 3355 tie TIELOx1_ASAP7_75t_L instances.
    [WARNING PDN-0195] Removing 1591 via(s) between M1 and M2 at (28.6470 um, 0.0010 um) for VSS
    [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (165.024um, 0.009um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VSS.

Two faults of the flow, both fixed for the next run.

Supply rail on the die edge. With the die equal to the core, the followpin
rail at the bottom row edge lies half outside the die, pdngen drops its vias
and the rail floats. Every level's die is now two rows (0.54 um) wider than
its core on each side, which also keeps the pins outside the rows.

Tie cells. The scan step ties every SI pin to one tie net, and
``repair_tie_fanout -max_fanout 16`` still gave each of the 3,355 loads its
own tie (147 um2, a full point of utilization, all to be removed again when the
chains are stitched). ``flow/ties.tcl`` now splits each tie net after global
placement into groups of 16 neighbouring loads: 206 ties in that run, 258
at ``QUEUE_DEPTH`` 12.

Timing was not the problem: repair found nothing to do (``RSZ-0098 No setup
violations found``).
