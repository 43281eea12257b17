# Dispatch eco stage

# The incremental detailed route left 44 markers around the two slew repair
# buffers of a reorder buffer, beside a clock leaf, through 60 passes, and
# again after every net of the markers lost its wire (run 49). The whole
# level is therefore routed again within its guides.
set eco_reroute_all 1
