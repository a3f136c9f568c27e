module phase_bypass_miter #(
  parameter bit ASSUME_CONTROL = 1'b0,
  parameter int DATA_FIRST = 0,
  parameter int DATA_LAST = 11
) (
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
  localparam int DELAY_TERMS = 1;
  localparam int ROWS = DELAY_TERMS * ALIGN_DEPTH / 4 + 1;
  localparam int ROW_WIDTH = $clog2(ROWS);
  localparam logic SCAN_EN = 1'b0;

  // edges without a flag at the line's input before a packet may be accepted
  localparam int QUIET_EDGES = 24;

  // proof tasks
  // Every data bit takes its own path under the shared flags and selects. The solver proves
  // one bit in about half a minute, but four bits together ran past two minutes and all twelve
  // past ten, so the prove task proves the control properties with no data compared, and each
  // bit task assumes them and compares bits DATA_FIRST to DATA_LAST of every lane.
  localparam logic [11:0] DATA_MASK = 12'((13'h1fff << DATA_FIRST) & (13'h0fff >> (11 - DATA_LAST)));

  `define CONTROL(condition) if (ASSUME_CONTROL) assume (condition); else assert (condition)

  function automatic logic same(input logic [11:0] first, input logic [11:0] second);
    return ((first ^ second) & DATA_MASK) == 12'd0;
  endfunction

  logic [6:0]           align_peak_main;
  logic                 original_bypass;
  logic [1:0]           original_lanes;
  logic [ROW_WIDTH-1:0] original_beats;
  logic [ROW_WIDTH-1:0] original_near_wrap;
  logic [ROW_WIDTH-1:0] original_far_wrap;
  logic                 survivor_bypass;
  logic [1:0]           survivor_lanes;
  logic [ROW_WIDTH-1:0] survivor_beats;
  logic [ROW_WIDTH-1:0] survivor_near_wrap;
  logic [ROW_WIDTH-1:0] survivor_far_wrap;
  logic [3:0]           original_flags;
  logic [3:0][11:0]     original_data;
  logic [3:0]           survivor_flags;
  logic [3:0][11:0]     survivor_data;

  // one configuration unit drives both decoders, wired as in the top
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
    .align_peak_main         (align_peak_main),
    .peak_amp_bypass         (),
    .peak_amp_lanes          (),
    .peak_amp_beats          (),
    .peak_amp_near_wrap      (),
    .peak_amp_far_wrap       (),
    .peak_amp_next_load      (),
    .peak_amp_next_enable    (),
    .peak_amp_next_beats     (),
    .peak_amp_next_near_wrap (),
    .peak_amp_next_far_wrap  (),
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

  dtx_align_decode #(
    .ALIGN_DEPTH (ALIGN_DEPTH),
    .DELAY_TERMS (DELAY_TERMS)
  ) original_decode (
    .delay_first  (align_peak_main),
    .delay_second (7'd0),
    .bypass       (original_bypass),
    .lanes        (original_lanes),
    .beats        (original_beats),
    .near_wrap    (original_near_wrap),
    .far_wrap     (original_far_wrap)
  );

  dtx_align_decode_survivor #(
    .ALIGN_DEPTH (ALIGN_DEPTH),
    .DELAY_TERMS (DELAY_TERMS)
  ) survivor_decode (
    .delay_first  (align_peak_main),
    .delay_second (7'd0),
    .bypass       (survivor_bypass),
    .lanes        (survivor_lanes),
    .beats        (survivor_beats),
    .near_wrap    (survivor_near_wrap),
    .far_wrap     (survivor_far_wrap)
  );

  dtx_align #(
    .ALIGN_DEPTH (ALIGN_DEPTH),
    .DELAY_TERMS (DELAY_TERMS)
  ) original (
    .clk            (clk),
    .reset_in       (reset_in),
    .scan_en        (SCAN_EN),
    .bypass         (original_bypass),
    .lanes          (original_lanes),
    .beats          (original_beats),
    .near_wrap      (original_near_wrap),
    .far_wrap       (original_far_wrap),
    .next_load      (1'b0),
    .next_enable    (1'b0),
    .next_beats     ('0),
    .next_near_wrap ('0),
    .next_far_wrap  ('0),
    .in_flags       (in_flags),
    .in_data        (in_data),
    .out_flags      (original_flags),
    .out_data       (original_data)
  );

  dtx_align #(
    .ALIGN_DEPTH (ALIGN_DEPTH),
    .DELAY_TERMS (DELAY_TERMS)
  ) survivor (
    .clk            (clk),
    .reset_in       (reset_in),
    .scan_en        (SCAN_EN),
    .bypass         (survivor_bypass),
    .lanes          (survivor_lanes),
    .beats          (survivor_beats),
    .near_wrap      (survivor_near_wrap),
    .far_wrap       (survivor_far_wrap),
    .next_load      (1'b0),
    .next_enable    (1'b0),
    .next_beats     ('0),
    .next_near_wrap ('0),
    .next_far_wrap  ('0),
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

  // transmit-off window
  // The ingress accepts a packet at p only when p >= n + 97 for the last beat n, and the
  // beat's flags reach the line's input at n + 15 alone, so more than 80 edges without a flag
  // precede a write at p + 2. The miter asks for QUIET_EDGES. A local reset drops the flags in
  // flight and counts as quiet.
  logic [4:0] quiet = 5'd0;

  always_ff @(posedge clk) begin
    if (original.reset_local) begin
      quiet <= 5'(QUIET_EDGES);
    end else if (in_flags != 4'd0) begin
      quiet <= 5'd0;
    end else if (quiet != 5'(QUIET_EDGES)) begin
      quiet <= quiet + 5'd1;
    end
  end

  always_comb begin
    if (cfg_valid && cfg_accept) begin
      assume (quiet == 5'(QUIET_EDGES) && in_flags == 4'd0);
    end
  end

  // local reset edges
  // The first local reset edge clears the control state of both lines and the alignment,
  // the second fills every row and bypass register with the staged data, and the third loads
  // the output registers, where the two lines differ until a flag selects them.
  logic [1:0] local_edges = 2'd0;
  logic       settled = 1'b0;
  logic       paired;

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

  assign paired = local_edges != 2'd0 || settled;

  // every unit registers reset_in, so from the first edge on the local resets follow it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    `CONTROL(started || (reset_edges == 2'd0 && local_edges == 2'd0 && !settled && !released));
    if (started) begin
      `CONTROL(original.reset_local == (reset_edges != 2'd0));
      `CONTROL(survivor.reset_local == original.reset_local);
      `CONTROL(config_unit.reset_local == original.reset_local);
      `CONTROL(!config_unit.reset_local || config_unit.unit_enable);
    end
    `CONTROL(reset_edges == 2'd0 || original.reset_local);
    `CONTROL(reset_edges != 2'd2 || local_edges >= 2'd1 || settled);
    `CONTROL(reset_edges != 2'd3 || local_edges >= 2'd2 || settled);
    `CONTROL(!released || settled);
    `CONTROL(local_edges != 2'd3 || settled);
    if (local_edges >= 2'd2 || settled) begin
      `CONTROL(align_peak_main <= 7'(ALIGN_DEPTH));
    end
  end

  // registers that both lines load alike
  always_comb begin
    if (paired) begin
      `CONTROL(survivor.staged_flags == original.staged_flags);
      `CONTROL(survivor.ahead_flags == original.ahead_flags);
      `CONTROL(survivor.out_flags == original.out_flags);
      `CONTROL(original.write_row < ROW_WIDTH'(ROWS) && survivor.write_row < ROW_WIDTH'(ROWS));
      `CONTROL(original.near_select < ROW_WIDTH'(ROWS) && survivor.near_select < ROW_WIDTH'(ROWS));
      `CONTROL(original.far_select < ROW_WIDTH'(ROWS) && survivor.far_select < ROW_WIDTH'(ROWS));
      `CONTROL(original.flush_count <= ROW_WIDTH'(ROWS) && survivor.flush_count <= ROW_WIDTH'(ROWS));
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : staged_pair
    always_comb begin
      if (paired) begin
        assert (same(survivor.lane_stage[lane].staged, original.lane_stage[lane].staged));
      end
    end
  end

  // flush after the last flag
  // The flag set at edge t is written into a row at t + 1, when the flush starts at ROWS, so
  // flush_count + quiet stays within ROWS + 1. A flagged row is overwritten before the flush
  // ends, so a line with flush_count at 0 holds no flag.
  function automatic logic [ROW_WIDTH:0] age(input logic [ROW_WIDTH-1:0] write_row, input int row);
    return write_row > ROW_WIDTH'(row) ? (ROW_WIDTH + 1)'(write_row) - (ROW_WIDTH + 1)'(row + 1)
                                       : (ROW_WIDTH + 1)'(write_row) + (ROW_WIDTH + 1)'(ROWS - row - 1);
  endfunction

  always_comb begin
    if (paired && quiet != 5'd0) begin
      `CONTROL(original.staged_flags == 4'd0);
      `CONTROL(original.flush_count == '0 || 6'(original.flush_count) + 6'(quiet) <= 6'(ROWS + 1));
      `CONTROL(survivor.flush_count == '0 || 6'(survivor.flush_count) + 6'(quiet) <= 6'(ROWS + 1));
    end
    if (paired && quiet >= 5'(ROWS + 2)) begin
      `CONTROL(original.ahead_flags == 4'd0);
    end
    if (paired && quiet >= 5'(ROWS + 3)) begin
      `CONTROL(original.out_flags == 4'd0);
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : flush_rows
    always_comb begin
      if (paired) begin
        if (original.line_row[row].flags != 4'd0) begin
          `CONTROL(age(original.write_row, row) + (ROW_WIDTH + 1)'(original.flush_count) >= (ROW_WIDTH + 1)'(ROWS));
        end
        if (survivor.line_row[row].flags != 4'd0) begin
          `CONTROL(age(survivor.write_row, row) + (ROW_WIDTH + 1)'(survivor.flush_count) >= (ROW_WIDTH + 1)'(ROWS));
        end
      end
    end
  end

  // delay 0
  // The original runs through its bypass and leaves its rows empty. The survivor writes every
  // beat into a row and selects that row at the same edge, so the lane that the bypass
  // register holds stands in the row under near_select.
  logic zero_delay;

  assign zero_delay = original_bypass;

  for (genvar row = 0; row < ROWS; row++) begin : bypass_rows
    always_comb begin
      if (settled && zero_delay) begin
        `CONTROL(original.line_row[row].flags == 4'd0);
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : bypass_lanes
    always_comb begin
      if (settled && zero_delay) begin
        `CONTROL(original.flush_count == '0);
        if (original.ahead_flags[lane]) begin
          assert (same(survivor.line_data[lane], original.lane_stage[lane].bypassed));
        end
      end
    end
  end

  // other delays
  // Both lines write and read alike, the survivor's rows moved by distance rows. The
  // distance changes only at delay 0, and a write that leaves delay 0 finds both lines empty.
  // A row's data count only while it holds a flag, and the selects only while a flag is ahead.
  logic [ROW_WIDTH-1:0] distance;

  function automatic logic [ROW_WIDTH-1:0] moved(input logic [ROW_WIDTH-1:0] row, input logic [ROW_WIDTH-1:0] rows);
    logic [ROW_WIDTH:0] sum;
    sum = {1'b0, row} + {1'b0, rows};
    return sum >= (ROW_WIDTH + 1)'(ROWS) ? ROW_WIDTH'(sum - (ROW_WIDTH + 1)'(ROWS)) : ROW_WIDTH'(sum);
  endfunction

  assign distance = survivor.write_row >= original.write_row ? survivor.write_row - original.write_row
                                                             : survivor.write_row + ROW_WIDTH'(ROWS) - original.write_row;

  always_comb begin
    if (settled && !zero_delay) begin
      `CONTROL(survivor.flush_count == original.flush_count);
      if (original.ahead_flags != 4'd0) begin
        `CONTROL(survivor.near_select == moved(original.near_select, distance));
        `CONTROL(survivor.far_select == moved(original.far_select, distance));
      end
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : row_pair
    for (genvar shift = 0; shift < ROWS; shift++) begin : shift_pair
      always_comb begin
        if (settled && !zero_delay && distance == ROW_WIDTH'(shift)) begin
          `CONTROL(survivor.line_row[(row + shift) % ROWS].flags == original.line_row[row].flags);
          if (original.line_row[row].flags != 4'd0) begin
            for (int lane = 0; lane < 4; lane++) begin
              assert (same(survivor.line_row[(row + shift) % ROWS].data[lane], original.line_row[row].data[lane]));
            end
          end
        end
      end
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : line_lanes
    always_comb begin
      if (settled && !zero_delay && original.ahead_flags[lane]) begin
        assert (same(survivor.line_data[lane], original.line_data[lane]));
      end
    end
  end

  // outputs after the release
  // At a local reset edge the original loads its bypass registers and the survivor a row
  // into out_data, with every flag clear. The egress takes a lane's phase only under its flag,
  // so out_data is compared where the flag is set.
  always_comb begin
    if (released) begin
      `CONTROL(survivor_flags == original_flags);
      for (int lane = 0; lane < 4; lane++) begin
        if (original_flags[lane]) begin
          assert (same(survivor_data[lane], original_data[lane]));
        end
      end
    end
  end

  // samples through the bypass, then through the rows after a write, with no reset between
  logic bypass_used = 1'b0;
  logic line_used = 1'b0;

  always_ff @(posedge clk) begin
    if (original.reset_local) begin
      bypass_used <= 1'b0;
      line_used <= 1'b0;
    end else begin
      if (released && zero_delay && original_flags != 4'd0) begin
        bypass_used <= 1'b1;
      end
      if (bypass_used && !zero_delay && original_beats != '0 && original_lanes != 2'd0 && original_flags == 4'hf) begin
        line_used <= 1'b1;
      end
    end
  end

  always_comb begin
    if (!clk) begin
      cover (line_used && distance != '0);
    end
  end

  `undef CONTROL

endmodule
