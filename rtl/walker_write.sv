// Table write control on the ungated clock. A write handed over by the table
// port is issued as a bubble in the next cycle, with its target decoded once
// into one bit per table (levels 1 to 6, result table 7) that the levels
// compare against. The write is reported done once the target table has
// captured it, or at once for a target that names no table.
module walker_write
  import gimli_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic write_start,
  input  logic [TARGET_BITS-1:0] hold_target,
  input  logic [LEVELS+1:1] written,
  output logic write_issue,
  output logic [LEVELS+1:1] write_table,
  output logic write_done
);

  logic known;

  assign known = hold_target >= TARGET_BITS'(1) && hold_target <= TARGET_BITS'(LEVELS + 1);

  // The bubble request lasts one cycle. The clock enable has already seen the
  // write start, so the gate passes the edge that takes it.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_issue <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write_issue <= write_start && known;
      write_done <= (write_start && !known) || written != '0;
    end
  end

  // The held target is stable from the write start until the core
  // acknowledges, so it is sampled here once.
  always_ff @(posedge clk) begin
    if (write_start) begin
      for (int level = 1; level <= LEVELS + 1; level++) begin
        write_table[level] <= hold_target == TARGET_BITS'(level);
      end
    end
  end

endmodule
