module dtx_split (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        scan_en,
  input  logic [11:0] transition,
  input  logic        in_valid,
  input  logic [11:0] in_amp,
  input  logic [11:0] in_phase,
  output logic        main_active,
  output logic [11:0] main_code,
  output logic        peak_active,
  output logic [11:0] peak_code,
  output logic [11:0] modulation_phase
);

  logic        reset_local;
  logic        above;
  logic        unit_clk;
  logic        valid_12;
  logic        valid_13;
  logic [2:0]  stage_clk;
  logic [11:0] phase_12;
  logic [11:0] phase_13;

  always_ff @(posedge clk) begin
    reset_local <= reset_in;
  end

  // doherty split
  assign above = in_amp > transition;
  assign main_active = in_valid;
  assign main_code = above ? transition : in_amp;
  assign peak_active = in_valid & above;
  assign peak_code = above ? in_amp - transition : 12'd0;

  // modulation phase to the phase sums
  dtx_clock_gate unit_gate (
    .clk         (clk),
    .enable      (reset_local | in_valid | valid_12 | valid_13),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (reset_local) begin
      valid_12 <= 1'b0;
      valid_13 <= 1'b0;
    end else begin
      valid_12 <= in_valid;
      valid_13 <= valid_12;
    end
  end

  dtx_clock_gate stage_12_gate (
    .clk         (unit_clk),
    .enable      (reset_local | in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[0])
  );

  dtx_clock_gate stage_13_gate (
    .clk         (unit_clk),
    .enable      (reset_local | valid_12),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[1])
  );

  dtx_clock_gate stage_14_gate (
    .clk         (unit_clk),
    .enable      (reset_local | valid_13),
    .test_enable (scan_en),
    .gated_clk   (stage_clk[2])
  );

  always_ff @(posedge stage_clk[0]) begin
    phase_12 <= in_phase;
  end

  always_ff @(posedge stage_clk[1]) begin
    phase_13 <= phase_12;
  end

  always_ff @(posedge stage_clk[2]) begin
    modulation_phase <= phase_13;
  end

endmodule
