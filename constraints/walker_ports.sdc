# Ports of the walker partition. Each port delay is the share of a flat path
# that lies outside the walker, counted from the mean clock arrival at the
# registers, as derived in the port budget document (estimates until the
# top is placed). Hold budgets meet at 20 ps after that arrival, but for
# the wake's 100 ps.

# drivers and loads: the top's repeaters and stations
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
source constraints/derate.sdc
# The SRAMs have a typical view only, used at every corner, so they get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# requests: top request station (edge 3) to the walker input registers (edge 4)
set requests [get_ports {req_valid* req_dest* req_root* req_default* req_slot*}]
set_input_delay {*}$core_clock -max 580 $requests
set_input_delay {*}$core_clock -min 20 $requests

# wake: dispatch lane output register (edge 2) through the top's owner decode
# to the walker's wake register (edge 3). The wake register is clocked
# ahead of the walker's mean, and with the spine's 20 ps hold budget its
# setup and hold at SS shared about 20 ps: +12.5 and +5.3 ps in run 52,
# -0.3 and +18.2 ps in run 53, +6.6 and +13.4 ps in a trial without the
# tree stage's mirroring, whose hold repair put 30 ps in front of the
# register. The top had 29 ps to spare on its setup share, so 10 ps of it
# went to the walker. Its shortest wake path crosses the spine through the
# owner decode and reached the walker pin 150.8 ps after the mean arrival
# at FF in run 59's flat timing, so the hold budget here is 100 ps.
set_input_delay {*}$core_clock -max 790 [get_ports req_wake]
set_input_delay {*}$core_clock -min 100 [get_ports req_wake]

# credits: walker credit register to the top credit station
set_output_delay {*}$core_clock -max 550 [get_ports req_credit*]
set_output_delay {*}$core_clock -min -20 [get_ports req_credit*]

# responses: walker output register (edge 25) to the top response station (edge 26)
set responses [get_ports {rsp_valid rsp_source* rsp_slot* rsp_nexthop*}]
set_output_delay {*}$core_clock -max 530 $responses
set_output_delay {*}$core_clock -min -20 $responses

# ring: previous station's output register to this station, and this
# station's output register to the next one
set_input_delay {*}$ring_clock -max 2650 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 20 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 2745 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min -20 [get_ports ring_out_*]

# scan: the last flop of a chain in the previous partition to the first
# flop here, chains 0 to 6 on clk and chain 7 on ring_clk
set_input_delay {*}$core_clock -max 655 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 20 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$ring_clock -max 655 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_clock -min 20 [get_ports {scan_in[7]}]
set_output_delay {*}$core_clock -max 635 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min -20 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ring_clock -max 635 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min -20 [get_ports {scan_out[7]}]

# resets
# rst_n and ring_rst_n are asynchronous and reach only the two clearing flops
# of their synchronizers, which take an edge at any time. The bound keeps the
# net short: with the top's 600 ps every level sees the edge within a core cycle.
set_max_delay 300 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
