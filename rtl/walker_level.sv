// One level of the tree walk, three cycles long. The node table captures the
// address, then the node word is decoded against the stride (longest internal
// match and both masked popcounts), then the child and result pointer adds
// give the next table's address and the new best result. A lookup that has
// left the tree passes with its read disabled, a write bubble writes the table
// of its own level, and the destination arrives shifted so that every level
// finds its stride in the top four bits.
module walker_level
  import gimli_pkg::*;
#(
  parameter int LEVEL = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic [63:0] write_data,
  input  logic [7:0] write_address,
  input  logic write_next,

  input  logic in_lookup,
  input  logic in_marker,
  input  logic in_enable,
  input  logic in_write,
  input  logic [7:0] in_address,
  input  logic in_best_valid,
  input  logic [RESULT_BITS-1:0] in_best,
  input  logic [DEST_BITS-1:0] in_dest,
  input  logic [NEXTHOP_BITS-1:0] in_default,
  input  logic [1:0] in_source,
  input  logic [SLOT_BITS-1:0] in_slot,

  output logic out_lookup,
  output logic out_marker,
  output logic out_enable,
  output logic out_write,
  output logic [7:0] out_address,
  output logic out_best_valid,
  output logic [RESULT_BITS-1:0] out_best,
  output logic [DEST_BITS-1:0] out_dest,
  output logic [NEXTHOP_BITS-1:0] out_default,
  output logic [1:0] out_source,
  output logic [SLOT_BITS-1:0] out_slot,

  output logic written,
  output logic busy
);

  localparam int REST_BITS = DEST_BITS - 4 * LEVEL;
  localparam bit LAST_LEVEL = LEVEL == LEVELS;

  logic [63:0] node;

  // node table
  if (LEVEL == 1) begin : root_table
    sram_128x64 node_table (
      .clk(clk),
      .enable(in_enable),
      .write(in_write),
      .address(in_address[ROOT_BITS-1:0]),
      .write_data(write_data),
      .read_data(node)
    );
  end else begin : node_table
    sram_256x64 node_table (
      .clk(clk),
      .enable(in_enable),
      .write(in_write),
      .address(in_address),
      .write_data(write_data),
      .read_data(node)
    );
  end

  // read stage
  logic read_lookup;
  logic read_marker;
  logic read_walk;
  logic read_write;
  logic [3:0] stride;
  logic read_best_valid;
  logic [RESULT_BITS-1:0] read_best;
  logic [NEXTHOP_BITS-1:0] read_default;
  logic [1:0] read_source;
  logic [SLOT_BITS-1:0] read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_lookup <= 1'b0;
      read_marker <= 1'b0;
      read_walk <= 1'b0;
      read_write <= 1'b0;
    end else begin
      read_lookup <= in_lookup;
      read_marker <= in_marker;
      read_walk <= in_lookup && in_enable;
      read_write <= in_write;
    end
  end

  always_ff @(posedge clk) begin
    stride <= in_dest[DEST_BITS-1 -: 4];
    read_best_valid <= in_best_valid;
    read_best <= in_best;
    read_default <= in_default;
    read_source <= in_source;
    read_slot <= in_slot;
  end

  // node fields
  logic [14:0] internal;
  logic [15:0] external;
  logic [7:0] child_base;
  logic [RESULT_BITS-1:0] result_base;

  assign internal = node[INTERNAL_LSB +: 15];
  assign external = node[EXTERNAL_LSB +: 16];
  assign child_base = node[CHILD_LSB +: 8];
  assign result_base = node[RESULT_LSB +: RESULT_BITS];

  // internal match, longest first
  logic [7:0] length3_bits;
  logic [3:0] length2_bits;
  logic [1:0] length1_bits;
  logic match3;
  logic match2;
  logic match1;
  logic match;

  assign length3_bits = internal[14:7];
  assign length2_bits = internal[6:3];
  assign length1_bits = internal[2:1];
  assign match3 = length3_bits[stride[3:1]];
  assign match2 = length2_bits[stride[3:2]];
  assign match1 = length1_bits[stride[3]];
  assign match = match3 || match2 || match1 || internal[0];

  // Internal bits below each candidate position. The masks depend on the
  // stride only, so they are ready long before the node word arrives.
  logic [6:0] below3;
  logic [2:0] below2;

  for (genvar j = 0; j < 7; j++) begin : length3_mask
    assign below3[j] = 3'(j) < stride[3:1];
  end

  for (genvar j = 0; j < 3; j++) begin : length2_mask
    assign below2[j] = 2'(j) < stride[3:2];
  end

  // internal popcounts, sharing the low bits
  logic [1:0] count_low;
  logic [2:0] count_middle;
  logic [1:0] count_between2;
  logic [2:0] count_between3;
  logic [1:0] count1;
  logic [2:0] count2;
  logic [2:0] count_below3;
  logic [3:0] count3;
  logic [3:0] internal_count;

  walker_popcount #(
    .WIDTH(3)
  ) low_bits (
    .bits(internal[2:0]),
    .count(count_low)
  );

  walker_popcount #(
    .WIDTH(4)
  ) middle_bits (
    .bits(internal[6:3]),
    .count(count_middle)
  );

  walker_popcount #(
    .WIDTH(3)
  ) length2_between (
    .bits(internal[5:3] & below2),
    .count(count_between2)
  );

  walker_popcount #(
    .WIDTH(7)
  ) length3_between (
    .bits(internal[13:7] & below3),
    .count(count_between3)
  );

  assign count1 = {1'b0, internal[0]} + {1'b0, stride[3] && internal[1]};
  assign count2 = {1'b0, count_low} + {1'b0, count_between2};
  assign count_below3 = {1'b0, count_low} + count_middle;
  assign count3 = {1'b0, count_below3} + {1'b0, count_between3};

  always_comb begin
    if (match3) begin
      internal_count = count3;
    end else if (match2) begin
      internal_count = {1'b0, count2};
    end else if (match1) begin
      internal_count = {2'b0, count1};
    end else begin
      internal_count = 4'd0;
    end
  end

  // decode stage
  logic decode_lookup;
  logic decode_marker;
  logic decode_match;
  logic [3:0] decode_internal_count;
  logic decode_best_valid;
  logic [RESULT_BITS-1:0] decode_best;
  logic [RESULT_BITS-1:0] decode_result_base;
  logic [NEXTHOP_BITS-1:0] decode_default;
  logic [1:0] decode_source;
  logic [SLOT_BITS-1:0] decode_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_lookup <= 1'b0;
      decode_marker <= 1'b0;
      decode_match <= 1'b0;
    end else begin
      decode_lookup <= read_lookup;
      decode_marker <= read_marker;
      decode_match <= read_walk && match;
    end
  end

  always_ff @(posedge clk) begin
    decode_internal_count <= internal_count;
    decode_best_valid <= read_best_valid;
    decode_best <= read_best;
    decode_result_base <= result_base;
    decode_default <= read_default;
    decode_source <= read_source;
    decode_slot <= read_slot;
  end

  // best result
  logic [RESULT_BITS-1:0] result_index;
  logic best_valid;
  logic [RESULT_BITS-1:0] best;
  logic write_here;

  assign result_index = decode_result_base + RESULT_BITS'(decode_internal_count);
  assign best_valid = decode_best_valid || decode_match;
  assign best = decode_match ? result_index : decode_best;
  assign write_here = decode_marker && write_next;

  // The next table is read for a lookup that goes on down the tree, or, after
  // the last level, for one that has a best result.
  logic descend;
  logic [7:0] next_address;

  if (LAST_LEVEL) begin : result_address
    assign descend = best_valid;
    assign next_address = best[RESULT_BITS-1:2];

    // a bubble that is still travelling here always writes the result table
    assign out_marker = 1'b0;
  end else begin : child_address
    logic [14:0] below_stride;
    logic [3:0] external_count;
    logic decode_external;
    logic [3:0] decode_external_count;
    logic [7:0] decode_child_base;

    for (genvar j = 0; j < 15; j++) begin : external_mask
      assign below_stride[j] = 4'(j) < stride;
    end

    walker_popcount #(
      .WIDTH(15)
    ) external_below (
      .bits(external[14:0] & below_stride),
      .count(external_count)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        decode_external <= 1'b0;
      end else begin
        decode_external <= read_walk && external[stride];
      end
    end

    always_ff @(posedge clk) begin
      decode_external_count <= external_count;
      decode_child_base <= child_base;
    end

    assign descend = decode_external;
    assign next_address = decode_child_base + 8'(decode_external_count);

    always_ff @(posedge clk) begin
      if (reset) begin
        out_marker <= 1'b0;
      end else begin
        out_marker <= decode_marker && !write_next;
      end
    end
  end

  // pointer stage, the next table's address register
  always_ff @(posedge clk) begin
    if (reset) begin
      out_lookup <= 1'b0;
      out_enable <= 1'b0;
      out_write <= 1'b0;
    end else begin
      out_lookup <= decode_lookup;
      out_enable <= (decode_lookup && descend) || write_here;
      out_write <= write_here;
    end
  end

  always_ff @(posedge clk) begin
    if (write_here) begin
      out_address <= write_address;
    end else begin
      out_address <= next_address;
    end
    out_best_valid <= best_valid;
    out_best <= best;
    out_default <= decode_default;
    out_source <= decode_source;
    out_slot <= decode_slot;
  end

  // remaining destination bits
  if (REST_BITS > 0) begin : rest
    logic [REST_BITS-1:0] read_rest;
    logic [REST_BITS-1:0] decode_rest;
    logic [REST_BITS-1:0] out_rest;

    always_ff @(posedge clk) begin
      read_rest <= in_dest[DEST_BITS-5 -: REST_BITS];
      decode_rest <= read_rest;
      out_rest <= decode_rest;
    end

    assign out_dest = {out_rest, {(DEST_BITS - REST_BITS){1'b0}}};
  end else begin : no_rest
    assign out_dest = '0;
  end

  assign written = read_write;
  assign busy = read_lookup || read_marker || read_write || decode_lookup || decode_marker || out_lookup || out_marker || out_write;

endmodule
