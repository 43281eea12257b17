// Behavioural model of fakeram_256x64 with overwrite semantics. A write replaces
// the word, a read while disabled gives X, and an unknown address or write
// enable while enabled makes the whole array unknown.
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input [7:0] addr_in,
  input we_in,
  input [63:0] wd_in,
  input clk,
  input ce_in
);

  reg [63:0] mem [0:255];
  integer i;

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^addr_in === 1'bx) || (we_in !== 1'b0 && we_in !== 1'b1)) begin
        for (i = 0; i < 256; i = i + 1) begin
          mem[i] <= {64{1'bx}};
        end
        rd_out <= {64{1'bx}};
      end else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
