module dtx_align_decode #(
  parameter int ALIGN_DEPTH = 64,
  parameter int DELAY_TERMS = 1,
  localparam int ROWS = DELAY_TERMS * ALIGN_DEPTH / 4 + 1,
  localparam int ROW_WIDTH = $clog2(ROWS)
) (
  input  logic [6:0]           delay_first,
  input  logic [6:0]           delay_second,
  output logic                 bypass,
  output logic [1:0]           lanes,
  output logic [ROW_WIDTH-1:0] beats,
  output logic [ROW_WIDTH-1:0] near_wrap,
  output logic [ROW_WIDTH-1:0] far_wrap
);

  logic [7:0] delay;

  // delay as beats and lanes
  // The sum cannot carry out of 8 bits, so it is 0 only where both terms are.
  assign delay = {1'b0, delay_first} + {1'b0, delay_second};
  assign bypass = delay_first == 7'd0 && delay_second == 7'd0;
  assign lanes = delay[1:0];
  assign beats = ROW_WIDTH'(delay[7:2]);

  // rows to add where the line's row difference borrows
  // ROWS - beats is the quarter of 4 * ROWS + 3 - delay, rounded down, and ROWS - 1 - beats
  // that of 4 * ROWS - 1 - delay. Both are taken from the terms, so that they do not wait for
  // the sum on the configuration unit's write path.
  assign near_wrap = ROW_WIDTH'((9'(4 * ROWS + 3) - {2'b0, delay_first} - {2'b0, delay_second}) >> 2);
  assign far_wrap = ROW_WIDTH'((9'(4 * ROWS - 1) - {2'b0, delay_first} - {2'b0, delay_second}) >> 2);

endmodule
