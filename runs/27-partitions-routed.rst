Partitions routed, the first eco stage, and their views
=======================================================

Run 27 took both partitions from their trees (run 26) through the route
stage as changed in run 26 (repair on global-route parasitics outside an
incremental route, then a second global route, commit 3d0e97e) and the
final stage (4 threads for the walker, 8 for the dispatch). Run 29 wrote the
final databases again with the final stage of commit 5821f9b, which reads
the same routed databases; its figures equal run 27's.

============================ ======================== ========================
Step                         walker                   dispatch
============================ ======================== ========================
global route                 +11.4 ps; hold -42.6 FF  -10.0 ps; hold +1.2 FF
after repair                 +9.5 ps; hold -1.3 SS,   +2.2 ps; hold +9.0 FF
                             +1.6 FF
detailed route               0 violations, 37.8 min   0 violations, 40.9 min
                             (stage)                  (stage)
final, extracted, SS         +16.3 ps, hold +0.6 ps   -1.8 ps (TNS -2.7 ps),
                                                      hold +4.8 ps
final, extracted, FF         +60.4 ps, hold -5.4 ps   +124.9 ps, hold +2.3 ps
slew misses (flow's report)  13, worst 407 ps         0
============================ ======================== ========================

The walker's two hold misses are the address pins of the level 1 SRAM
(``walk[1].stage/root_table.node_table/macro``, -5.4 and -3.1 ps at FF).
Its slew misses lie on long nets that placement repair had left with a small
buffer, for example::

    station/_482_/A                       320.00  406.96  -86.96 (VIOLATED)
    station/_482_ A net net1436 drv place1436 BUFx3_ASAP7_75t_L loads 5 span 79.974 x 31.752

The 40% margin of run 24 did not catch them, because the placement estimate
of these nets was well under the limit: the routed wire is what exceeds it.
The dispatch misses setup by 1.8 ps at SS on two endpoints.

Run 28: the eco stage
---------------------

``flow/eco.tcl`` repairs on extracted parasitics inside an incremental
global route, destroys the wires of every net on a new, moved or resized
instance and routes again::

    eco: before: slow WNS 16.3 ps, hold 0.6 ps; fast WNS 60.4 ps, hold -5.4 ps; 13 slew or capacitance misses (extracted)
    eco: 388 instances new, moved or resized; 765 nets to route again           (walker)
    eco: 290 instances new, moved or resized; 635 nets to route again           (dispatch)

The detailed route then took guides for every net, not only the 765, and
routed the whole block over the wires that were still there::

    [INFO DRT-0186] Done with 8849 vertical wires in 7 frboxes and 17496 horizontal wires in 4 frboxes.
        Completing 80% with 414925 violations.                                  (walker)
        Completing 100% with 1207677 violations.                                (dispatch, pass 0)

Both were stopped. The eco stage stays in the flow but no level takes it
(``ECO_LEVELS`` is empty); the finals come from the route stage. A working
round must keep the untouched nets' wires, as the ECO reference practice
does with the held nets made special.

Views
-----

Run 29 wrote each partition's timing views from its final database with the
extracted SPEF and propagated clocks, one corner a session and without
driving cells. The walker's slow view gives its clock tree as
``max_clock_tree_path`` 326.4 ps, which the top's tree takes as the
partition's insertion delay.
