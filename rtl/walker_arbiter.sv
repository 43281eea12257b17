// Source queues and issue stage. Each cycle one request is chosen round robin
// among the sources that have one queued or waiting in the input register,
// the latter going straight to issue when its queue is empty. A pending table
// write takes the slot instead and is issued as a bubble carrying the write.
// The issue register also drives the level-1 node table, so the write address
// is selected in front of it.
module walker_arbiter
  import gimli_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic [3:0] input_valid,
  input  logic [4*DEST_BITS-1:0] input_dest,
  input  logic [4*ROOT_BITS-1:0] input_root,
  input  logic [4*NEXTHOP_BITS-1:0] input_default,
  input  logic [4*SLOT_BITS-1:0] input_slot,

  input  logic write_issue,
  input  logic write_here,
  input  logic [ROOT_BITS-1:0] write_address,

  output logic [3:0] grant,
  output logic queued,

  output logic issue_lookup,
  output logic issue_marker,
  output logic issue_enable,
  output logic issue_write,
  output logic [ROOT_BITS-1:0] issue_address,
  output logic [DEST_BITS-1:0] issue_dest,
  output logic [NEXTHOP_BITS-1:0] issue_default,
  output logic [1:0] issue_source,
  output logic [SLOT_BITS-1:0] issue_slot,
  output logic busy
);

  // request word {dest, root, default, slot}
  localparam int REQUEST_BITS = DEST_BITS + ROOT_BITS + NEXTHOP_BITS + SLOT_BITS;

  logic [REQUEST_BITS-1:0] input_request [4];
  logic [REQUEST_BITS-1:0] queue_head [4];
  logic [REQUEST_BITS-1:0] candidate [4];
  logic [REQUEST_BITS-1:0] selected;
  logic [3:0] queue_empty;
  logic [3:0] request;
  logic [1:0] last;
  logic [1:0] source;
  logic [1:0] chosen;

  // queues
  for (genvar k = 0; k < 4; k++) begin : lane
    assign input_request[k] = {
      input_dest[k*DEST_BITS +: DEST_BITS],
      input_root[k*ROOT_BITS +: ROOT_BITS],
      input_default[k*NEXTHOP_BITS +: NEXTHOP_BITS],
      input_slot[k*SLOT_BITS +: SLOT_BITS]
    };

    walker_queue #(
      .WIDTH(REQUEST_BITS)
    ) queue (
      .clk(clk),
      .reset(reset),
      .push(input_valid[k]),
      .push_data(input_request[k]),
      .pop(grant[k]),
      .empty(queue_empty[k]),
      .head(queue_head[k])
    );

    assign candidate[k] = queue_empty[k] ? input_request[k] : queue_head[k];
  end

  assign request = input_valid | ~queue_empty;
  assign queued = !(&queue_empty);

  // round robin, starting after the last source served
  always_comb begin
    grant = '0;
    chosen = last;
    source = last;
    if (!write_issue) begin
      for (int step = 1; step <= 4; step++) begin
        source = last + 2'(step);
        if (request[source] && grant == '0) begin
          grant[source] = 1'b1;
          chosen = source;
        end
      end
    end
  end

  always_comb begin
    selected = '0;
    for (int k = 0; k < 4; k++) begin
      selected = selected | ({REQUEST_BITS{grant[k]}} & candidate[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last <= 2'd0;
    end else if (grant != '0) begin
      last <= chosen;
    end
  end

  // issue register
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_lookup <= 1'b0;
      issue_marker <= 1'b0;
      issue_enable <= 1'b0;
      issue_write <= 1'b0;
    end else begin
      issue_lookup <= grant != '0;
      issue_marker <= write_issue && !write_here;
      issue_enable <= grant != '0 || (write_issue && write_here);
      issue_write <= write_issue && write_here;
    end
  end

  always_ff @(posedge clk) begin
    issue_dest <= selected[NEXTHOP_BITS+SLOT_BITS+ROOT_BITS +: DEST_BITS];
    issue_default <= selected[SLOT_BITS +: NEXTHOP_BITS];
    issue_source <= chosen;
    issue_slot <= selected[SLOT_BITS-1:0];
    if (write_issue) begin
      issue_address <= write_address;
    end else begin
      issue_address <= selected[NEXTHOP_BITS+SLOT_BITS +: ROOT_BITS];
    end
  end

  assign busy = issue_lookup || issue_marker || issue_write;

endmodule
