module dtx_phase_sum (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        scan_en,
  input  logic        in_active,
  input  logic [11:0] modulation_phase,
  input  logic [11:0] carrier_phase,
  input  logic [11:0] correction,
  output logic [11:0] phase
);

  logic reset_local;
  logic sum_clk;

  always_ff @(posedge clk) begin
    reset_local <= reset_in;
  end

  dtx_clock_gate sum_gate (
    .clk         (clk),
    .enable      (reset_local | in_active),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    phase <= modulation_phase + carrier_phase + correction;
  end

endmodule
