# walker: modes, crossings and scan insertion

[[mode]]
name = "func"
sdc = ["constraints/walker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/walker_shift.sdc"]

# Port budgets, each derived from its flat path in the port budget document.
# They hold in both modes, as the SDCs write them once.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "req_wake"
input_ns = [0.1, 0.79]

[[timing.port]]
name = "req_credit*"
output_ns = [-0.02, 0.55]

[[timing.port]]
name = "req_*"
input_ns = [0.02, 0.58]

[[timing.port]]
name = "rsp_*"
output_ns = [-0.02, 0.53]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.02, 2.65]

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.02, 2.745]

[[timing.port]]
name = "scan_in*"
input_ns = [0.02, 0.655]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.02, 0.635]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each raw reset clears only the two asynchronous flops of its own reset synchronizer, whose plain stages then assert and release the reset on an edge of its clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets high through shift, and with scan_en high the synchronizers' plain stages take the scan chain instead of the clearing flops, so the chain structure is checked in the functional mode"

# ring to core handshake
[[crossing]]
scheme = "synchroniser"
from = ["*station*hold_request*", "*port*core_ack*", "*port*core_ready*"]
reason = "four-phase handshake between the ring station and the table port: each is a level from a register, taken into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*station*hold_target*", "*station*hold_address*", "*station*hold_data*"]
gated_by = ["*port*request_sync"]
reason = "the held word never changes while the request is high, and the core writes it to the level tables, the result table and the arbiter's write address only after the synchronized request has started the write"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops and the chains are stitched after synthesis, so scan_in and scan_out are wired then; scan_en is low in functional operation"
