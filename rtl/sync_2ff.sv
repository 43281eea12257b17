// Two-flop synchronizer for a level signal from another clock domain.
// It has no reset: users wait two cycles after their own reset for a fresh sample.
module sync_2ff (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], async_in};
  end

  assign sync_out = stage[1];

endmodule
