// Response station on the spine: one register stage for each walker's answer.
module spine_response_station
  import gimli_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [WALKERS-1:0] walker_valid,
  input  logic [2*WALKERS-1:0] walker_source,
  input  logic [WALKERS*SLOT_BITS-1:0] walker_slot,
  input  logic [WALKERS*NEXTHOP_BITS-1:0] walker_nexthop,

  output logic [WALKERS-1:0] valid,
  output logic [2*WALKERS-1:0] source,
  output logic [WALKERS*SLOT_BITS-1:0] slot,
  output logic [WALKERS*NEXTHOP_BITS-1:0] nexthop
);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= walker_valid;
    end
  end

  // payload
  always_ff @(posedge clk) begin
    for (int w = 0; w < WALKERS; w++) begin
      if (walker_valid[w]) begin
        source[2*w +: 2] <= walker_source[2*w +: 2];
        slot[w*SLOT_BITS +: SLOT_BITS] <= walker_slot[w*SLOT_BITS +: SLOT_BITS];
        nexthop[w*NEXTHOP_BITS +: NEXTHOP_BITS] <= walker_nexthop[w*NEXTHOP_BITS +: NEXTHOP_BITS];
      end
    end
  end

endmodule
