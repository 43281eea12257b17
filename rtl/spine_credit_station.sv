// Credit station on the spine: one register stage for the walkers' credits.
module spine_credit_station
  import gimli_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [WALKERS*PIPES-1:0] walker_credit,
  output logic [WALKERS*PIPES-1:0] credit
);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= '0;
    end else begin
      credit <= walker_credit;
    end
  end

endmodule
