module align_pointers #(
  parameter int RESET_EDGES = 3,
  parameter int FIRST_CHECKED_EDGE = 3
) (
  input logic             clk,
  input logic             step,
  input logic             rst_sync_n,
  input logic             cfg_ahead,
  input logic             cfg_valid,
  input logic             cfg_accept,
  input logic [71:0]      cfg_word,
  input logic [223:0]     tab_rdata_main,
  input logic [223:0]     tab_rdata_peak,
  input logic [1:0]       clip_pulse,
  input logic             peak_active_any,
  input logic [3:0]       in_flags,
  input logic [3:0][11:0] in_data
);

  // as okabena_dtx sets them
  localparam int ALIGN_DEPTH = 64;
  localparam int ROWS = 2 * ALIGN_DEPTH / 4 + 1;
  localparam int ROW_WIDTH = $clog2(ROWS);
  localparam logic SCAN_EN = 1'b0;

  logic                 reset_in;
  logic                 peak_amp_bypass;
  logic [1:0]           peak_amp_lanes;
  logic [ROW_WIDTH-1:0] peak_amp_beats;
  logic [ROW_WIDTH-1:0] peak_amp_near_wrap;
  logic [ROW_WIDTH-1:0] peak_amp_far_wrap;
  logic                 peak_amp_next_load;
  logic                 peak_amp_next_enable;
  logic [ROW_WIDTH-1:0] peak_amp_next_beats;
  logic [ROW_WIDTH-1:0] peak_amp_next_near_wrap;
  logic [ROW_WIDTH-1:0] peak_amp_next_far_wrap;

  // reset distribution, the configuration unit and the line, wired as in the top
  always_ff @(posedge clk) begin
    reset_in <= !rst_sync_n;
  end

  dtx_config #(
    .ALIGN_DEPTH (ALIGN_DEPTH)
  ) config_unit (
    .clk                     (clk),
    .reset_in                (reset_in),
    .rst_sync_n              (rst_sync_n),
    .scan_en                 (SCAN_EN),
    .cfg_ahead               (cfg_ahead),
    .cfg_valid               (cfg_valid),
    .cfg_accept              (cfg_accept),
    .cfg_word                (cfg_word),
    .transition              (),
    .mute                    (),
    .align_main_ap           (),
    .align_peak_main         (),
    .peak_amp_bypass         (peak_amp_bypass),
    .peak_amp_lanes          (peak_amp_lanes),
    .peak_amp_beats          (peak_amp_beats),
    .peak_amp_near_wrap      (peak_amp_near_wrap),
    .peak_amp_far_wrap       (peak_amp_far_wrap),
    .peak_amp_next_load      (peak_amp_next_load),
    .peak_amp_next_enable    (peak_amp_next_enable),
    .peak_amp_next_beats     (peak_amp_next_beats),
    .peak_amp_next_near_wrap (peak_amp_next_near_wrap),
    .peak_amp_next_far_wrap  (peak_amp_next_far_wrap),
    .nco_fcw_load            (),
    .nco_phase_load          (),
    .nco_value               (),
    .cfg_tab_open            (),
    .cfg_tab_we              (),
    .cfg_tab_index           (),
    .cfg_tab_wdata           (),
    .tab_rdata_main          (tab_rdata_main),
    .tab_rdata_peak          (tab_rdata_peak),
    .clip_pulse              (clip_pulse),
    .peak_active_any         (peak_active_any),
    .st_valid                (),
    .st_data                 ()
  );

  dtx_align #(
    .ALIGN_DEPTH  (ALIGN_DEPTH),
    .DELAY_TERMS  (2),
    .ROW_POINTERS (1'b1)
  ) peak_amp_line (
    .clk            (clk),
    .reset_in       (reset_in),
    .scan_en        (SCAN_EN),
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
    .in_flags       (in_flags),
    .in_data        (in_data),
    .out_flags      (),
    .out_data       ()
  );

  // solver step
  // The step_ register is moved onto the solver's own step by the script (formalff -clk2ff),
  // because the frontend has no global clock. clk toggles in every step.
  logic step_clk_before;

  always_ff @(posedge step) begin
    step_clk_before <= clk;
  end

  always_comb begin
    assume (clk != step_clk_before);
  end

  // reset after scan shift
  // Every flop of both units starts free. rst_sync_n is held low over the first RESET_EDGES
  // edges and free from then on, which is no longer than the synchronizer holds it after the
  // shortest low time of rst_n. With RESET_EDGES at 0 it stays high, and the check must fail.
  logic [1:0] edges = 2'd0;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges < RESET_EDGES) begin
      assume (!rst_sync_n);
    end else if (RESET_EDGES == 0) begin
      assume (rst_sync_n);
    end
  end

  // pointers against the rows that write_row and the terms give
  // The bounds and the wrap sums are what the configuration unit keeps, and they let the
  // induction close.
  logic checked;

  assign checked = edges >= FIRST_CHECKED_EDGE;

  always_comb begin
    if (checked) begin
      assert (peak_amp_line.row_pointers.near_pointer == peak_amp_line.near_row);
      assert (peak_amp_line.row_pointers.far_pointer == peak_amp_line.far_row);
      assert (peak_amp_line.write_row < ROW_WIDTH'(ROWS));
      assert (peak_amp_beats < ROW_WIDTH'(ROWS));
      assert (peak_amp_near_wrap == ROW_WIDTH'(ROWS) - peak_amp_beats);
      assert (peak_amp_far_wrap == ROW_WIDTH'(ROWS - 1) - peak_amp_beats);
      assert (config_unit.align_peak_ap <= 7'(ALIGN_DEPTH));
      assert (config_unit.align_peak_main <= 7'(ALIGN_DEPTH));
      assert (config_unit.reset_local == peak_amp_line.reset_local);
    end
  end

  // a write while the line's unit clock is stopped, a write while the line steps, and a
  // step across the wrap of each pointer
  logic unit_stopped;
  logic pointer_load;

  assign unit_stopped = !peak_amp_line.reset_local && !peak_amp_line.unit_gate.enable;
  assign pointer_load = peak_amp_line.row_pointers.pointer_load && !peak_amp_line.reset_local;

  always_comb begin
    if (checked && !clk) begin
      cover (pointer_load && unit_stopped && peak_amp_next_beats != peak_amp_beats);
      cover (pointer_load && peak_amp_line.line_active && peak_amp_next_beats != peak_amp_beats);
      cover (!pointer_load && peak_amp_line.line_active && peak_amp_line.row_pointers.near_pointer == ROW_WIDTH'(ROWS - 1));
      cover (!pointer_load && peak_amp_line.line_active && peak_amp_line.row_pointers.far_pointer == ROW_WIDTH'(ROWS - 1)
             && peak_amp_beats != '0);
    end
  end

endmodule
