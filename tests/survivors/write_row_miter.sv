module write_row_miter (
  input logic             clk,
  input logic             step,
  input logic             reset_in,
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
  localparam int DELAY_TERMS = 2;
  localparam int ROWS = DELAY_TERMS * ALIGN_DEPTH / 4 + 1;
  localparam logic SCAN_EN = 1'b0;

  // row of the mutated line that stands where row 0 of the line as in the rtl stands
  localparam int SHIFT = 16;

  localparam int ROW_WIDTH = $clog2(ROWS);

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
  logic [3:0]           original_flags;
  logic [3:0][11:0]     original_data;
  logic [3:0]           survivor_flags;
  logic [3:0][11:0]     survivor_data;

  // one configuration unit drives both lines, wired as in the top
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
    .DELAY_TERMS  (DELAY_TERMS),
    .ROW_POINTERS (1'b1)
  ) original (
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
    .out_flags      (original_flags),
    .out_data       (original_data)
  );

  dtx_align_survivor #(
    .ALIGN_DEPTH  (ALIGN_DEPTH),
    .DELAY_TERMS  (DELAY_TERMS),
    .ROW_POINTERS (1'b1)
  ) survivor (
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
    .out_flags      (survivor_flags),
    .out_data       (survivor_data)
  );

  // solver step
  // The step_ register is moved onto the solver's own step by the script (formalff -clk2ff),
  // because the frontend has no global clock.
  logic step_clk_before;

  always_ff @(posedge step) begin
    step_clk_before <= clk;
  end

  always_comb begin
    assume (clk != step_clk_before);
  end

  // resets as the top gives them
  // The synchronizer holds reset_in for at least three edges at a time, and a power-up
  // starts with one.
  logic [1:0] reset_edges = 2'd0;
  logic       released = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_in) begin
      reset_edges <= 2'd0;
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
    if (reset_edges == 2'd3 && !reset_in) begin
      released <= 1'b1;
    end
  end

  always_comb begin
    if ((!released && reset_edges != 2'd3) || reset_edges == 2'd1 || reset_edges == 2'd2) begin
      assume (reset_in);
    end
  end

  // local reset edges
  // The local resets may differ at power-up only, and the unit clocks run while they are
  // asserted. The first local reset edge clears the control state, resets the row pointers
  // and loads staged from the inputs, the second fills every row with the same staged data
  // and loads the decode of 0 into the peak_amp_* registers, and the third loads the output
  // registers from those rows.
  logic [1:0] local_edges = 2'd0;
  logic       settled = 1'b0;

  always_ff @(posedge clk) begin
    if (!original.reset_local || !survivor.reset_local) begin
      local_edges <= 2'd0;
    end else if (local_edges != 2'd3) begin
      local_edges <= local_edges + 2'd1;
    end
    if (local_edges == 2'd2 && original.reset_local && survivor.reset_local) begin
      settled <= 1'b1;
    end
  end

  // pointer pairing
  // Reset leaves both lines' pointers at rows 0 and ROWS - 1 while the mutated write_row
  // stands 16 rows on, so the pointers pair with the moved rows only from the first write of
  // a peaking alignment. Until then the line is in bypass, no row loads and every row holds
  // the same data, so any select reads alike in both lines. The selects take the pointers at
  // the next unit clock edge.
  logic pointers_paired = 1'b0;
  logic selects_paired;

  always_ff @(posedge clk) begin
    if (original.reset_local) begin
      pointers_paired <= 1'b0;
    end else if (original.row_pointers.pointer_load) begin
      pointers_paired <= 1'b1;
    end
  end

  always_ff @(posedge original.unit_clk) begin
    selects_paired <= !original.reset_local && pointers_paired;
  end

  function automatic logic [ROW_WIDTH-1:0] shifted(input logic [ROW_WIDTH-1:0] row);
    return row + ROW_WIDTH'(SHIFT) >= ROW_WIDTH'(ROWS) ? row + ROW_WIDTH'(SHIFT) - ROW_WIDTH'(ROWS) : row + ROW_WIDTH'(SHIFT);
  endfunction

  // configuration unit
  // The alignment bounds keep every decoded load inside the rows, as the unit's refusal of a
  // larger value does.
  always_comb begin
    if (reset_edges != 2'd0 || settled) begin
      assert (config_unit.reset_local == original.reset_local);
      assert (!config_unit.reset_local || config_unit.unit_enable);
    end
    if (local_edges >= 2'd2 || settled) begin
      assert (config_unit.align_peak_ap <= 7'(ALIGN_DEPTH));
      assert (config_unit.align_peak_main <= 7'(ALIGN_DEPTH));
    end
  end

  // state after each local reset edge
  always_comb begin
    if (reset_edges != 2'd0 || settled) begin
      assert (survivor.reset_local == original.reset_local);
    end
    assert (reset_edges == 2'd0 || original.reset_local);
    assert (reset_edges != 2'd3 || local_edges >= 2'd2 || settled);
    assert (!released || settled);
    assert (local_edges != 2'd3 || settled);
    if (local_edges != 2'd0 || settled) begin
      assert (survivor.staged_flags == original.staged_flags);
      assert (survivor.ahead_flags == original.ahead_flags);
      assert (survivor.out_flags == original.out_flags);
      assert (survivor.flush_count == original.flush_count);
      assert (original.write_row < ROW_WIDTH'(ROWS));
      assert (survivor.write_row == shifted(original.write_row));
    end
    if (local_edges != 2'd0 && !settled) begin
      assert (original.staged_flags == 4'd0 && original.flush_count == '0);
      assert (original.near_select == '0 && original.far_select == '0);
      assert (survivor.near_select == '0 && survivor.far_select == '0);
    end
  end

  // row pointers
  always_comb begin
    if (local_edges != 2'd0 || settled) begin
      if (pointers_paired) begin
        assert (original.row_pointers.near_pointer < ROW_WIDTH'(ROWS));
        assert (original.row_pointers.far_pointer < ROW_WIDTH'(ROWS));
        assert (survivor.row_pointers.near_pointer == shifted(original.row_pointers.near_pointer));
        assert (survivor.row_pointers.far_pointer == shifted(original.row_pointers.far_pointer));
      end else begin
        assert (original.row_pointers.near_pointer == '0 && original.row_pointers.far_pointer == ROW_WIDTH'(ROWS - 1));
        assert (survivor.row_pointers.near_pointer == '0 && survivor.row_pointers.far_pointer == ROW_WIDTH'(ROWS - 1));
      end
    end
    if ((local_edges >= 2'd2 || settled) && !pointers_paired) begin
      assert (peak_amp_bypass);
    end
    if (settled && selects_paired) begin
      assert (pointers_paired);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_pair
    always_comb begin
      if (local_edges != 2'd0 || settled) begin
        assert (survivor.lane_stage[lane].staged == original.lane_stage[lane].staged);
      end
      if (local_edges >= 2'd2 || settled) begin
        assert (survivor.lane_stage[lane].bypassed == original.lane_stage[lane].bypassed);
      end
      if (settled) begin
        assert (survivor.lane_stage[lane].aligned == original.lane_stage[lane].aligned);
      end
    end
  end

  // rows, moved by SHIFT
  for (genvar row = 0; row < ROWS; row++) begin : row_pair
    always_comb begin
      if (local_edges != 2'd0 || settled) begin
        assert (survivor.line_row[(row + SHIFT) % ROWS].flags == original.line_row[row].flags);
      end
      if (local_edges >= 2'd2 || settled) begin
        assert (survivor.line_row[(row + SHIFT) % ROWS].data == original.line_row[row].data);
      end
      if ((local_edges != 2'd0 && !settled) || (settled && !selects_paired)) begin
        assert (original.line_row[row].flags == 4'd0);
      end
      if ((local_edges >= 2'd2 && !settled) || (settled && !selects_paired)) begin
        assert (original.line_row[row].data == original.line_row[0].data);
      end
    end
  end

  // selects
  always_comb begin
    if (settled) begin
      assert (original.near_select < ROW_WIDTH'(ROWS) && original.far_select < ROW_WIDTH'(ROWS));
      if (selects_paired) begin
        assert (survivor.near_select == shifted(original.near_select));
        assert (survivor.far_select == shifted(original.far_select));
      end else begin
        assert (survivor.near_select == original.near_select);
        assert (survivor.far_select == original.far_select);
      end
    end
  end

  // outputs after the release
  always_comb begin
    if (released) begin
      assert (survivor_flags == original_flags);
      assert (survivor_data == original_data);
    end
  end

  // a write while the line runs, and a sample through both rows at least two beats behind
  always_comb begin
    if (released && !clk) begin
      cover (original.row_pointers.pointer_load && original.line_active);
      cover (pointers_paired && peak_amp_beats >= ROW_WIDTH'(2) && peak_amp_lanes != 2'd0 && original_flags == 4'hf);
    end
  end

endmodule
