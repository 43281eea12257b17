// Owner walker. Requests from the four sources are registered on the
// ungated clock, queued per source and issued round robin into a six-level
// tree walk, one SRAM per level, followed by the result table. Table writes
// from the ring station ride the same pipeline as bubbles. The queues,
// arbiter and walk sit behind one root clock gate.
module walker
  import gimli_pkg::*;
(
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,

  input  logic [3:0] req_valid,
  input  logic [95:0] req_dest,
  input  logic [27:0] req_root,
  input  logic [63:0] req_default,
  input  logic [19:0] req_slot,
  output logic [3:0] req_credit,
  input  logic req_wake,

  output logic rsp_valid,
  output logic [1:0] rsp_source,
  output logic [4:0] rsp_slot,
  output logic [15:0] rsp_nexthop,

  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,

  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // resets
  logic reset;
  logic ring_reset;

  reset_sync core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .reset(reset),
    .reset_next()
  );

  reset_sync ring_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .reset(ring_reset),
    .reset_next()
  );

  // ring station and table port
  logic hold_request;
  logic [TARGET_BITS-1:0] hold_target;
  logic [7:0] hold_address;
  logic [63:0] hold_data;
  logic core_ack;
  logic core_ready;
  logic write_start;
  logic write_done;

  ring_station station (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_data(ring_out_data),
    .hold_request(hold_request),
    .hold_target(hold_target),
    .hold_address(hold_address),
    .hold_data(hold_data),
    .core_ack(core_ack),
    .core_ready(core_ready)
  );

  table_port port (
    .clk(clk),
    .reset(reset),
    .hold_request(hold_request),
    .write_start(write_start),
    .write_done(write_done),
    .core_ack(core_ack),
    .core_ready(core_ready)
  );

  // table writes
  logic write_issue;
  logic [LEVELS+1:1] write_table;
  logic [LEVELS+1:1] written;

  walker_write write_control (
    .clk(clk),
    .reset(reset),
    .write_start(write_start),
    .hold_target(hold_target),
    .written(written),
    .write_issue(write_issue),
    .write_table(write_table),
    .write_done(write_done)
  );

  // input registers
  logic [3:0] input_valid;
  logic [4*DEST_BITS-1:0] input_dest;
  logic [4*ROOT_BITS-1:0] input_root;
  logic [4*NEXTHOP_BITS-1:0] input_default;
  logic [4*SLOT_BITS-1:0] input_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 4'd0;
    end else begin
      input_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_dest <= req_dest;
    input_root <= req_root;
    input_default <= req_default;
    input_slot <= req_slot;
  end

  // credits
  logic [3:0] taken;
  logic granting;

  walker_credit credit (
    .clk(clk),
    .reset(reset),
    .taken(taken),
    .req_credit(req_credit),
    .granting(granting)
  );

  // root clock gate
  logic gated_clk;
  logic queued;
  logic issue_busy;
  logic [LEVELS:1] level_busy;
  logic result_busy;

  walker_clock_enable clock_enable (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .req_wake(req_wake),
    .arriving(input_valid != 4'd0),
    .queued(queued),
    .in_flight(issue_busy || level_busy != '0 || result_busy),
    .write_pending(write_start || write_issue),
    .granting(granting),
    .gated_clk(gated_clk)
  );

  // Stage k is the register that addresses the table of level k + 1, so
  // stage 0 is the issue register and stage 6 addresses the result table.
  logic stage_lookup [LEVELS+1];
  logic stage_marker [LEVELS+1];
  logic stage_enable [LEVELS+1];
  logic stage_write [LEVELS+1];
  logic [7:0] stage_address [LEVELS+1];
  logic stage_best_valid [LEVELS+1];
  logic [RESULT_BITS-1:0] stage_best [LEVELS+1];
  logic [DEST_BITS-1:0] stage_dest [LEVELS+1];
  logic [NEXTHOP_BITS-1:0] stage_default [LEVELS+1];
  logic [1:0] stage_source [LEVELS+1];
  logic [SLOT_BITS-1:0] stage_slot [LEVELS+1];
  logic [ROOT_BITS-1:0] issue_address;

  // queues and issue
  walker_arbiter arbiter (
    .clk(gated_clk),
    .reset(reset),
    .input_valid(input_valid),
    .input_dest(input_dest),
    .input_root(input_root),
    .input_default(input_default),
    .input_slot(input_slot),
    .write_issue(write_issue),
    .write_here(write_table[1]),
    .write_address(hold_address[ROOT_BITS-1:0]),
    .grant(taken),
    .queued(queued),
    .issue_lookup(stage_lookup[0]),
    .issue_marker(stage_marker[0]),
    .issue_enable(stage_enable[0]),
    .issue_write(stage_write[0]),
    .issue_address(issue_address),
    .issue_dest(stage_dest[0]),
    .issue_default(stage_default[0]),
    .issue_source(stage_source[0]),
    .issue_slot(stage_slot[0]),
    .busy(issue_busy)
  );

  assign stage_address[0] = {1'b0, issue_address};
  assign stage_best_valid[0] = 1'b0;
  assign stage_best[0] = '0;

  // walk
  for (genvar level = 1; level <= LEVELS; level++) begin : walk
    walker_level #(
      .LEVEL(level)
    ) stage (
      .clk(gated_clk),
      .reset(reset),
      .write_data(hold_data),
      .write_address(hold_address),
      .write_next(write_table[level+1]),
      .in_lookup(stage_lookup[level-1]),
      .in_marker(stage_marker[level-1]),
      .in_enable(stage_enable[level-1]),
      .in_write(stage_write[level-1]),
      .in_address(stage_address[level-1]),
      .in_best_valid(stage_best_valid[level-1]),
      .in_best(stage_best[level-1]),
      .in_dest(stage_dest[level-1]),
      .in_default(stage_default[level-1]),
      .in_source(stage_source[level-1]),
      .in_slot(stage_slot[level-1]),
      .out_lookup(stage_lookup[level]),
      .out_marker(stage_marker[level]),
      .out_enable(stage_enable[level]),
      .out_write(stage_write[level]),
      .out_address(stage_address[level]),
      .out_best_valid(stage_best_valid[level]),
      .out_best(stage_best[level]),
      .out_dest(stage_dest[level]),
      .out_default(stage_default[level]),
      .out_source(stage_source[level]),
      .out_slot(stage_slot[level]),
      .written(written[level]),
      .busy(level_busy[level])
    );
  end

  // result
  walker_result result (
    .clk(clk),
    .gated_clk(gated_clk),
    .reset(reset),
    .write_data(hold_data),
    .in_lookup(stage_lookup[LEVELS]),
    .in_enable(stage_enable[LEVELS]),
    .in_write(stage_write[LEVELS]),
    .in_address(stage_address[LEVELS]),
    .in_best_valid(stage_best_valid[LEVELS]),
    .in_entry(stage_best[LEVELS][1:0]),
    .in_default(stage_default[LEVELS]),
    .in_source(stage_source[LEVELS]),
    .in_slot(stage_slot[LEVELS]),
    .rsp_valid(rsp_valid),
    .rsp_source(rsp_source),
    .rsp_slot(rsp_slot),
    .rsp_nexthop(rsp_nexthop),
    .written(written[LEVELS+1]),
    .busy(result_busy)
  );

  // the scan stitch connects the chains after synthesis
  assign scan_out = 8'd0;

endmodule
