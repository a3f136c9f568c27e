module dtx_split (
  input  logic        clk,
  input  logic        reset_in,
  input  logic        scan_en,
  input  logic [11:0] transition,
  input  logic        in_valid,
  input  logic [11:0] in_amp,
  input  logic        in_angle_valid,
  input  logic [11:0] in_angle,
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
  logic        stage_14_clk;
  logic [1:0]  slot_count;
  logic [3:0]  slot_clk;
  logic [3:0][11:0] phase_slot;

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

  // phase slot ring
  // The count must run on clk. On a gated clock it stops between lone samples,
  // and the sample would be read from another slot.
  always_ff @(posedge clk) begin
    if (reset_local) begin
      slot_count <= 2'd0;
    end else begin
      slot_count <= slot_count + 2'd1;
    end
  end

  // the angle is written on the stage-10 edge and read four edges later
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    dtx_clock_gate slot_gate (
      .clk         (clk),
      .enable      (reset_local | (in_angle_valid & slot_count == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [11:0] phase;

    always_ff @(posedge slot_clk[slot]) begin
      if (reset_local) begin
        phase <= 12'd0;
      end else begin
        phase <= in_angle;
      end
    end

    assign phase_slot[slot] = phase;
  end

  dtx_clock_gate stage_14_gate (
    .clk         (unit_clk),
    .enable      (reset_local | valid_13),
    .test_enable (scan_en),
    .gated_clk   (stage_14_clk)
  );

  always_ff @(posedge stage_14_clk) begin
    modulation_phase <= phase_slot[slot_count];
  end

endmodule
