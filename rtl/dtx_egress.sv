module dtx_egress (
  input  logic             clk,
  input  logic             reset_in,
  input  logic             scan_en,
  input  logic             mute,
  input  logic [3:0]       main_phase_flags,
  input  logic [3:0][11:0] main_phase,
  input  logic [3:0]       main_amp_flags,
  input  logic [3:0][11:0] main_amp,
  input  logic [3:0]       peak_phase_flags,
  input  logic [3:0][11:0] peak_phase,
  input  logic [3:0]       peak_amp_flags,
  input  logic [3:0][11:0] peak_amp,
  output logic [3:0][11:0] am_main_code,
  output logic [3:0][11:0] am_peak_code,
  output logic [3:0][11:0] pm_main_code,
  output logic [3:0][11:0] pm_peak_code
);

  logic             reset_local;
  logic             unit_clk;
  logic [3:0]       phase_flags_16;
  logic [3:0]       phase_flags_17;
  logic [3:0]       phase_flags_18;
  logic [3:0][11:0] phase_16;
  logic [3:0][11:0] phase_17;
  logic [3:0][11:0] phase_18;
  logic [3:0]       main_amp_shown;
  logic [3:0]       peak_amp_shown;

  always_ff @(posedge clk) begin
    reset_local <= reset_in;
  end

  dtx_clock_gate unit_gate (
    .clk         (clk),
    .enable      (reset_local | (|main_phase_flags) | (|phase_flags_16) | (|phase_flags_17) | (|phase_flags_18) | (|main_amp_flags) | (|peak_phase_flags) | (|peak_amp_flags) | (|main_amp_shown) | (|peak_amp_shown)),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // main phase stages matching the alignment lines, and amplitudes still on the outputs
  // The main flags stay high under sustained traffic, so they are clocked only on a change.
  logic [15:0] main_flags;
  logic [15:0] main_flags_next;
  logic        main_flags_clk;

  assign main_flags = {phase_flags_16, phase_flags_17, phase_flags_18, main_amp_shown};
  assign main_flags_next = {main_phase_flags, phase_flags_16, phase_flags_17, main_amp_flags};

  dtx_clock_gate main_flags_gate (
    .clk         (unit_clk),
    .enable      (reset_local | (main_flags_next != main_flags)),
    .test_enable (scan_en),
    .gated_clk   (main_flags_clk)
  );

  always_ff @(posedge main_flags_clk) begin
    if (reset_local) begin
      phase_flags_16 <= 4'd0;
      phase_flags_17 <= 4'd0;
      phase_flags_18 <= 4'd0;
      main_amp_shown <= 4'd0;
    end else begin
      phase_flags_16 <= main_phase_flags;
      phase_flags_17 <= phase_flags_16;
      phase_flags_18 <= phase_flags_17;
      main_amp_shown <= main_amp_flags;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (reset_local) begin
      peak_amp_shown <= 4'd0;
    end else begin
      peak_amp_shown <= peak_amp_flags;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_stage
    logic        stage_16_clk;
    logic        stage_17_clk;
    logic        stage_18_clk;
    logic        am_main_clk;
    logic        am_peak_clk;
    logic        pm_main_clk;
    logic        pm_peak_clk;
    logic [11:0] phase_16_lane;
    logic [11:0] phase_17_lane;
    logic [11:0] phase_18_lane;
    logic [11:0] am_main_lane;
    logic [11:0] am_peak_lane;
    logic [11:0] pm_main_lane;
    logic [11:0] pm_peak_lane;

    dtx_clock_gate stage_16_gate (
      .clk         (unit_clk),
      .enable      (reset_local | main_phase_flags[lane]),
      .test_enable (scan_en),
      .gated_clk   (stage_16_clk)
    );

    dtx_clock_gate stage_17_gate (
      .clk         (unit_clk),
      .enable      (reset_local | phase_flags_16[lane]),
      .test_enable (scan_en),
      .gated_clk   (stage_17_clk)
    );

    dtx_clock_gate stage_18_gate (
      .clk         (unit_clk),
      .enable      (reset_local | phase_flags_17[lane]),
      .test_enable (scan_en),
      .gated_clk   (stage_18_clk)
    );

    always_ff @(posedge stage_16_clk) begin
      phase_16_lane <= main_phase[lane];
    end

    always_ff @(posedge stage_17_clk) begin
      phase_17_lane <= phase_16[lane];
    end

    always_ff @(posedge stage_18_clk) begin
      phase_18_lane <= phase_17[lane];
    end

    assign phase_16[lane] = phase_16_lane;
    assign phase_17[lane] = phase_17_lane;
    assign phase_18[lane] = phase_18_lane;

    // output code registers
    dtx_clock_gate am_main_gate (
      .clk         (unit_clk),
      .enable      (reset_local | main_amp_flags[lane] | main_amp_shown[lane]),
      .test_enable (scan_en),
      .gated_clk   (am_main_clk)
    );

    dtx_clock_gate am_peak_gate (
      .clk         (unit_clk),
      .enable      (reset_local | peak_amp_flags[lane] | peak_amp_shown[lane]),
      .test_enable (scan_en),
      .gated_clk   (am_peak_clk)
    );

    dtx_clock_gate pm_main_gate (
      .clk         (unit_clk),
      .enable      (reset_local | phase_flags_18[lane]),
      .test_enable (scan_en),
      .gated_clk   (pm_main_clk)
    );

    dtx_clock_gate pm_peak_gate (
      .clk         (unit_clk),
      .enable      (reset_local | peak_phase_flags[lane]),
      .test_enable (scan_en),
      .gated_clk   (pm_peak_clk)
    );

    always_ff @(posedge am_main_clk) begin
      am_main_lane <= (reset_local | mute | !main_amp_flags[lane]) ? 12'd0 : main_amp[lane];
    end

    always_ff @(posedge am_peak_clk) begin
      am_peak_lane <= (reset_local | mute | !peak_amp_flags[lane]) ? 12'd0 : peak_amp[lane];
    end

    // phase codes hold while their slot is empty, because these gates stay closed then
    always_ff @(posedge pm_main_clk) begin
      pm_main_lane <= reset_local ? 12'd0 : phase_18[lane];
    end

    always_ff @(posedge pm_peak_clk) begin
      pm_peak_lane <= reset_local ? 12'd0 : peak_phase[lane];
    end

    assign am_main_code[lane] = am_main_lane;
    assign am_peak_code[lane] = am_peak_lane;
    assign pm_main_code[lane] = pm_main_lane;
    assign pm_peak_code[lane] = pm_peak_lane;
  end

endmodule
