// Core side of the ring station's four-phase handshake. A write is started
// once the synchronized request is seen, and the acknowledge rises only after
// the core logic reports the word written. A core reset before that point
// starts the write again afterwards, because the request is still high.
// Ready tells the station that the core is out of reset, holds no write and
// has seen the request withdrawn, which is when the held word may change.
module table_port (
  input  logic clk,
  input  logic reset,
  input  logic hold_request,
  output logic write_start,
  input  logic write_done,
  output logic core_ack,
  output logic core_ready
);

  typedef enum logic [1:0] {
    IDLE,
    WRITE,
    ACK
  } state_t;

  state_t state;
  logic request_sync;
  logic [1:0] settle;
  logic settled;

  sync_2ff request_synchronizer (
    .clk(clk),
    .async_in(hold_request),
    .sync_out(request_sync)
  );

  // the synchronizer has no reset, so wait until it holds a fresh sample
  assign settled = settle == 2'd3;
  assign write_start = state == IDLE && settled && request_sync;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      settle <= 2'd0;
      core_ack <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      if (!settled) begin
        settle <= settle + 2'd1;
      end

      case (state)
        IDLE: begin
          if (write_start) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          if (write_done) begin
            state <= ACK;
          end
        end
        default: begin
          if (!request_sync) begin
            state <= IDLE;
          end
        end
      endcase

      core_ack <= (state == WRITE && write_done) || (state == ACK && request_sync);
      core_ready <= state == IDLE && settled && !request_sync;
    end
  end

endmodule
