module config_r32_miter (
  input logic         clk,
  input logic         step,
  input logic         reset_in,
  input logic         rst_sync_n,
  input logic         cfg_ahead,
  input logic         cfg_valid,
  input logic         cfg_accept,
  input logic [71:0]  cfg_word,
  input logic [223:0] tab_rdata_main,
  input logic [223:0] tab_rdata_peak,
  input logic [1:0]   clip_pulse,
  input logic         peak_active_any
);

  // as okabena_dtx sets them
  localparam int ALIGN_DEPTH = 64;
  localparam int TWO_TERM_WIDTH = $clog2(2 * ALIGN_DEPTH / 4 + 1);
  localparam logic SCAN_EN = 1'b0;

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [7:0] ADDR_ALIGN_MAIN_AP = 8'h06;
  localparam logic [7:0] ADDR_ALIGN_PEAK_AP = 8'h07;
  localparam logic [7:0] ADDR_ALIGN_PEAK_MAIN = 8'h08;

  logic [11:0]  released_transition;
  logic         released_mute;
  logic [6:0]   released_align_main_ap;
  logic [6:0]   released_align_peak_ap;
  logic [6:0]   released_align_peak_main;
  logic         released_nco_fcw_load;
  logic         released_nco_phase_load;
  logic [31:0]  released_nco_value;
  logic [1:0]   released_cfg_tab_open;
  logic         released_cfg_tab_we;
  logic [7:0]   released_cfg_tab_index;
  logic [55:0]  released_cfg_tab_wdata;
  logic         released_st_valid;
  logic [31:0]  released_st_data;

  logic [11:0]  revised_transition;
  logic         revised_mute;
  logic [6:0]   revised_align_main_ap;
  logic [6:0]   revised_align_peak_main;
  logic         revised_nco_fcw_load;
  logic         revised_nco_phase_load;
  logic [31:0]  revised_nco_value;
  logic [1:0]   revised_cfg_tab_open;
  logic         revised_cfg_tab_we;
  logic [7:0]   revised_cfg_tab_index;
  logic [55:0]  revised_cfg_tab_wdata;
  logic         revised_st_valid;
  logic [31:0]  revised_st_data;

  logic                      peak_amp_bypass;
  logic [1:0]                peak_amp_lanes;
  logic [TWO_TERM_WIDTH-1:0] peak_amp_beats;
  logic [TWO_TERM_WIDTH-1:0] peak_amp_near_wrap;
  logic [TWO_TERM_WIDTH-1:0] peak_amp_far_wrap;

  dtx_config_r32 #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) released (
    .clk             (clk),
    .reset_in        (reset_in),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (SCAN_EN),
    .cfg_ahead       (cfg_ahead),
    .cfg_valid       (cfg_valid),
    .cfg_accept      (cfg_accept),
    .cfg_word        (cfg_word),
    .transition      (released_transition),
    .mute            (released_mute),
    .align_main_ap   (released_align_main_ap),
    .align_peak_ap   (released_align_peak_ap),
    .align_peak_main (released_align_peak_main),
    .nco_fcw_load    (released_nco_fcw_load),
    .nco_phase_load  (released_nco_phase_load),
    .nco_value       (released_nco_value),
    .cfg_tab_open    (released_cfg_tab_open),
    .cfg_tab_we      (released_cfg_tab_we),
    .cfg_tab_index   (released_cfg_tab_index),
    .cfg_tab_wdata   (released_cfg_tab_wdata),
    .tab_rdata_main  (tab_rdata_main),
    .tab_rdata_peak  (tab_rdata_peak),
    .clip_pulse      (clip_pulse),
    .peak_active_any (peak_active_any),
    .st_valid        (released_st_valid),
    .st_data         (released_st_data)
  );

  dtx_config #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) revised (
    .clk                  (clk),
    .reset_in             (reset_in),
    .rst_sync_n           (rst_sync_n),
    .scan_en              (SCAN_EN),
    .cfg_ahead            (cfg_ahead),
    .cfg_valid            (cfg_valid),
    .cfg_accept           (cfg_accept),
    .cfg_word             (cfg_word),
    .transition           (revised_transition),
    .mute                 (revised_mute),
    .align_main_ap        (revised_align_main_ap),
    .align_peak_main      (revised_align_peak_main),
    .peak_amp_bypass      (peak_amp_bypass),
    .peak_amp_lanes       (peak_amp_lanes),
    .peak_amp_beats       (peak_amp_beats),
    .peak_amp_near_wrap   (peak_amp_near_wrap),
    .peak_amp_far_wrap    (peak_amp_far_wrap),
    .nco_fcw_load         (revised_nco_fcw_load),
    .nco_phase_load       (revised_nco_phase_load),
    .nco_value            (revised_nco_value),
    .cfg_tab_open         (revised_cfg_tab_open),
    .cfg_tab_we           (revised_cfg_tab_we),
    .cfg_tab_index        (revised_cfg_tab_index),
    .cfg_tab_wdata        (revised_cfg_tab_wdata),
    .tab_rdata_main       (tab_rdata_main),
    .tab_rdata_peak       (tab_rdata_peak),
    .clip_pulse           (clip_pulse),
    .peak_active_any      (peak_active_any),
    .st_valid             (revised_st_valid),
    .st_data              (revised_st_data)
  );

  // the released peaking alignments, decoded for the peaking amplitude line
  logic                      peak_amp_expected_bypass;
  logic [1:0]                peak_amp_expected_lanes;
  logic [TWO_TERM_WIDTH-1:0] peak_amp_expected_beats;
  logic [TWO_TERM_WIDTH-1:0] peak_amp_expected_near_wrap;
  logic [TWO_TERM_WIDTH-1:0] peak_amp_expected_far_wrap;

  dtx_align_decode #(
    .ALIGN_DEPTH (ALIGN_DEPTH),
    .DELAY_TERMS (2)
  ) peak_amp_decode (
    .delay_first  (released_align_peak_main),
    .delay_second (released_align_peak_ap),
    .bypass       (peak_amp_expected_bypass),
    .lanes        (peak_amp_expected_lanes),
    .beats        (peak_amp_expected_beats),
    .near_wrap    (peak_amp_expected_near_wrap),
    .far_wrap     (peak_amp_expected_far_wrap)
  );

  // solver step
  // The step_ registers are moved onto the solver's own step by the script (formalff -clk2ff),
  // because the frontend has no global clock.
  logic       step_first = 1'b1;
  logic       step_clk_before;
  logic [2:0] step_align_write;

  always_ff @(posedge step) begin
    step_first <= 1'b0;
    step_clk_before <= clk;
    step_align_write <= {3{revised.reg_write && !revised.reset_local}}
                        & {revised.address == ADDR_ALIGN_PEAK_MAIN, revised.address == ADDR_ALIGN_PEAK_AP,
                           revised.address == ADDR_ALIGN_MAIN_AP};
  end

  // one rising edge, from the low phase
  // The clock starts low, so every gate latch is open at the first step and holds the enable
  // that the shared registers and the inputs give. The edge then falls at the second step.
  always_comb begin
    if (step_first) begin
      assume (!clk);
    end else begin
      assume (clk != step_clk_before);
    end
  end

  // register pairs
  // Every register starts equal to its twin, or to the decode of its twins, at the first step
  // and must be equal again after the edge. The start is free otherwise, so the edge stands for
  // every edge of every run. The alignment bound is an invariant of the released unit.
  always_comb begin
    if (step_first) begin
      assume (revised.reset_local == released.reset_local);
      assume (revised.unit_enable == released.unit_enable);
      assume (revised.clip_bits == released.clip_bits);
      assume (revised.peak_seen == released.peak_seen);
      assume (revised.mute == released.mute);
      assume (revised.error_bits == released.error_bits);
      assume (revised.transition == released.transition);
      assume (revised.nco_fcw == released.nco_fcw);
      assume (revised.nco_phase == released.nco_phase);
      assume (revised.align_main_ap == released.align_main_ap);
      assume (revised.align_peak_ap == released.align_peak_ap);
      assume (revised.align_peak_main == released.align_peak_main);
      assume (revised.nco_fcw_load == released.nco_fcw_load);
      assume (revised.nco_phase_load == released.nco_phase_load);
      assume (revised.cfg_tab_open == released.cfg_tab_open);
      assume (revised.cfg_tab_we == released.cfg_tab_we);
      assume (revised.nco_value == released.nco_value);
      assume (revised.cfg_tab_index == released.cfg_tab_index);
      assume (revised.cfg_tab_wdata == released.cfg_tab_wdata);
      assume (revised.status_valid == released.status_valid);
      assume (revised.status_code == released.status_code);
      assume (revised.status_register_data == released.status_register_data);
      assume (revised.status_table_read == released.status_table_read);
      assume (revised.status_half == released.status_half);
      assume (revised.status_branch == released.status_branch);
      assume (revised.status_lane == released.status_lane);
      assume (revised.read_data == released.read_data);
      assume (revised.status_word == released.status_word);
      assume (revised.status_out == released.status_out);
      assume (revised.st_data == released.st_data);
      assume (peak_amp_bypass == peak_amp_expected_bypass);
      assume (peak_amp_lanes == peak_amp_expected_lanes);
      assume (peak_amp_beats == peak_amp_expected_beats);
      assume (peak_amp_near_wrap == peak_amp_expected_near_wrap);
      assume (peak_amp_far_wrap == peak_amp_expected_far_wrap);
      assume (released.align_main_ap <= 7'(ALIGN_DEPTH));
      assume (released.align_peak_ap <= 7'(ALIGN_DEPTH));
      assume (released.align_peak_main <= 7'(ALIGN_DEPTH));
    end else begin
      assert (revised.reset_local == released.reset_local);
      assert (revised.unit_enable == released.unit_enable);
      assert (revised.clip_bits == released.clip_bits);
      assert (revised.peak_seen == released.peak_seen);
      assert (revised.mute == released.mute);
      assert (revised.error_bits == released.error_bits);
      assert (revised.transition == released.transition);
      assert (revised.nco_fcw == released.nco_fcw);
      assert (revised.nco_phase == released.nco_phase);
      assert (revised.align_main_ap == released.align_main_ap);
      assert (revised.align_peak_ap == released.align_peak_ap);
      assert (revised.align_peak_main == released.align_peak_main);
      assert (revised.nco_fcw_load == released.nco_fcw_load);
      assert (revised.nco_phase_load == released.nco_phase_load);
      assert (revised.cfg_tab_open == released.cfg_tab_open);
      assert (revised.cfg_tab_we == released.cfg_tab_we);
      assert (revised.nco_value == released.nco_value);
      assert (revised.cfg_tab_index == released.cfg_tab_index);
      assert (revised.cfg_tab_wdata == released.cfg_tab_wdata);
      assert (revised.status_valid == released.status_valid);
      assert (revised.status_code == released.status_code);
      assert (revised.status_register_data == released.status_register_data);
      assert (revised.status_table_read == released.status_table_read);
      assert (revised.status_half == released.status_half);
      assert (revised.status_branch == released.status_branch);
      assert (revised.status_lane == released.status_lane);
      assert (revised.read_data == released.read_data);
      assert (revised.status_word == released.status_word);
      assert (revised.status_out == released.status_out);
      assert (revised.st_data == released.st_data);
      assert (peak_amp_bypass == peak_amp_expected_bypass);
      assert (peak_amp_lanes == peak_amp_expected_lanes);
      assert (peak_amp_beats == peak_amp_expected_beats);
      assert (peak_amp_near_wrap == peak_amp_expected_near_wrap);
      assert (peak_amp_far_wrap == peak_amp_expected_far_wrap);
      assert (released.align_main_ap <= 7'(ALIGN_DEPTH));
      assert (released.align_peak_ap <= 7'(ALIGN_DEPTH));
      assert (released.align_peak_main <= 7'(ALIGN_DEPTH));
    end
  end

  // outputs after the edge
  always_comb begin
    if (!step_first) begin
      assert (revised_transition == released_transition);
      assert (revised_mute == released_mute);
      assert (revised_align_main_ap == released_align_main_ap);
      assert (revised_align_peak_main == released_align_peak_main);
      assert (revised_nco_fcw_load == released_nco_fcw_load);
      assert (revised_nco_phase_load == released_nco_phase_load);
      assert (revised_nco_value == released_nco_value);
      assert (revised_cfg_tab_open == released_cfg_tab_open);
      assert (revised_cfg_tab_we == released_cfg_tab_we);
      assert (revised_cfg_tab_index == released_cfg_tab_index);
      assert (revised_cfg_tab_wdata == released_cfg_tab_wdata);
      assert (revised_st_valid == released_st_valid);
      assert (revised_st_data == released_st_data);
    end
  end

  // each alignment register is written at the edge, with a value that moves its lines
  always_comb begin
    cover (!step_first && clk && step_align_write[0] && revised_align_main_ap[6:2] != '0
           && revised_align_main_ap[1:0] != '0);
    cover (!step_first && clk && step_align_write[1] && peak_amp_beats != '0 && peak_amp_lanes != '0
           && released.align_peak_main != 7'd0);
    cover (!step_first && clk && step_align_write[2] && revised_align_peak_main[6:2] != '0
           && revised_align_peak_main[1:0] != '0 && peak_amp_beats != '0 && released.align_peak_ap != 7'd0);
  end

endmodule
