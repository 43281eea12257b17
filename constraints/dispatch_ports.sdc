# Ports of the dispatch partition. Each port delay is the share of a flat
# path that lies outside dispatch, counted from the mean clock arrival at the
# registers, as derived in the port budget document (estimates until the top
# is placed). Hold budgets meet at 20 ps after that arrival on the spine and
# at the arrival itself on the pipe ports, as the top's own budgets do.

# drivers and loads: the top's port buffers, repeaters and stations
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
source constraints/derate.sdc
# The SRAMs have a typical view only, used at every corner, so they get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# pipe requests: the pipe's 425 ps and the top's port buffer to the lane
# input register and, for valid, the lane's ready and occupancy registers
set_input_delay {*}$core_clock -max 495 [get_ports pipe*_req_valid]
set_input_delay {*}$core_clock -max 645 [get_ports {pipe*_req_dest* pipe*_req_tag*}]
set_input_delay {*}$core_clock -min 0 [get_ports {pipe*_req_valid pipe*_req_dest* pipe*_req_tag*}]

# pipe result ready: the pipe's 425 ps and the top's port buffer to the
# reorder buffer's output queue
set_input_delay {*}$core_clock -max 560 [get_ports pipe*_rsp_ready]
set_input_delay {*}$core_clock -min 0 [get_ports pipe*_rsp_ready]

# pipe outputs: ready and result registers through the top's port buffer
# to the pipe's 425 ps
set pipe_outputs [get_ports {pipe*_req_ready pipe*_rsp_valid pipe*_rsp_nexthop* pipe*_rsp_tag*}]
set_output_delay {*}$core_clock -max 620 $pipe_outputs
set_output_delay {*}$core_clock -min 0 $pipe_outputs

# lane valid and owner: lane output register (edge 2) through the top's
# owner decode to the far walker's wake register (edge 3), which is longer
# than their path to the request station
set_output_delay {*}$core_clock -max 525 [get_ports {lane_req_valid* lane_req_owner*}]
set_output_delay {*}$core_clock -min -20 [get_ports {lane_req_valid* lane_req_owner*}]

# lane payload: lane output register (edge 2) to the top request station (edge 3)
set payload [get_ports {lane_req_dest* lane_req_root* lane_req_default* lane_req_slot*}]
set_output_delay {*}$core_clock -max 530 $payload
set_output_delay {*}$core_clock -min -20 $payload

# lane wake: the lane's queue state through the send select to the top's
# payload_enable register beside the request station
set_output_delay {*}$core_clock -max 425 [get_ports lane_wake*]
set_output_delay {*}$core_clock -min -20 [get_ports lane_wake*]

# credits: top credit station to the lanes' credit counters
set_input_delay {*}$core_clock -max 465 [get_ports lane_credit*]
set_input_delay {*}$core_clock -min 20 [get_ports lane_credit*]

# answers: top response station (edge 26) to the reorder buffers (edge 27),
# whose slot decode and bypass make valid, source and slot the later ones.
# The top's side of slot reached the pin 357 ps after the mean arrival in
# run 59's flat timing, so 370 ps leaves it 13 ps and gives the slot decode
# 20 ps more than the 390 ps of runs 42 to 59.
set_input_delay {*}$core_clock -max 370 [get_ports {wlk_rsp_valid* wlk_rsp_source* wlk_rsp_slot*}]
set_input_delay {*}$core_clock -max 460 [get_ports wlk_rsp_nexthop*]
set_input_delay {*}$core_clock -min 20 [get_ports wlk_rsp_*]

# ring: ring control's station register to this station, and this
# station's output register to walker 0
set_input_delay {*}$ring_clock -max 2045 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 20 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 2720 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min -20 [get_ports ring_out_*]

# scan: the top's scan inputs to the first flop of each chain here, and
# the last flop to walker 0, chains 0 to 6 on clk and chain 7 on ring_clk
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
