Gate simulation of the placed partitions
========================================

``signoff run signoff/walker.toml -D stage=place --only gatesim`` runs the
top's bench with the walker copy ``dut.u_walker0`` as its synthesized and as
its placed netlist (scan flops in, ``scan_en`` held low), the rest of the
engine as RTL, from three random starts and from all ones.

The first attempt did not build::

    error synth/build: the bench does not build: %Error-MODMISSING:
    rtl/sram_256x32.sv:10:3: Cannot find file containing module: 'fakeram7_256x32'

The walker's configuration named only its own SRAMs, while the bench also
needs the model of the dispatch SRAM that surrounds it. Each partition's
configuration now names the other partition's SRAM models too. Then::

    PASS  gatesim      2 of 2 items passed, 119 s

The same run on the placed dispatch first stopped in the netlist reader,
because the spare ties beside the first-stride SRAMs shared their names with
their nets (as the split ties of run 09 did). With the nets renamed and
dispatch placed again (same figures: +18.5 ps)::

    PASS  crossings    6 of 6 items passed, 62 s
    PASS  gatesim      2 of 2 items passed, 127 s

Not run here: the final (routed) netlists, which do not exist yet.
