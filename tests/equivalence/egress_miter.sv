module egress_miter (
  input logic             clk,
  input logic             reset_in,
  input logic             mute,
  input logic [3:0]       main_phase_flags,
  input logic [3:0][11:0] main_phase,
  input logic [3:0]       main_amp_flags,
  input logic [3:0][11:0] main_amp,
  input logic [3:0]       peak_phase_flags,
  input logic [3:0][11:0] peak_phase,
  input logic [3:0]       peak_amp_flags,
  input logic [3:0][11:0] peak_amp
);

  logic [3:0][11:0] released_am_main;
  logic [3:0][11:0] released_am_peak;
  logic [3:0][11:0] released_pm_main;
  logic [3:0][11:0] released_pm_peak;
  logic [3:0][11:0] revised_am_main;
  logic [3:0][11:0] revised_am_peak;
  logic [3:0][11:0] revised_pm_main;
  logic [3:0][11:0] revised_pm_peak;

  dtx_egress_released released (
    .clk              (clk),
    .reset_in         (reset_in),
    .scan_en          (1'b0),
    .mute             (mute),
    .main_phase_flags (main_phase_flags),
    .main_phase       (main_phase),
    .main_amp_flags   (main_amp_flags),
    .main_amp         (main_amp),
    .peak_phase_flags (peak_phase_flags),
    .peak_phase       (peak_phase),
    .peak_amp_flags   (peak_amp_flags),
    .peak_amp         (peak_amp),
    .am_main_code     (released_am_main),
    .am_peak_code     (released_am_peak),
    .pm_main_code     (released_pm_main),
    .pm_peak_code     (released_pm_peak)
  );

  dtx_egress revised (
    .clk              (clk),
    .reset_in         (reset_in),
    .scan_en          (1'b0),
    .mute             (mute),
    .main_phase_flags (main_phase_flags),
    .main_phase       (main_phase),
    .main_amp_flags   (main_amp_flags),
    .main_amp         (main_amp),
    .peak_phase_flags (peak_phase_flags),
    .peak_phase       (peak_phase),
    .peak_amp_flags   (peak_amp_flags),
    .peak_amp         (peak_amp),
    .am_main_code     (revised_am_main),
    .am_peak_code     (revised_am_peak),
    .pm_main_code     (revised_pm_main),
    .pm_peak_code     (revised_pm_peak)
  );

  // signals inside the copies
  // Yosys takes no hierarchical names here, so these wires are left undriven and the script
  // drives them from the flattened copies by connect -set. Its check -assert then fails on any
  // wire left undriven, so a wrong name cannot leave one free.
  (* keep *) logic        released_reset_local;
  (* keep *) logic        revised_reset_local;
  (* keep *) logic [15:0] released_main_flags;
  (* keep *) logic [15:0] revised_main_flags;
  (* keep *) logic [3:0]  released_peak_amp_shown;
  (* keep *) logic [3:0]  revised_peak_amp_shown;
  (* keep *) logic        revised_unit_enable;
  (* keep *) logic [11:0] revised_slot_enable;
  (* keep *) logic [1:0]  revised_slot_count;

  // shared start of the kept registers
  // The kept registers start from one free value in both copies, by the assumptions below on
  // the first step (the output codes are the output registers themselves). Every other
  // register and latch starts free in each copy, the phase stages of the released copy and the
  // slots and count of the revised one among them.
  always @(*) begin
    if ($initstate) begin
      assume (revised_reset_local == released_reset_local);
      assume (revised_main_flags == released_main_flags);
      assume (revised_peak_amp_shown == released_peak_amp_shown);
      assume (revised_am_main == released_am_main);
      assume (revised_am_peak == released_am_peak);
      assume (revised_pm_main == released_pm_main);
      assume (revised_pm_peak == released_pm_peak);
    end
  end

  // clock, low at the first step so that the rising edges fall on the odd steps
  always @(*) begin
    if ($initstate) begin
      assume (!clk);
    end
  end

  always @($global_clock) begin
    if (!$initstate) begin
      assume (clk != $past(clk));
    end
  end

  // edges since the first step
  logic [2:0] edges = 3'd0;

  always @(posedge clk) begin
    if (edges != 3'd7) begin
      edges <= edges + 3'd1;
    end
  end

  // lanes whose main code was loaded by a reset or with a phase written at edge 1 or later
  // A phase written at edge t is loaded at edge t + 3, when phase_flags_18 opens pm_main_gate,
  // so every load from edge 4 on sets the marker. The loads before it read phase stages or
  // slots from the free start state (a count of 3 leaves the phase of edge 0 in no slot), and
  // both copies hold those values until their next load. The marker reads kept registers only,
  // which are equal in both copies, so it cannot pass over a load of a phase that the inputs
  // wrote, and it is never cleared.
  logic [3:0] phase_checked = 4'd0;

  always @(posedge clk) begin
    phase_checked <= phase_checked | {4{released_reset_local}} | ((edges >= 3'd4) ? released_main_flags[7:4] : 4'd0);
  end

  // outputs after edge 4
  // A phase goes from main_phase_flags to pm_main_code in four edges (three flag stages and the
  // code register), and a count that starts at 3 takes one edge more to settle, so the outputs
  // are compared after the fifth edge, at step 9 of the depth of 10. The start state is free,
  // so this step stands for every cycle of every run.
  always @(*) begin
    if (edges >= 3'd5) begin
      assert (revised_am_main == released_am_main);
      assert (revised_am_peak == released_am_peak);
      assert (revised_pm_peak == released_pm_peak);
      for (int lane = 0; lane < 4; lane++) begin
        if (phase_checked[lane]) begin
          assert (revised_pm_main[lane] == released_pm_main[lane]);
        end
      end
    end
  end

  // the compared step is reached with a phase in every main code
  always @(*) begin
    cover (edges >= 3'd5 && phase_checked == 4'hf && revised_pm_main[0] != 12'd0 && revised_pm_main[1] != 12'd0
           && revised_pm_main[2] != 12'd0 && revised_pm_main[3] != 12'd0);
  end

  // unit clock open for every slot load
  always @(*) begin
    assert (revised_unit_enable || revised_slot_enable == 12'd0);
  end

  // reset of the ring
  // Neither rule shows at the outputs, because no slot written before a reset is read after it.
  logic reset_edge = 1'b0;

  always @(posedge clk) begin
    reset_edge <= revised_reset_local;
  end

  always @(*) begin
    assert (!revised_reset_local || revised_slot_enable == 12'hfff);
    assert (!reset_edge || revised_slot_count == 2'd0);
  end

endmodule
