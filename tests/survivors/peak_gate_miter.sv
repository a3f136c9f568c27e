module peak_gate_miter #(
  parameter bit EDGES_DIFFER = 1'b1
) (
  input logic         clk,
  input logic         step,
  input logic         reset_in,
  input logic         rst_sync_n,
  input logic         scan_en,
  input logic         cfg_ahead,
  input logic         cfg_valid,
  input logic         cfg_accept,
  input logic [71:0]  cfg_word,
  input logic [223:0] tab_rdata_main,
  input logic [223:0] tab_rdata_peak,
  input logic [1:0]   clip_pulse,
  input logic         peak_active_any
);

  localparam int TWO_TERM_WIDTH = 6;

  // configuration unit as in the rtl
  logic [11:0] original_transition;
  logic        original_mute;
  logic [6:0]                original_align_main_ap;
  logic [6:0]                original_align_peak_main;
  logic                      original_peak_amp_bypass;
  logic [1:0]                original_peak_amp_lanes;
  logic [TWO_TERM_WIDTH-1:0] original_peak_amp_beats;
  logic [TWO_TERM_WIDTH-1:0] original_peak_amp_near_wrap;
  logic [TWO_TERM_WIDTH-1:0] original_peak_amp_far_wrap;
  logic        original_nco_fcw_load;
  logic        original_nco_phase_load;
  logic [31:0] original_nco_value;
  logic [1:0]  original_cfg_tab_open;
  logic        original_cfg_tab_we;
  logic [7:0]  original_cfg_tab_index;
  logic [55:0] original_cfg_tab_wdata;
  logic        original_st_valid;
  logic [31:0] original_st_data;

  dtx_config original (
    .clk             (clk),
    .reset_in        (reset_in),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .cfg_ahead       (cfg_ahead),
    .cfg_valid       (cfg_valid),
    .cfg_accept      (cfg_accept),
    .cfg_word        (cfg_word),
    .transition      (original_transition),
    .mute            (original_mute),
    .align_main_ap (original_align_main_ap),
    .align_peak_main (original_align_peak_main),
    .peak_amp_bypass (original_peak_amp_bypass),
    .peak_amp_lanes (original_peak_amp_lanes),
    .peak_amp_beats (original_peak_amp_beats),
    .peak_amp_near_wrap (original_peak_amp_near_wrap),
    .peak_amp_far_wrap (original_peak_amp_far_wrap),
    .nco_fcw_load    (original_nco_fcw_load),
    .nco_phase_load  (original_nco_phase_load),
    .nco_value       (original_nco_value),
    .cfg_tab_open    (original_cfg_tab_open),
    .cfg_tab_we      (original_cfg_tab_we),
    .cfg_tab_index   (original_cfg_tab_index),
    .cfg_tab_wdata   (original_cfg_tab_wdata),
    .tab_rdata_main  (tab_rdata_main),
    .tab_rdata_peak  (tab_rdata_peak),
    .clip_pulse      (clip_pulse),
    .peak_active_any (peak_active_any),
    .st_valid        (original_st_valid),
    .st_data         (original_st_data)
  );

  // mutated unit
  logic [11:0] survivor_transition;
  logic        survivor_mute;
  logic [6:0]                survivor_align_main_ap;
  logic [6:0]                survivor_align_peak_main;
  logic                      survivor_peak_amp_bypass;
  logic [1:0]                survivor_peak_amp_lanes;
  logic [TWO_TERM_WIDTH-1:0] survivor_peak_amp_beats;
  logic [TWO_TERM_WIDTH-1:0] survivor_peak_amp_near_wrap;
  logic [TWO_TERM_WIDTH-1:0] survivor_peak_amp_far_wrap;
  logic        survivor_nco_fcw_load;
  logic        survivor_nco_phase_load;
  logic [31:0] survivor_nco_value;
  logic [1:0]  survivor_cfg_tab_open;
  logic        survivor_cfg_tab_we;
  logic [7:0]  survivor_cfg_tab_index;
  logic [55:0] survivor_cfg_tab_wdata;
  logic        survivor_st_valid;
  logic [31:0] survivor_st_data;

  dtx_config_survivor survivor (
    .clk             (clk),
    .reset_in        (reset_in),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (scan_en),
    .cfg_ahead       (cfg_ahead),
    .cfg_valid       (cfg_valid),
    .cfg_accept      (cfg_accept),
    .cfg_word        (cfg_word),
    .transition      (survivor_transition),
    .mute            (survivor_mute),
    .align_main_ap (survivor_align_main_ap),
    .align_peak_main (survivor_align_peak_main),
    .peak_amp_bypass (survivor_peak_amp_bypass),
    .peak_amp_lanes (survivor_peak_amp_lanes),
    .peak_amp_beats (survivor_peak_amp_beats),
    .peak_amp_near_wrap (survivor_peak_amp_near_wrap),
    .peak_amp_far_wrap (survivor_peak_amp_far_wrap),
    .nco_fcw_load    (survivor_nco_fcw_load),
    .nco_phase_load  (survivor_nco_phase_load),
    .nco_value       (survivor_nco_value),
    .cfg_tab_open    (survivor_cfg_tab_open),
    .cfg_tab_we      (survivor_cfg_tab_we),
    .cfg_tab_index   (survivor_cfg_tab_index),
    .cfg_tab_wdata   (survivor_cfg_tab_wdata),
    .tab_rdata_main  (tab_rdata_main),
    .tab_rdata_peak  (tab_rdata_peak),
    .clip_pulse      (clip_pulse),
    .peak_active_any (peak_active_any),
    .st_valid        (survivor_st_valid),
    .st_data         (survivor_st_data)
  );

  // solver step
  // The step_ registers are moved onto the solver's own step by the script (formalff -clk2ff),
  // because the frontend has no global clock.
  logic step_clk_before;
  logic step_started = 1'b0;

  always_ff @(posedge step) begin
    step_clk_before <= clk;
    step_started <= 1'b1;
  end

  always_comb begin
    assume (clk != step_clk_before);
  end

  // inputs change only at a rising edge of clk, as the registers that drive them do
  logic [528:0] inputs;
  logic [528:0] step_inputs_before;

  assign inputs = {reset_in, rst_sync_n, scan_en, cfg_ahead, cfg_valid, cfg_accept, cfg_word, tab_rdata_main,
                   tab_rdata_peak, clip_pulse, peak_active_any};

  always_ff @(posedge step) begin
    step_inputs_before <= inputs;
  end

  always_comb begin
    if (step_started && !(clk && !step_clk_before)) begin
      assume (inputs == step_inputs_before);
    end
  end

  // packets as the ingress gives them
  // cfg_valid and cfg_ahead are registered from one capture, so a packet is valid only in the
  // cycle after its ahead flag.
  logic clocked = 1'b0;
  logic ahead_before;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
    ahead_before <= cfg_ahead;
  end

  always_comb begin
    if (clocked) begin
      assume (!cfg_valid || ahead_before);
    end
  end

  // paired start
  // Every register and gate latch of the copy starts equal to that of the original, in a state
  // that the unit reaches after one edge from any state: the unit enable is high with the local
  // reset, and with a valid packet. Both hold in every later step, and so does the pairing of
  // all but the latch of the peak gate.
  logic paired;

  assign paired = survivor.reset_local == original.reset_local &&
                  survivor.unit_enable == original.unit_enable &&
                  survivor.u_unit_gate.icg.enable_latch == original.u_unit_gate.icg.enable_latch &&
                  survivor.u_clip_gate.icg.enable_latch == original.u_clip_gate.icg.enable_latch &&
                  survivor.clip_bits == original.clip_bits &&
                  survivor.peak_seen == original.peak_seen &&
                  survivor.mute == original.mute &&
                  survivor.error_bits == original.error_bits &&
                  survivor.transition == original.transition &&
                  survivor.nco_fcw == original.nco_fcw &&
                  survivor.nco_phase == original.nco_phase &&
                  survivor.align_main_ap == original.align_main_ap &&
                  survivor.align_peak_ap == original.align_peak_ap &&
                  survivor.align_peak_main == original.align_peak_main &&
                  survivor.peak_amp_bypass == original.peak_amp_bypass &&
                  survivor.peak_amp_lanes == original.peak_amp_lanes &&
                  survivor.peak_amp_beats == original.peak_amp_beats &&
                  survivor.peak_amp_near_wrap == original.peak_amp_near_wrap &&
                  survivor.peak_amp_far_wrap == original.peak_amp_far_wrap &&
                  survivor.nco_fcw_load == original.nco_fcw_load &&
                  survivor.nco_phase_load == original.nco_phase_load &&
                  survivor.cfg_tab_open == original.cfg_tab_open &&
                  survivor.cfg_tab_we == original.cfg_tab_we &&
                  survivor.nco_value == original.nco_value &&
                  survivor.cfg_tab_index == original.cfg_tab_index &&
                  survivor.cfg_tab_wdata == original.cfg_tab_wdata &&
                  survivor.status_valid == original.status_valid &&
                  survivor.status_code == original.status_code &&
                  survivor.status_register_data == original.status_register_data &&
                  survivor.status_table_read == original.status_table_read &&
                  survivor.status_half == original.status_half &&
                  survivor.status_branch == original.status_branch &&
                  survivor.status_lane == original.status_lane &&
                  survivor.read_data == original.read_data &&
                  survivor.status_word == original.status_word &&
                  survivor.status_out == original.status_out &&
                  survivor.st_data == original.st_data;

  always_comb begin
    if (!step_started) begin
      assume (paired);
      assume (survivor.u_peak_gate.icg.enable_latch == original.u_peak_gate.icg.enable_latch);
      assume (!original.reset_local || original.unit_enable);
      assume (!cfg_valid || original.unit_enable);
    end else begin
      assert (paired);
      assert (!original.reset_local || original.unit_enable);
      assert (!cfg_valid || original.unit_enable);
    end
  end

  // PEAK_SEEN and every output
  always_comb begin
    assert (survivor.peak_seen == original.peak_seen);
    assert (survivor_st_valid == original_st_valid);
    assert (survivor_st_data == original_st_data);
    assert (survivor_transition == original_transition);
    assert (survivor_mute == original_mute);
    assert (survivor_align_main_ap == original_align_main_ap);
    assert (survivor_align_peak_main == original_align_peak_main);
    assert (survivor_peak_amp_bypass == original_peak_amp_bypass);
    assert (survivor_peak_amp_lanes == original_peak_amp_lanes);
    assert (survivor_peak_amp_beats == original_peak_amp_beats);
    assert (survivor_peak_amp_near_wrap == original_peak_amp_near_wrap);
    assert (survivor_peak_amp_far_wrap == original_peak_amp_far_wrap);
    assert (survivor_nco_fcw_load == original_nco_fcw_load);
    assert (survivor_nco_phase_load == original_nco_phase_load);
    assert (survivor_nco_value == original_nco_value);
    assert (survivor_cfg_tab_open == original_cfg_tab_open);
    assert (survivor_cfg_tab_we == original_cfg_tab_we);
    assert (survivor_cfg_tab_index == original_cfg_tab_index);
    assert (survivor_cfg_tab_wdata == original_cfg_tab_wdata);
  end

  // the change shows
  // After a local reset the two gates give their edges apart, and PEAK_SEEN is then read as 1,
  // cleared by a packet and cleared by a reset. Without the reset term the gates never part,
  // because the unit enable is high with every local reset, so that copy is only shown through
  // the three.
  logic step_mutation_shown = !EDGES_DIFFER;
  logic seen_before = 1'b0;
  logic reset_before = 1'b0;
  logic released = 1'b0;

  always_ff @(posedge step) begin
    if (released && survivor.peak_clk != original.peak_clk) begin
      step_mutation_shown <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    seen_before <= original.peak_seen;
    reset_before <= original.reset_local;
    if (reset_before && !original.reset_local) begin
      released <= 1'b1;
    end
  end

  always_comb begin
    cover (released && step_mutation_shown && original_st_valid && original_st_data[6]);
    cover (released && step_mutation_shown && seen_before && !original.peak_seen && !original.reset_local);
    cover (released && step_mutation_shown && seen_before && !original.peak_seen && original.reset_local);
  end

endmodule
