module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in,
  input  logic [63:0] word
);

  // The wrapper leaves the extra port word open, so the solver gives it a free value in
  // every step. A variable that is never driven would be read as a constant X instead.
  logic        held;
  logic [7:0]  held_addr;
  logic [63:0] held_word;
  logic [63:0] read_word;

  // A read of the address read last returns the same word until the next write to any
  // address, as the array would. Any other read returns a free word, which a miter ties
  // between copies.
  assign read_word = held && addr_in == held_addr ? held_word : word;

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= read_word;
    end else begin
      rd_out <= word;
    end
    if (ce_in && we_in) begin
      held <= 1'b0;
    end else if (ce_in) begin
      held <= 1'b1;
      held_addr <= addr_in;
      held_word <= read_word;
    end
  end

endmodule
