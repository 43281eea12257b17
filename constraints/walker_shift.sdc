# walker, scan shift
source constraints/clocks_shift.sdc

# Scan shift holds scan_en high, which opens the root clock gate and puts
# every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/walker_ports.sdc
source constraints/ring_crossing.sdc
