// Root clock gate of the walker and the register that enables it. Everything
// that feeds the enable is on the ungated clock or is a gated register, and
// the enable itself is a register, so no port reaches the gate directly.
module walker_clock_enable (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic req_wake,
  input  logic arriving,
  input  logic queued,
  input  logic in_flight,
  input  logic write_pending,
  input  logic granting,
  output logic gated_clk
);

  // The wake leads the request by two cycles, and the hold covers them.
  localparam logic [1:0] WAKE_HOLD = 2'd2;

  logic wake;
  logic [1:0] hold;
  logic enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      wake <= 1'b0;
      hold <= 2'd0;
    end else begin
      wake <= req_wake;
      if (wake) begin
        hold <= WAKE_HOLD;
      end else if (hold != 2'd0) begin
        hold <= hold - 2'd1;
      end
    end
  end

  // The enable register decides the gated edge after the one that loads it.
  // First lookup after a long idle, with the gate closed, counting edges from
  // the one at which the pipe accepts the request:
  //   edge 3  the wake register takes req_wake, sent by the lane at edge 2
  //   edge 4  the input register takes the request and the enable loads 1
  //           from the wake, so the gate passes edge 5
  //   edge 5  the issue register takes the request through the empty-queue
  //           bypass, and the hold keeps the enable up for edges 6 and 7
  //   edge 6  level 1 reads, and from here the in-flight term keeps the gate
  //           open until the answer is registered at edge 25.
  // The input valid alone would open the gate at edge 6, after the input
  // register has already been overwritten, which is why the wake must lead.
  // Reset opens the gate so that the gated side takes its synchronous reset.
  // Every gated register that the ungated side samples (queue state, taken
  // credits, results, written flags) is covered by a term, so it is never
  // sampled twice.
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b1;
    end else begin
      enable <= wake || hold != 2'd0 || arriving || queued || in_flight || write_pending || granting;
    end
  end

  clock_gate root_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

endmodule
