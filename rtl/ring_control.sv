// Ring entry and exit of the top level, with the top's own station (hop 0).
// The station holds the ring scratch register: target 0 writes it, and a
// frame with target 1 leaves with its data bytes replaced by the register.
module ring_control (
  input  logic ring_clk,
  input  logic ring_reset,
  input  logic ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic ring_out_valid,
  output logic [7:0] ring_out_data,
  output logic station_valid,
  output logic [7:0] station_data,
  input  logic return_valid,
  input  logic [7:0] return_data
);

  logic in_valid;
  logic [7:0] in_data;
  logic armed;
  logic byte_valid;
  logic [3:0] position;
  logic here;
  logic reading;
  logic writing;
  logic [63:0] scratch;
  logic [63:0] incoming;
  logic [7:0] next_byte;

  // pad registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= return_valid;
    end
  end

  // The input register follows the pad through a ring reset, so that the
  // framing below arms on a real idle cycle and not on a cleared register.
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
    ring_out_data <= return_data;
  end

  // framing
  assign byte_valid = in_valid && armed;

  always_comb begin
    next_byte = in_data;
    if (position == 4'd0 && !in_data[7]) begin
      if (in_data[3:0] == 4'd0) begin
        next_byte[7] = 1'b1;
      end else begin
        next_byte[3:0] = in_data[3:0] - 4'd1;
      end
    end
    if (reading && position >= 4'd3 && position <= 4'd10) begin
      next_byte = scratch[8 * (10 - position) +: 8];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      armed <= 1'b0;
      station_valid <= 1'b0;
      position <= 4'd0;
      here <= 1'b0;
      reading <= 1'b0;
      writing <= 1'b0;
    end else begin
      if (!in_valid) begin
        armed <= 1'b1;
      end
      station_valid <= byte_valid;

      if (!byte_valid) begin
        position <= 4'd0;
      end else if (position != 4'd12) begin
        position <= position + 4'd1;
      end

      if (byte_valid && position == 4'd0) begin
        here <= !in_data[7] && in_data[3:0] == 4'd0;
      end
      if (byte_valid && position == 4'd1) begin
        reading <= here && in_data[3:0] == 4'd1;
        writing <= here && in_data[3:0] == 4'd0;
      end
      if (!byte_valid || position >= 4'd11) begin
        reading <= 1'b0;
        writing <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    station_data <= next_byte;
  end

  // scratch register, written once the frame has ended with exactly eleven bytes
  always_ff @(posedge ring_clk) begin
    if (writing && byte_valid && position >= 4'd3 && position <= 4'd10) begin
      incoming <= {incoming[55:0], in_data};
    end
    if (writing && !byte_valid && position == 4'd11) begin
      scratch <= incoming;
    end
  end

endmodule
