# Ports of gimli_lpm, counted from the mean clock arrival at the registers.
# The pipe and ring budgets, drivers and loads are the specification's.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
source constraints/derate.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# pipes
set pipe_inputs [get_ports {pipe*_req_valid pipe*_req_dest* pipe*_req_tag* pipe*_rsp_ready}]
set pipe_outputs [get_ports {pipe*_req_ready pipe*_rsp_valid pipe*_rsp_nexthop* pipe*_rsp_tag*}]
set_input_delay {*}$core_clock -max 425 $pipe_inputs
set_input_delay {*}$core_clock -min 0 $pipe_inputs
set_output_delay {*}$core_clock -max 425 $pipe_outputs
set_output_delay {*}$core_clock -min 0 $pipe_outputs

# ring
set_input_delay {*}$ring_clock -max 1600 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# Scan, chains 0 to 6 on clk and chain 7 on ring_clk. The tester shifts at
# 10 ns, but the scan inputs of the flops keep their setup check in the
# functional mode, so the tester gets 300 ps, and the first hop into dispatch
# and the last hop out of the top's own flops still fit in a core cycle.
set_input_delay {*}$core_clock -max 300 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$ring_clock -max 300 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max 300 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ring_clock -max 300 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[7]}]

# resets
# rst_n and ring_rst_n are asynchronous and reach only the clearing flops of
# the reset synchronizers, the top's own and those in each partition. The
# bound keeps the nets short: with each partition's 300 ps every level sees
# the edge within a core cycle.
set_max_delay 600 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
