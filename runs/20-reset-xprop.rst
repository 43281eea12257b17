Four-state reset check
======================

``scripts/xprop_check.sh`` builds the RTL in Icarus with the project's SRAM
models and the platform's model of the clock-gate cell, starts every flop and
SRAM word unknown, keeps the data inputs unknown, holds both resets for 60
core cycles and releases them seven cycles apart. From the 30th cycle, by when
the ring reset has passed its synchronizer, it judges ``pipeN_req_ready``,
``pipeN_rsp_valid`` and ``ring_out_valid`` on every edge of their clocks, and
after 400 cycles it requires every pipe to be ready (credits granted)::

    XPROP PASS

The first version judged from the 10th core cycle and failed on
``ring_out_valid`` at 10 and 14 ns, before the ring reset (four ring edges,
16 ns) had reached the ring control's output register. That was the check's
error, not the design's: outputs are judged only once reset has acted.

On a copy of the RTL in which the reorder buffer's read pointer has no reset,
the check fails as it should::

    XPROP FAIL at 62000: req_ready 0000 rsp_valid xxxx
    XPROP FAIL: 401 unknown control outputs

Run in CI by ``make ci-xprop`` (about 2 s). Not covered: the gate-level
netlist, which the sign-off command's gate simulation covers from random and
all-ones starts.
