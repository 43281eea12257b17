// Ring station of a partition. Every byte is registered once on its way
// through. A frame addressed here (hop zero, not done) is taken into the held
// word when the station is free, and handed to the core by a four-phase
// request and acknowledge. The held word is only loaded while the request is
// low and the core reports ready, so it never changes while the core may use it.
// A ring reset keeps a request that the core has not acknowledged, so a write
// handed over is completed whatever the order of the two resets. The request
// therefore has no defined value after power-up.
module ring_station (
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic in_valid,
  input  logic [7:0] in_data,
  output logic out_valid,
  output logic [7:0] out_data,
  output logic hold_request,
  output logic [3:0] hold_target,
  output logic [7:0] hold_address,
  output logic [63:0] hold_data,
  input  logic core_ack,
  input  logic core_ready
);

  logic ack_sync;
  logic ready_sync;
  logic armed;
  logic [3:0] position;
  logic taking;
  logic byte_valid;
  logic header_here;
  logic free;
  logic [7:0] next_byte;

  sync_2ff ack_synchronizer (
    .clk(ring_clk),
    .async_in(core_ack),
    .sync_out(ack_sync)
  );

  sync_2ff ready_synchronizer (
    .clk(ring_clk),
    .async_in(core_ready),
    .sync_out(ready_sync)
  );

  // framing
  assign byte_valid = in_valid && armed;
  assign header_here = position == 4'd0 && !in_data[7] && in_data[3:0] == 4'd0;
  assign free = !taking && !hold_request && !ack_sync && ready_sync;

  always_comb begin
    next_byte = in_data;
    if (position == 4'd0 && !in_data[7]) begin
      if (in_data[3:0] == 4'd0) begin
        next_byte[7] = 1'b1;
        next_byte[6] = !free;
      end else begin
        next_byte[3:0] = in_data[3:0] - 4'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      armed <= 1'b0;
      out_valid <= 1'b0;
      position <= 4'd0;
      taking <= 1'b0;
      hold_request <= hold_request && !ack_sync;
    end else begin
      if (!in_valid) begin
        armed <= 1'b1;
      end
      out_valid <= byte_valid;

      if (!byte_valid) begin
        position <= 4'd0;
      end else if (position != 4'd12) begin
        position <= position + 4'd1;
      end

      // take, abort on a long run, hand over after exactly eleven bytes
      if (byte_valid) begin
        if (position == 4'd0) begin
          taking <= header_here && free;
        end else if (position >= 4'd11) begin
          taking <= 1'b0;
        end
      end else begin
        taking <= 1'b0;
        if (taking && position == 4'd11) begin
          hold_request <= 1'b1;
        end
      end

      if (hold_request && ack_sync) begin
        hold_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    out_data <= next_byte;
  end

  // held word
  always_ff @(posedge ring_clk) begin
    if (taking && byte_valid) begin
      if (position == 4'd1) begin
        hold_target <= in_data[3:0];
      end
      if (position == 4'd2) begin
        hold_address <= in_data;
      end
      if (position >= 4'd3 && position <= 4'd10) begin
        hold_data <= {hold_data[55:0], in_data};
      end
    end
  end

endmodule
