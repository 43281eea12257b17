// Four-state reset check: every flop and SRAM word starts unknown, the data
// inputs stay unknown throughout, and after the resets have acted no control
// output of the engine may be unknown, through the release and for 400 core
// cycles after it. The ring stations' requests are the exception, since they
// keep their value through both resets: +held_request=MASK starts them at the
// given bits (bit 0 dispatch, bits 1 to 4 walkers 0 to 3), and the script runs
// every mask. Without it they start unknown and the check must fail.
`timescale 1ns/1ps
module gimli_lpm_xprop_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic checking = 1'b0;
  int errors = 0;

  always #0.4715 clk = !clk;
  always #2.0 ring_clk = !ring_clk;

  // valids and readies low, everything else unknown
  logic [3:0] req_ready;
  logic [3:0] rsp_valid;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [7:0] scan_out;
  logic [15:0] nexthop [4];
  logic [7:0] tag [4];

  gimli_lpm dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .pipe0_req_valid(1'b0), .pipe0_req_ready(req_ready[0]), .pipe0_req_dest(32'hx), .pipe0_req_tag(8'hx),
    .pipe0_rsp_valid(rsp_valid[0]), .pipe0_rsp_ready(1'b1), .pipe0_rsp_nexthop(nexthop[0]), .pipe0_rsp_tag(tag[0]),
    .pipe1_req_valid(1'b0), .pipe1_req_ready(req_ready[1]), .pipe1_req_dest(32'hx), .pipe1_req_tag(8'hx),
    .pipe1_rsp_valid(rsp_valid[1]), .pipe1_rsp_ready(1'b1), .pipe1_rsp_nexthop(nexthop[1]), .pipe1_rsp_tag(tag[1]),
    .pipe2_req_valid(1'b0), .pipe2_req_ready(req_ready[2]), .pipe2_req_dest(32'hx), .pipe2_req_tag(8'hx),
    .pipe2_rsp_valid(rsp_valid[2]), .pipe2_rsp_ready(1'b1), .pipe2_rsp_nexthop(nexthop[2]), .pipe2_rsp_tag(tag[2]),
    .pipe3_req_valid(1'b0), .pipe3_req_ready(req_ready[3]), .pipe3_req_dest(32'hx), .pipe3_req_tag(8'hx),
    .pipe3_rsp_valid(rsp_valid[3]), .pipe3_rsp_ready(1'b1), .pipe3_rsp_nexthop(nexthop[3]), .pipe3_rsp_tag(tag[3]),
    .ring_in_valid(1'b0),
    .ring_in_data(8'hx),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // control outputs, judged on every edge of their clock once checking
  always @(posedge clk) begin
    if (checking && ($isunknown(req_ready) || $isunknown(rsp_valid))) begin
      errors++;
      if (errors <= 10) begin
        $display("XPROP FAIL at %0t: req_ready %b rsp_valid %b", $time, req_ready, rsp_valid);
      end
    end
  end

  always @(posedge ring_clk) begin
    if (checking && $isunknown(ring_out_valid)) begin
      errors++;
      if (errors <= 10) begin
        $display("XPROP FAIL at %0t: ring_out_valid %b", $time, ring_out_valid);
      end
    end
  end

  // Both resets for 60 core cycles, judged from the 30th, by when the ring
  // reset (four ring edges through its synchronizer, 16 ns) has acted too.
  // They are released apart.
  // power-up value of the requests, which no reset defines
  int held_request;

  initial begin
    if ($value$plusargs("held_request=%d", held_request)) begin
      dut.u_dispatch.u_ring_station.hold_request = held_request[0];
      dut.u_walker0.station.hold_request = held_request[1];
      dut.u_walker1.station.hold_request = held_request[2];
      dut.u_walker2.station.hold_request = held_request[3];
      dut.u_walker3.station.hold_request = held_request[4];
    end
  end

  initial begin
    repeat (30) @(posedge clk);
    checking = 1'b1;
    repeat (30) @(posedge clk);
    rst_n = 1'b1;
    repeat (7) @(posedge clk);
    ring_rst_n = 1'b1;
    repeat (400) @(posedge clk);
    if (req_ready !== 4'b1111) begin
      $display("XPROP FAIL: req_ready %b 400 cycles after reset, credits never granted", req_ready);
      errors++;
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL: %0d unknown control outputs", errors);
    end
    $finish;
  end

endmodule
