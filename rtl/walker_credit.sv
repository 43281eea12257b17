// Credits toward the four sources, on the ungated clock. GRANT_DELAY cycles
// after the core reset ends, QUEUE_DEPTH credits go to each source, one per
// cycle. Each request that leaves its queue returns one credit at once, and a
// grant that meets a return in the same cycle waits a cycle, so no credit is
// lost in the single pulse per cycle.
module walker_credit
  import gimli_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic [3:0] taken,
  output logic [3:0] req_credit,
  output logic granting
);

  localparam int DELAY_BITS = $clog2(GRANT_DELAY);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam logic [DELAY_BITS-1:0] DELAY_LAST = DELAY_BITS'(GRANT_DELAY - 1);

  logic [DELAY_BITS-1:0] delay;
  logic open;
  logic [COUNT_BITS-1:0] left [4];
  logic [3:0] grant;

  assign open = delay == DELAY_LAST;

  always_ff @(posedge clk) begin
    if (reset) begin
      delay <= '0;
    end else if (!open) begin
      delay <= delay + 1'b1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : source
    assign grant[k] = open && left[k] != '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        left[k] <= COUNT_BITS'(QUEUE_DEPTH);
      end else if (grant[k] && !taken[k]) begin
        left[k] <= left[k] - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      req_credit <= 4'd0;
    end else begin
      req_credit <= taken | grant;
    end
  end

  assign granting = !open || grant != 4'd0;

endmodule
