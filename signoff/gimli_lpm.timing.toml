# gimli_lpm: modes, crossings and scan insertion

[[mode]]
name = "func"
sdc = ["constraints/gimli_lpm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gimli_lpm_shift.sdc"]

# Port budgets beyond the specification's: the scan ports, and every port in
# shift, where the SDC keeps the functional figures. Drivers and loads are the
# specification's pipe and ring figures, given to the clock, reset and scan
# ports too.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "pipe*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 1.6]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.3]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.3]

# resets
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_dispatch/rst_n", "u_dispatch/ring_rst_n", "u_walker0/rst_n", "u_walker0/ring_rst_n", "u_walker1/rst_n", "u_walker1/ring_rst_n", "u_walker2/rst_n", "u_walker2/ring_rst_n", "u_walker3/rst_n", "u_walker3/ring_rst_n"]
modes = ["func"]
reason = "each partition synchronizes both resets itself, with the same synchronizer as the top; its own crossing check verifies that the raw reset reaches only the clearing flops there (walker and dispatch sign-off, run 33)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset clears only the two asynchronous flops of the top's reset synchronizer and goes on to the partitions, which synchronize it themselves"


[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets high through shift, and with scan_en high the synchronizers' plain stages take the scan chain instead of the clearing flops, so the chain structure is checked in the functional mode"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops become scan flops and each chain is stitched through the top, dispatch and the four walkers after synthesis, so scan_in and scan_out are wired then; scan_en is low in functional operation"
