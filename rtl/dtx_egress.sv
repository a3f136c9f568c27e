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

  // main phase flags matching the alignment lines, and amplitudes still on the outputs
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

  // main phase ring
  // The count runs on the free clock, because the flags clock stops under steady traffic and
  // the read three edges after a write must see the count of the write again.
  logic [1:0] slot_count;

  always_ff @(posedge clk) begin
    slot_count <= (reset_local || slot_count[1]) ? 2'd0 : slot_count + 2'd1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_stage
    logic        am_main_clk;
    logic        am_peak_clk;
    logic        pm_main_clk;
    logic        pm_peak_clk;
    logic [11:0] phase_read;
    logic [11:0] am_main_lane;
    logic [11:0] am_peak_lane;
    logic [11:0] pm_main_lane;
    logic [11:0] pm_peak_lane;

    for (genvar slot = 0; slot < 3; slot++) begin : ring
      logic        slot_clk;
      logic [11:0] phase_slot;

      dtx_clock_gate slot_gate (
        .clk         (unit_clk),
        .enable      (reset_local | (main_phase_flags[lane] & (slot_count == slot))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        phase_slot <= reset_local ? 12'd0 : main_phase[lane];
      end
    end

    // a count of 3 lasts one edge from power-up and reads slot 0
    assign phase_read = (slot_count == 2'd1) ? ring[1].phase_slot : (slot_count == 2'd2) ? ring[2].phase_slot : ring[0].phase_slot;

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

    // phase codes hold while no phase arrives, because these gates stay closed then
    always_ff @(posedge pm_main_clk) begin
      pm_main_lane <= reset_local ? 12'd0 : phase_read;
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
