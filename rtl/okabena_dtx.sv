module okabena_dtx #(
  parameter int ALIGN_DEPTH = 64
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bb_valid,
  input  logic         bb_cfg,
  input  logic [127:0] bb_data,
  output logic         st_valid,
  output logic [31:0]  st_data,
  output logic [47:0]  am_main_code,
  output logic [47:0]  am_peak_code,
  output logic [47:0]  pm_main_code,
  output logic [47:0]  pm_peak_code,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int ONE_TERM_WIDTH = $clog2(ALIGN_DEPTH / 4 + 1);
  localparam int TWO_TERM_WIDTH = $clog2(2 * ALIGN_DEPTH / 4 + 1);

  logic             rst_sync_n;
  logic             reset_in;
  logic             sample_ahead;
  logic             sample_valid;
  logic [127:0]     sample_data;
  logic             cfg_ahead;
  logic             cfg_valid;
  logic             cfg_accept;
  logic [71:0]      cfg_word;
  logic [11:0]      transition;
  logic             mute;
  logic             nco_fcw_load;
  logic             nco_phase_load;
  logic [31:0]      nco_value;
  logic [1:0]       cfg_tab_open;
  logic             cfg_tab_we;
  logic [7:0]       cfg_tab_index;
  logic [55:0]      cfg_tab_wdata;
  logic [223:0]     tab_rdata_main;
  logic [223:0]     tab_rdata_peak;
  logic [47:0]      carrier;
  logic [3:0]       cordic_valid;
  logic [3:0][11:0] cordic_amp;
  logic [3:0]       cordic_angle_valid;
  logic [3:0][11:0] cordic_angle;
  logic [3:0]       main_active;
  logic [3:0][11:0] main_code;
  logic [3:0]       peak_active;
  logic [3:0][11:0] peak_code;
  logic [3:0][11:0] modulation_phase;
  logic [1:0]       group_clk;
  logic [3:0]       main_busy;
  logic [3:0]       peak_busy;
  logic [3:0]       main_correction_active;
  logic [3:0]       peak_correction_active;
  logic [3:0][11:0] main_correction;
  logic [3:0][11:0] peak_correction;
  logic [3:0]       main_amp_active;
  logic [3:0]       peak_amp_active;
  logic [3:0][11:0] main_amp;
  logic [3:0][11:0] peak_amp;
  logic [3:0][11:0] main_phase;
  logic [3:0][11:0] peak_phase;
  logic [3:0]       main_amp_flags;
  logic [3:0][11:0] main_amp_aligned;
  logic [3:0]       peak_phase_flags;
  logic [3:0][11:0] peak_phase_aligned;
  logic [3:0]       peak_amp_flags;
  logic [3:0][11:0] peak_amp_aligned;
  logic [3:0]       main_clip;
  logic [3:0]       peak_clip;
  logic [1:0]       clip_any;
  logic [1:0]       clip_pulse;
  logic             clip_clk;
  logic             clip_reset;
  logic [3:0]       peak_stage_12;
  logic             peak_active_any;

  // alignments and their decode
  logic [6:0]                align_main_ap;
  logic [6:0]                align_peak_main;
  logic                      main_amp_bypass;
  logic [1:0]                main_amp_lanes;
  logic [ONE_TERM_WIDTH-1:0] main_amp_beats;
  logic [ONE_TERM_WIDTH-1:0] main_amp_near_wrap;
  logic [ONE_TERM_WIDTH-1:0] main_amp_far_wrap;
  logic                      peak_phase_bypass;
  logic [1:0]                peak_phase_lanes;
  logic [ONE_TERM_WIDTH-1:0] peak_phase_beats;
  logic [ONE_TERM_WIDTH-1:0] peak_phase_near_wrap;
  logic [ONE_TERM_WIDTH-1:0] peak_phase_far_wrap;
  logic                      peak_amp_bypass;
  logic [1:0]                peak_amp_lanes;
  logic [TWO_TERM_WIDTH-1:0] peak_amp_beats;
  logic [TWO_TERM_WIDTH-1:0] peak_amp_near_wrap;
  logic [TWO_TERM_WIDTH-1:0] peak_amp_far_wrap;
  logic                      peak_amp_next_load;
  logic                      peak_amp_next_enable;
  logic [TWO_TERM_WIDTH-1:0] peak_amp_next_beats;
  logic [TWO_TERM_WIDTH-1:0] peak_amp_next_near_wrap;
  logic [TWO_TERM_WIDTH-1:0] peak_amp_next_far_wrap;

  assign scan_out = 16'd0;

  // reset distribution
  dtx_reset_sync reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .rst_sync_n (rst_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_in <= !rst_sync_n;
  end

  // input, configuration and carrier
  dtx_ingress #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) ingress (
    .clk          (clk),
    .reset_in     (reset_in),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .bb_valid     (bb_valid),
    .bb_cfg       (bb_cfg),
    .bb_data      (bb_data),
    .sample_ahead (sample_ahead),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .cfg_ahead    (cfg_ahead),
    .cfg_valid    (cfg_valid),
    .cfg_accept   (cfg_accept),
    .cfg_word     (cfg_word)
  );

  dtx_config #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) config_unit (
    .clk                  (clk),
    .reset_in             (reset_in),
    .rst_sync_n           (rst_sync_n),
    .scan_en              (scan_en),
    .cfg_ahead            (cfg_ahead),
    .cfg_valid            (cfg_valid),
    .cfg_accept           (cfg_accept),
    .cfg_word             (cfg_word),
    .transition           (transition),
    .mute                 (mute),
    .align_main_ap        (align_main_ap),
    .align_peak_main      (align_peak_main),
    .peak_amp_bypass      (peak_amp_bypass),
    .peak_amp_lanes       (peak_amp_lanes),
    .peak_amp_beats       (peak_amp_beats),
    .peak_amp_near_wrap   (peak_amp_near_wrap),
    .peak_amp_far_wrap    (peak_amp_far_wrap),
    .peak_amp_next_load   (peak_amp_next_load),
    .peak_amp_next_enable (peak_amp_next_enable),
    .peak_amp_next_beats  (peak_amp_next_beats),
    .peak_amp_next_near_wrap (peak_amp_next_near_wrap),
    .peak_amp_next_far_wrap (peak_amp_next_far_wrap),
    .nco_fcw_load         (nco_fcw_load),
    .nco_phase_load       (nco_phase_load),
    .nco_value            (nco_value),
    .cfg_tab_open         (cfg_tab_open),
    .cfg_tab_we           (cfg_tab_we),
    .cfg_tab_index        (cfg_tab_index),
    .cfg_tab_wdata        (cfg_tab_wdata),
    .tab_rdata_main       (tab_rdata_main),
    .tab_rdata_peak       (tab_rdata_peak),
    .clip_pulse           (clip_pulse),
    .peak_active_any      (peak_active_any),
    .st_valid             (st_valid),
    .st_data              (st_data)
  );

  dtx_nco nco (
    .clk            (clk),
    .reset_in       (reset_in),
    .scan_en        (scan_en),
    .nco_fcw_load   (nco_fcw_load),
    .nco_phase_load (nco_phase_load),
    .nco_value      (nco_value),
    .carrier        (carrier)
  );

  // table group gates, opened one cycle ahead by samples and table accesses
  dtx_clock_gate main_group_gate (
    .clk         (clk),
    .enable      (|main_busy),
    .test_enable (scan_en),
    .gated_clk   (group_clk[0])
  );

  dtx_clock_gate peak_group_gate (
    .clk         (clk),
    .enable      (|peak_busy),
    .test_enable (scan_en),
    .gated_clk   (group_clk[1])
  );

  // lanes
  for (genvar lane = 0; lane < 4; lane++) begin : lane_path
    // the table gates open from out_valid and the split compare, so out_ahead is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    logic cordic_ahead;
    /* verilator lint_on UNUSEDSIGNAL */

    dtx_cordic cordic (
      .clk             (clk),
      .reset_in        (reset_in),
      .scan_en         (scan_en),
      .in_ahead        (sample_ahead),
      .in_valid        (sample_valid),
      .in_i            (sample_data[32*lane+:16]),
      .in_q            (sample_data[32*lane+16+:16]),
      .out_ahead       (cordic_ahead),
      .out_valid       (cordic_valid[lane]),
      .out_amp         (cordic_amp[lane]),
      .out_angle       (cordic_angle[lane]),
      .out_angle_valid (cordic_angle_valid[lane])
    );

    dtx_split split (
      .clk              (clk),
      .reset_in         (reset_in),
      .scan_en          (scan_en),
      .transition       (transition),
      .in_valid         (cordic_valid[lane]),
      .in_amp           (cordic_amp[lane]),
      .in_angle_valid   (cordic_angle_valid[lane]),
      .in_angle         (cordic_angle[lane]),
      .main_active      (main_active[lane]),
      .main_code        (main_code[lane]),
      .peak_active      (peak_active[lane]),
      .peak_code        (peak_code[lane]),
      .modulation_phase (modulation_phase[lane])
    );

    dtx_table main_table (
      .clk               (clk),
      .group_clk         (group_clk[0]),
      .reset_in          (reset_in),
      .scan_en           (scan_en),
      .in_active         (main_active[lane]),
      .in_code           (main_code[lane]),
      .cfg_open          (cfg_tab_open[0]),
      .cfg_we            (cfg_tab_we),
      .cfg_index         (cfg_tab_index),
      .cfg_wdata         (cfg_tab_wdata),
      .busy              (main_busy[lane]),
      .read_data         (tab_rdata_main[56*lane+:56]),
      .correction_active (main_correction_active[lane]),
      .phase_correction  (main_correction[lane]),
      .amp_active        (main_amp_active[lane]),
      .amp               (main_amp[lane]),
      .amp_clip          (main_clip[lane]),
      .stage_12_active   ()
    );

    dtx_table peak_table (
      .clk               (clk),
      .group_clk         (group_clk[1]),
      .reset_in          (reset_in),
      .scan_en           (scan_en),
      .in_active         (peak_active[lane]),
      .in_code           (peak_code[lane]),
      .cfg_open          (cfg_tab_open[1]),
      .cfg_we            (cfg_tab_we),
      .cfg_index         (cfg_tab_index),
      .cfg_wdata         (cfg_tab_wdata),
      .busy              (peak_busy[lane]),
      .read_data         (tab_rdata_peak[56*lane+:56]),
      .correction_active (peak_correction_active[lane]),
      .phase_correction  (peak_correction[lane]),
      .amp_active        (peak_amp_active[lane]),
      .amp               (peak_amp[lane]),
      .amp_clip          (peak_clip[lane]),
      .stage_12_active   (peak_stage_12[lane])
    );

    dtx_phase_sum main_phase_sum (
      .clk              (clk),
      .reset_in         (reset_in),
      .scan_en          (scan_en),
      .in_active        (main_correction_active[lane]),
      .modulation_phase (modulation_phase[lane]),
      .carrier_phase    (carrier[12*lane+:12]),
      .correction       (main_correction[lane]),
      .phase            (main_phase[lane])
    );

    dtx_phase_sum peak_phase_sum (
      .clk              (clk),
      .reset_in         (reset_in),
      .scan_en          (scan_en),
      .in_active        (peak_correction_active[lane]),
      .modulation_phase (modulation_phase[lane]),
      .carrier_phase    (carrier[12*lane+:12]),
      .correction       (peak_correction[lane]),
      .phase            (peak_phase[lane])
    );
  end

  // clip transport to the configuration unit
  // The register carries a one-cycle pulse, so it is gated on a change of its value and
  // returns to 0 after the last clip of a burst.
  always_ff @(posedge clk) begin
    clip_reset <= reset_in;
  end

  assign clip_any[0] = |main_clip;
  assign clip_any[1] = |peak_clip;

  dtx_clock_gate clip_gate (
    .clk         (clk),
    .enable      (clip_reset | (|clip_any) | (|clip_pulse)),
    .test_enable (scan_en),
    .gated_clk   (clip_clk)
  );

  always_ff @(posedge clip_clk) begin
    if (clip_reset) begin
      clip_pulse <= 2'b00;
    end else begin
      clip_pulse <= clip_any;
    end
  end

  // peak-active flags of stage 12 to the configuration unit
  // The set must come from these registers, whose paths keep the slack that the metal-only
  // fix of release 3.2 needs.
  assign peak_active_any = |peak_stage_12;

  // alignment lines and output codes
  // The main line alone keeps its rows still in bypass. The peaking lines' saving falls at
  // full load only and would lift the back-off share above its bound.
  // The one-term lines keep their fix-site slack with the decode in front of them, so their
  // alignments are decoded here. The peaking amplitude line takes registers of the
  // configuration unit, and its row pointers load with them.
  dtx_align_decode #(
    .ALIGN_DEPTH (ALIGN_DEPTH),
    .DELAY_TERMS (1)
  ) main_amp_decode (
    .delay_first  (align_main_ap),
    .delay_second (7'd0),
    .bypass       (main_amp_bypass),
    .lanes        (main_amp_lanes),
    .beats        (main_amp_beats),
    .near_wrap    (main_amp_near_wrap),
    .far_wrap     (main_amp_far_wrap)
  );

  dtx_align #(
    .ALIGN_DEPTH   (ALIGN_DEPTH),
    .DELAY_TERMS   (1),
    .QUIET_BYPASS  (1'b1)
  ) main_amp_line (
    .clk            (clk),
    .reset_in       (reset_in),
    .scan_en        (scan_en),
    .bypass         (main_amp_bypass),
    .lanes          (main_amp_lanes),
    .beats          (main_amp_beats),
    .near_wrap      (main_amp_near_wrap),
    .far_wrap       (main_amp_far_wrap),
    .next_load      (1'b0),
    .next_enable    (1'b0),
    .next_beats     ('0),
    .next_near_wrap ('0),
    .next_far_wrap  ('0),
    .in_flags       (main_amp_active),
    .in_data        (main_amp),
    .out_flags      (main_amp_flags),
    .out_data       (main_amp_aligned)
  );

  dtx_align_decode #(
    .ALIGN_DEPTH (ALIGN_DEPTH),
    .DELAY_TERMS (1)
  ) peak_phase_decode (
    .delay_first  (align_peak_main),
    .delay_second (7'd0),
    .bypass       (peak_phase_bypass),
    .lanes        (peak_phase_lanes),
    .beats        (peak_phase_beats),
    .near_wrap    (peak_phase_near_wrap),
    .far_wrap     (peak_phase_far_wrap)
  );

  dtx_align #(
    .ALIGN_DEPTH (ALIGN_DEPTH),
    .DELAY_TERMS (1)
  ) peak_phase_line (
    .clk            (clk),
    .reset_in       (reset_in),
    .scan_en        (scan_en),
    .bypass         (peak_phase_bypass),
    .lanes          (peak_phase_lanes),
    .beats          (peak_phase_beats),
    .near_wrap      (peak_phase_near_wrap),
    .far_wrap       (peak_phase_far_wrap),
    .next_load      (1'b0),
    .next_enable    (1'b0),
    .next_beats     ('0),
    .next_near_wrap ('0),
    .next_far_wrap  ('0),
    .in_flags       (peak_amp_active),
    .in_data        (peak_phase),
    .out_flags      (peak_phase_flags),
    .out_data       (peak_phase_aligned)
  );

  dtx_align #(
    .ALIGN_DEPTH  (ALIGN_DEPTH),
    .DELAY_TERMS  (2),
    .ROW_POINTERS (1'b1)
  ) peak_amp_line (
    .clk            (clk),
    .reset_in       (reset_in),
    .scan_en        (scan_en),
    .bypass         (peak_amp_bypass),
    .lanes          (peak_amp_lanes),
    .beats          (peak_amp_beats),
    .near_wrap      (peak_amp_near_wrap),
    .far_wrap       (peak_amp_far_wrap),
    .next_load      (peak_amp_next_load),
    .next_enable    (peak_amp_next_enable),
    .next_beats     (peak_amp_next_beats),
    .next_near_wrap (peak_amp_next_near_wrap),
    .next_far_wrap  (peak_amp_next_far_wrap),
    .in_flags       (peak_amp_active),
    .in_data        (peak_amp),
    .out_flags      (peak_amp_flags),
    .out_data       (peak_amp_aligned)
  );

  dtx_egress egress (
    .clk              (clk),
    .reset_in         (reset_in),
    .scan_en          (scan_en),
    .mute             (mute),
    .main_phase_flags (main_amp_active),
    .main_phase       (main_phase),
    .main_amp_flags   (main_amp_flags),
    .main_amp         (main_amp_aligned),
    .peak_phase_flags (peak_phase_flags),
    .peak_phase       (peak_phase_aligned),
    .peak_amp_flags   (peak_amp_flags),
    .peak_amp         (peak_amp_aligned),
    .am_main_code     (am_main_code),
    .am_peak_code     (am_peak_code),
    .pm_main_code     (pm_main_code),
    .pm_peak_code     (pm_peak_code)
  );

endmodule
