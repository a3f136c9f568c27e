module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // rd_out goes unknown after every edge without a read, so a stage that takes
  // a word that was never read shows X in four-state simulation
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && we_in === 1'b0 && !$isunknown(addr_in)) begin
      rd_out <= mem[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end else begin
      for (int index = 0; index < 256; index++) begin
        mem[index] <= 'x;
      end
      rd_out <= 'x;
    end
  end

endmodule
