# walker, functional mode
source constraints/clocks_func.sdc

# Scan shift is off in functional operation, which leaves the root clock
# gate to its enable and keeps every scan flop on its data input.
set_case_analysis 0 [get_ports scan_en]

source constraints/walker_ports.sdc
source constraints/ring_crossing.sdc
