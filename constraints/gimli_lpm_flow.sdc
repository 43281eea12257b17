# gimli_lpm, as the implementation flow reads it: functional clocks with
# scan_en left free, so that the scan paths it selects are repaired too
source constraints/clocks_func.sdc
source constraints/gimli_lpm_ports.sdc

# scan_en is held through whole shift and capture phases. It gets a clock
# here only so that it is constrained, and a zero delay keeps the resizer
# from building its tree for speed.
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
