// Population count as a balanced tree: each half is counted by its own
// instance and the two small counts are added.
module walker_popcount #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] bits,
  output logic [$clog2(WIDTH+1)-1:0] count
);

  localparam int COUNT_BITS = $clog2(WIDTH + 1);
  localparam int LOW_WIDTH = WIDTH / 2;
  localparam int HIGH_WIDTH = WIDTH - LOW_WIDTH;
  localparam int LOW_BITS = $clog2(LOW_WIDTH + 1);
  localparam int HIGH_BITS = $clog2(HIGH_WIDTH + 1);

  if (WIDTH == 1) begin : leaf
    assign count = bits;
  end else begin : tree
    logic [LOW_BITS-1:0] low_count;
    logic [HIGH_BITS-1:0] high_count;

    walker_popcount #(
      .WIDTH(LOW_WIDTH)
    ) low_half (
      .bits(bits[LOW_WIDTH-1:0]),
      .count(low_count)
    );

    walker_popcount #(
      .WIDTH(HIGH_WIDTH)
    ) high_half (
      .bits(bits[WIDTH-1:LOW_WIDTH]),
      .count(high_count)
    );

    assign count = COUNT_BITS'(low_count) + COUNT_BITS'(high_count);
  end

endmodule
