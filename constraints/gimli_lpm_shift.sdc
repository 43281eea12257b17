# gimli_lpm, scan shift
source constraints/clocks_shift.sdc

# Scan shift holds scan_en high, which puts every scan flop on its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/gimli_lpm_ports.sdc
