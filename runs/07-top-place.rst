Top placement on the partitions' abstracts
==========================================

``make gimli_lpm-place`` after ``make abstracts``, which writes each
partition's LEF and a Liberty view per corner from its placed database
(one OpenROAD session per corner, from the flow SDC without its driving
cells). The 430.38 x 215.19 um outline holds dispatch on the west edge and
the four walkers in a 2x2 array, north R0 and south MX, with channels of
10.7 um and a 36.45 um spine. 2,765 top cells after repair, 2.5 to 3 minutes.

Three faults came up on the way, each fixed in the flow:

* Yosys wrote ``walker #(.level(...)) u_walker0`` into the top's netlist, and
  OpenROAD stopped on it (``STA-0171 ... syntax error``). slang gives each
  black-box instance the walker's generate loop variable as a parameter.
  Synthesis now drops every parameter of a hardened partition's instances.
* ``MPL-0034 Cannot place u_dispatch ... outside of the core``: dispatch was
  exactly as tall as the top's core, and ``place_macro`` moves it onto its
  pin tracks. The top's core is now two rows taller than dispatch.
* ``check_setup`` lists the top's ``scan_out`` ports (walker 3's scan out is
  tied low until the chains are stitched, so its abstract has no arc) and the
  partitions' ``rst_n`` and ``ring_rst_n`` pins (their setup check in the
  abstract, which the top's ``set_max_delay`` does bound: 578 ps of slack).
  These are listed, with the reasons, in ``flow/gimli_lpm/setup.tcl`` and no
  other unconstrained endpoint passes.

Result with ``constraints/gimli_lpm_flow.sdc`` as it stands::

    gimli_lpm place: WNS -710.5 ps, TNS -59434.5 ps at SS with placement parasitics (hold 40.0 ps, ideal clocks)
    gimli_lpm place: cells 2765, 387.2 um2 of cells, 73781.1 um2 of macros, utilization 80.7%

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_walker3 (rising edge-triggered flip-flop clocked by ring_clk)
    [WARNING STA-1010] No common period was found between clocks clk and ring_clk.
       363998.0   clock clk (rise edge)  ...  364294.3 v u_walker3/scan_en (walker)
       364000.0   clock ring_clk (rise edge)  -396.1 library setup time
       -718.4   slack (VIOLATED)

Every violating endpoint is ``scan_en`` into a ``ring_clk`` register: the SE
pins of the top's ring control, or a partition's ``scan_en``, whose view
checks it against ``ring_clk`` for the chain 7 flops inside. The partitions'
flow SDCs bound every ``clk`` to ``ring_clk`` path by their ring crossing
file, but the top's flow SDC has no such bound, so the timer pairs two
unrelated edges 2 ps apart. This is a constraint to add at the top, not a
path to repair: repair_timing spent 1,500 iterations on it. In the ``clk``
group the worst slack is +87.3 ps (``pipe3_req_valid`` into dispatch).

With the ring crossing file sourced at the end of a scratch copy of the top's
flow SDC, the same flow gave WNS +36.4 ps, TNS 0. The top's flow SDC has
since gained that bound (``set_max_delay 943 -ignore_clock_latency`` from
``clk`` to ``ring_clk``, and no hold check between them). The stage reran on
its own, since the SDC is one of its inputs, and gave::

    gimli_lpm place: WNS 38.3 ps, TNS 0.0 ps at SS with placement parasitics (hold 39.7 ps, ideal clocks)
    gimli_lpm place: cells 2756, 378.7 um2 of cells, 73781.1 um2 of macros, utilization 80.7%

    u_dispatch/lane_req_valid[3] (dispatch)       360.0   fanout 16, 19.8 fF, 133 ps slew
    u_request_station/_1451_/Y (AO33x2)           458.4
    u_request_station/_1452_/Y (OR2x2)            536.6
    place1655, place1654 (BUFx3), 290 um of spine 781.3
    u_walker1/req_wake (walker)                   806.8   setup 70.0
                                          slack    38.3

The worst path is the wake, which the plan leaves unregistered at the top:
lane 3's valid leaves dispatch at edge 2, the request station decodes its
owner, and the wake crosses the spine to walker 1's wake register at edge 3.
Dispatch's output buffer (BUFx2, sized for the 10 fF of its SDC) drives the
16 loads of the station, which is where 100 ps of this path goes.

Checks. ``make gimli_lpm-check`` passes: 2:1 outline, widest channel
10.73 um, pipe ports west, the rest south, walkers R0 north and MX south,
503 scan flops. ``signoff run signoff/gimli_lpm.toml --early
build/gimli_lpm/place.odb``: SIGNOFF PARTIAL, 5 groups passed.
