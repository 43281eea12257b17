# Dispatch eco stage

# The incremental detailed route left 44 markers around the two slew repair
# buffers of a reorder buffer, beside a clock leaf, through 60 passes, and
# again after every net of the markers lost its wire (run 49). The whole
# level is therefore routed again within its guides.
set eco_reroute_all 1

# The full route can leave a net's far loads much slower than the route
# stage did: in run 57 it raised those of u_reorder3/net4911 (a BUFx10 with
# 77 loads) from 227 to 326 ps at SS, over the library's 320 ps, with the
# net's extracted capacitance and resistance within 3% of what they had
# been (25.8 and 25.4 fF, 10.1 and 9.9 kohm); the other 33 nets over 200 ps
# moved by 7% at most. The repair therefore takes every net from 224 ps,
# the 320 ps divided by that rise of 1.43 (11 nets on run 57's route).
set eco_slew_pick 224

# Threshold round after the route, up to 15 ps of setup at SS. On run 61's
# eco database and extraction it moved 27 cells of the response slot paths
# to SLVT in place, and setup went from -2.7 to +15.4 ps on the same wires
# (a trial); the owner-override ECO's threshold round had taken its own
# dispatch from -10.4 to +5.2 ps in the same run.
set eco_vt_setup_margin 15

# Early port registers after the route (see eco.tcl). In run 61 the reorder
# buffers' result, done and next-hop registers on the ungated branch came up
# to 40 ps ahead of the mean arrival of clk's port registers at SS in
# sign-off, against 30 ps (the tree stage now gives the worst of them, on a
# branch net, a leaf buffer). Registers still more than 15 ps ahead once
# routed get a BUFx2 in LVT, as the tree stage gives early port registers.
# ring_clk is left as the tree stage leaves it (see clock.tcl).
set eco_port_skew_clocks {clk}
set eco_port_skew_goal 15.0
set eco_port_skew_late 15.0
set eco_port_skew_buffer BUFx2_ASAP7_75t_L
