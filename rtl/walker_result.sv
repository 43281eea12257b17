// Result stage. The result table is read at the best result's word, and the
// entry it names, or the default when the walk found no internal match, is
// registered at the walker output on the ungated clock.
module walker_result
  import gimli_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic reset,
  input  logic [63:0] write_data,

  input  logic in_lookup,
  input  logic in_enable,
  input  logic in_write,
  input  logic [7:0] in_address,
  input  logic in_best_valid,
  input  logic [1:0] in_entry,
  input  logic [NEXTHOP_BITS-1:0] in_default,
  input  logic [1:0] in_source,
  input  logic [SLOT_BITS-1:0] in_slot,

  output logic rsp_valid,
  output logic [1:0] rsp_source,
  output logic [SLOT_BITS-1:0] rsp_slot,
  output logic [NEXTHOP_BITS-1:0] rsp_nexthop,

  output logic written,
  output logic busy
);

  logic [63:0] word;

  sram_256x64 result_table (
    .clk(gated_clk),
    .enable(in_enable),
    .write(in_write),
    .address(in_address),
    .write_data(write_data),
    .read_data(word)
  );

  // read stage
  logic read_lookup;
  logic read_write;
  logic read_best_valid;
  logic [1:0] read_entry;
  logic [NEXTHOP_BITS-1:0] read_default;
  logic [1:0] read_source;
  logic [SLOT_BITS-1:0] read_slot;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_lookup <= 1'b0;
      read_write <= 1'b0;
    end else begin
      read_lookup <= in_lookup;
      read_write <= in_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_best_valid <= in_best_valid;
    read_entry <= in_entry;
    read_default <= in_default;
    read_source <= in_source;
    read_slot <= in_slot;
  end

  // next hop
  logic [NEXTHOP_BITS-1:0] entry_hop;
  logic [NEXTHOP_BITS-1:0] nexthop;

  assign entry_hop = word[read_entry*NEXTHOP_BITS +: NEXTHOP_BITS];
  assign nexthop = read_best_valid ? entry_hop : read_default;

  // Output register on the ungated clock. The payload only loads with a
  // result, so the outputs hold still while the walker is idle.
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= read_lookup;
    end
  end

  always_ff @(posedge clk) begin
    if (read_lookup) begin
      rsp_source <= read_source;
      rsp_slot <= read_slot;
      rsp_nexthop <= nexthop;
    end
  end

  assign written = read_write;
  assign busy = read_lookup || read_write;

endmodule
