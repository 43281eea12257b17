Walker crossings and structure on the placed database
=====================================================

``signoff run signoff/walker.toml -D stage=place --only crossings,structure``
stopped at first in the netlist reader, before either check ran::

    ERROR: Cannot add cell `\_445__16' because a signal with the same name
    was already created at .../layout/final.v:4567.7-4567.15!

The tie split of ``flow/ties.tcl`` gave each new tie and its net the same
name, which a Verilog netlist cannot hold. New ties are now named
``<tie>_group<N>`` and their nets ``<tie>_group<N>_net``. ``make place``
again gave the same figures as run 08 at every level (walker +37.0 ps,
dispatch +18.5 ps, top +87.5 ps, TNS 0).

The second attempt ran both checks::

    PASS  crossings    6 of 6 items passed, 46 s
    FAIL  structure    4 of 6 items passed, 27 s
            fail constant_output: 8 constant outputs ... scan_out[0] ...
            fail unread_input: 8 unread inputs ... scan_in[0] ...

From ``crossings/crossings.tsv``, the raw resets reach only the two clearing
flops of their own synchronizers, and the held word reaches the core only as
a qualified crossing::

    func  rst_n       asynchronous  core_reset_sync.meta_n[0]  clk       reset/rst_n
    func  rst_n       asynchronous  core_reset_sync.meta_n[1]  clk       reset/rst_n
    func  ring_rst_n  asynchronous  ring_reset_sync.meta_n[0]  ring_clk  reset/rst_n
    func  station.hold_address[0]  ring_clk  arbiter.issue_address[0]  clk  qualified/...

So reset assertion reaches the rest of the walker only through the
synchronizer's plain stages, as the specification requires. The structure
failures are the scan ports, which stay tied and unread until the chains are
stitched. The shift mode was not searched by the check (it only shifts chains).
