module transport_miter (
  input logic        clk,
  input logic        step,
  input logic        reset_in,
  input logic        in_ahead,
  input logic        in_valid,
  input logic [15:0] in_i,
  input logic [15:0] in_q,
  input logic [11:0] transition
);

  localparam logic SCAN_EN = 1'b0;

  // released lane
  logic        released_ahead;
  logic        released_valid;
  logic [11:0] released_amp;
  logic [11:0] released_phase;
  logic        released_main_active;
  logic [11:0] released_main_code;
  logic        released_peak_active;
  logic [11:0] released_peak_code;
  logic [11:0] released_modulation_phase;

  dtx_cordic_released released_cordic (
    .clk       (clk),
    .reset_in  (reset_in),
    .scan_en   (SCAN_EN),
    .in_ahead  (in_ahead),
    .in_valid  (in_valid),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_ahead (released_ahead),
    .out_valid (released_valid),
    .out_amp   (released_amp),
    .out_phase (released_phase)
  );

  dtx_split_released released_split (
    .clk              (clk),
    .reset_in         (reset_in),
    .scan_en          (SCAN_EN),
    .transition       (transition),
    .in_valid         (released_valid),
    .in_amp           (released_amp),
    .in_phase         (released_phase),
    .main_active      (released_main_active),
    .main_code        (released_main_code),
    .peak_active      (released_peak_active),
    .peak_code        (released_peak_code),
    .modulation_phase (released_modulation_phase)
  );

  // new lane
  logic        new_ahead;
  logic        new_valid;
  logic [11:0] new_amp;
  logic        new_angle_valid;
  logic [11:0] new_angle;
  logic        new_main_active;
  logic [11:0] new_main_code;
  logic        new_peak_active;
  logic [11:0] new_peak_code;
  logic [11:0] new_modulation_phase;

  dtx_cordic new_cordic (
    .clk             (clk),
    .reset_in        (reset_in),
    .scan_en         (SCAN_EN),
    .in_ahead        (in_ahead),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
    .out_ahead       (new_ahead),
    .out_valid       (new_valid),
    .out_amp         (new_amp),
    .out_angle       (new_angle),
    .out_angle_valid (new_angle_valid)
  );

  dtx_split new_split (
    .clk              (clk),
    .reset_in         (reset_in),
    .scan_en          (SCAN_EN),
    .transition       (transition),
    .in_valid         (new_valid),
    .in_amp           (new_amp),
    .in_angle_valid   (new_angle_valid),
    .in_angle         (new_angle),
    .main_active      (new_main_active),
    .main_code        (new_main_code),
    .peak_active      (new_peak_active),
    .peak_code        (new_peak_code),
    .modulation_phase (new_modulation_phase)
  );

  // solver step
  // The step_ registers are moved onto the solver's own step by the script
  // (formalff -clk2ff), because the frontend has no global clock. They give
  // the first step and the clock of the step before.
  logic step_first = 1'b1;
  logic step_clk_before;

  always_ff @(posedge step) begin
    step_first <= 1'b0;
    step_clk_before <= clk;
  end

  always_comb begin
    if (!step_first) begin
      assume (clk != step_clk_before);
    end
  end

  // shared start values
  // Registers that both lanes keep, with the same load condition, start
  // equal. With independent start values an unreachable state, such as
  // valid[11] set with the unit gate closed and nothing behind it, holds
  // main_active in one lane and not in the other through any depth.
  //
  // The solver does not finish on two copies of the CORDIC arithmetic, so the
  // script shares them by structure. It cuts the four valid registers of the
  // new lane (valid, unit_enable, valid_12, valid_13) from their loads, drives
  // the loads from the released registers and leaves each cut register on an
  // own_ wire that is checked against its released twin in every step. Every
  // other kept register then has the same D and clock as its twin and is
  // merged with it (opt_merge). The split reset_local registers stay apart,
  // because the CORDIC's would merge with them.
  logic [11:2] own_valid;
  logic        own_unit_enable;
  logic        own_valid_12;
  logic        own_valid_13;

  always_comb begin
    if (step_first) begin
      assume (own_valid == released_cordic.valid);
      assume (own_unit_enable == released_cordic.unit_enable);
      assume (own_valid_12 == released_split.valid_12);
      assume (own_valid_13 == released_split.valid_13);
    end
    assert (own_valid == released_cordic.valid);
    assert (own_unit_enable == released_cordic.unit_enable);
    assert (own_valid_12 == released_split.valid_12);
    assert (own_valid_13 == released_split.valid_13);
  end

  always_comb begin
    if (step_first) begin
      assume (new_cordic.reset_local == released_cordic.reset_local);
      assume (new_cordic.x_fold == released_cordic.x_fold);
      assume (new_cordic.y_fold == released_cordic.y_fold);
      assume (new_cordic.fold == released_cordic.fold);
      assume (new_cordic.g_iteration[3].g_first.x_stage == released_cordic.g_iteration[3].g_first.x_stage);
      assume (new_cordic.g_iteration[3].g_first.y_stage == released_cordic.g_iteration[3].g_first.y_stage);
      assume (new_cordic.product_high == released_cordic.product_high);
      assume (new_cordic.out_amp == released_cordic.out_amp);
      assume (new_split.reset_local == released_split.reset_local);
    end
  end

  for (genvar stage = 3; stage <= 9; stage++) begin : g_shared
    always_comb begin
      if (step_first) begin
        assume (new_cordic.g_iteration[stage].negative_stage == released_cordic.g_iteration[stage].negative_stage);
        assume (new_cordic.g_iteration[stage].fold_stage == released_cordic.g_iteration[stage].fold_stage);
      end
    end

    if (stage > 3) begin : g_x
      always_comb begin
        if (step_first) begin
          assume (new_cordic.g_iteration[stage].g_later.x_stage == released_cordic.g_iteration[stage].g_later.x_stage);
        end
      end
    end

    if (stage > 3 && stage < 9) begin : g_y
      always_comb begin
        if (step_first) begin
          assume (new_cordic.g_iteration[stage].g_later.g_y.y_stage
                  == released_cordic.g_iteration[stage].g_later.g_y.y_stage);
        end
      end
    end
  end

  // edges and the sample marks
  // A sample taken with in_valid at the first edge reaches modulation_phase at
  // edge 13: stage 2 at edge 1, stage 10 at edge 9 (the slot write, and
  // phase_code of the released lane) and stage 14 at edge 13. After 13 edges
  // every register on the path of that sample has been loaded from the free
  // inputs, so the outputs are compared once 13 edges have passed.
  logic [3:0] edges = 4'd0;

  always_ff @(posedge clk) begin
    if (edges != 4'd15) begin
      edges <= edges + 4'd1;
    end
  end

  // The marks follow the released valid chain on its own clocks, but start
  // empty, so they carry only samples taken inside the window. The released
  // valid_13 alone does not serve: a free start can hold valid[11] with the
  // unit gate closed and feed the split a phase that no slot holds.
  logic [11:2] marked = '0;
  logic        marked_12 = 1'b0;
  logic        marked_13 = 1'b0;
  logic        phase_loaded = 1'b0;

  always_ff @(posedge released_cordic.unit_clk) begin
    if (released_cordic.reset_local) begin
      marked <= '0;
    end else begin
      marked <= {marked[10:2], in_valid};
    end
  end

  always_ff @(posedge released_split.unit_clk) begin
    if (released_split.reset_local) begin
      marked_12 <= 1'b0;
      marked_13 <= 1'b0;
    end else begin
      marked_12 <= marked[11];
      marked_13 <= marked_12;
    end
  end

  // set by a load of modulation_phase with a marked sample, cleared by any other load
  always_ff @(posedge released_split.stage_clk[2]) begin
    phase_loaded <= marked_13;
  end

  // a mark is never set without the released valid under it
  always_comb begin
    assert ((marked & ~released_cordic.valid) == '0);
    assert (!marked_12 || released_split.valid_12);
    assert (!marked_13 || released_split.valid_13);
  end

  // compared outputs
  always_comb begin
    if (edges == 4'd13) begin
      assert (new_main_active == released_main_active);
      assert (new_peak_active == released_peak_active);
      if (released_main_active) begin
        assert (new_main_code == released_main_code);
      end
      if (released_peak_active) begin
        assert (new_peak_code == released_peak_code);
      end
      if (phase_loaded) begin
        assert (new_modulation_phase == released_modulation_phase);
      end
    end
  end

endmodule
