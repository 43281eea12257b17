// Reset synchronizer with synchronous assertion as well as release.
// The first two flops clear asynchronously and are the only ones in the
// level that do. The two plain flops behind them make assertion reach the
// logic on a clock edge too, so a reset that falls just before an edge can
// never reach part of a register group before the edge and the rest after it.
// reset_next is the same reset one edge earlier, for a registered ready output
// that must be low in the first cycle of reset.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset,
  output logic reset_next
);

  logic [1:0] meta_n;
  logic [1:0] stage_n;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta_n <= 2'b00;
    end else begin
      meta_n <= {meta_n[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    stage_n <= {stage_n[0], meta_n[1]};
  end

  assign reset = !stage_n[1];
  assign reset_next = !stage_n[0];

endmodule
