module dtx_table_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [55:0] wdata,
  output logic [55:0] rdata
);

  // bits 63:56 are written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  fakeram_256x64 ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({8'b0, wdata}),
    .rd_out  (read_word)
  );

  assign rdata = read_word[55:0];

endmodule
