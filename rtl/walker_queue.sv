// Request queue of one source, a circular buffer of QUEUE_DEPTH entries.
// The input register word is written at the tail whenever it is valid, and
// the tail only advances when the word is not taken straight to issue, so the
// entry write enable never waits for the arbiter.
module walker_queue
  import gimli_pkg::*;
#(
  parameter int WIDTH = 52
) (
  input  logic clk,
  input  logic reset,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic empty,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(QUEUE_DEPTH - 1);

  logic [WIDTH-1:0] entry [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] head_pointer;
  logic [POINTER_BITS-1:0] tail_pointer;
  logic [POINTER_BITS-1:0] head_next;
  logic [POINTER_BITS-1:0] tail_next;
  logic bypass;
  logic store;
  logic remove;

  assign bypass = pop && empty;
  assign store = push && !bypass;
  assign remove = pop && !empty;
  assign head_next = head_pointer == LAST ? '0 : head_pointer + 1'b1;
  assign tail_next = tail_pointer == LAST ? '0 : tail_pointer + 1'b1;

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      head_pointer <= '0;
      tail_pointer <= '0;
      empty <= 1'b1;
    end else begin
      if (store) begin
        tail_pointer <= tail_next;
      end
      if (remove) begin
        head_pointer <= head_next;
      end
      if (store) begin
        empty <= 1'b0;
      end else if (remove && head_next == tail_pointer) begin
        empty <= 1'b1;
      end
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail_pointer] <= push_data;
    end
  end

  assign head = entry[head_pointer];

endmodule
