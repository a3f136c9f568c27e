module align_r32_miter (
  input logic             clk,
  input logic             step,
  input logic             reset_in,
  input logic [6:0]       align_main_ap,
  input logic [6:0]       align_peak_ap,
  input logic [6:0]       align_peak_main,
  input logic             peak_amp_next_load,
  input logic             peak_amp_next_enable,
  input logic [6:0]       next_peak_ap,
  input logic [6:0]       next_peak_main,
  input logic [3:0]       main_amp_flags,
  input logic [3:0][11:0] main_amp_data,
  input logic [3:0]       peak_phase_flags,
  input logic [3:0][11:0] peak_phase_data,
  input logic [3:0]       peak_amp_flags,
  input logic [3:0][11:0] peak_amp_data
);

  // as okabena_dtx sets them
  localparam int ALIGN_DEPTH = 64;

  // solver step
  // The step_ registers are moved onto the solver's own step by the script (formalff -clk2ff),
  // because the frontend has no global clock.
  logic       step_first = 1'b1;
  logic       step_clk_before;
  logic [2:0] step_wrapped;
  logic [2:0] wrapped;
  logic       step_loaded;
  logic [6:0] step_peak_ap;
  logic [6:0] step_peak_main;
  logic [5:0] step_peak_beats;
  logic       loaded;
  logic       cleared;

  assign loaded = peak_amp_next_load & peak_amp_next_enable;
  assign cleared = peak_amp_line.revised.reset_local;

  always_ff @(posedge step) begin
    step_first <= 1'b0;
    step_clk_before <= clk;
    step_wrapped <= wrapped;
    step_loaded <= loaded;
    step_peak_ap <= cleared ? 7'd0 : loaded ? next_peak_ap : align_peak_ap;
    step_peak_main <= cleared ? 7'd0 : loaded ? next_peak_main : align_peak_main;
    step_peak_beats <= peak_amp_line.beats;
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

  // alignments as the configuration unit holds them
  // It refuses a value above ALIGN_DEPTH, which the configuration miter proves after every edge.
  always_comb begin
    assume (align_main_ap <= 7'(ALIGN_DEPTH));
    assume (align_peak_ap <= 7'(ALIGN_DEPTH));
    assume (align_peak_main <= 7'(ALIGN_DEPTH));
    assume (next_peak_ap <= 7'(ALIGN_DEPTH));
    assume (next_peak_main <= 7'(ALIGN_DEPTH));
  end

  // peaking alignments after the edge
  // The configuration unit loads the peak_amp_* registers with the next terms at the edge at
  // which the line's pointers load, with the decode of 0 where its local reset is asserted,
  // which is where the line's is, and holds them otherwise. The alignments after the edge
  // therefore set the terms against which the pointers are checked.
  always_comb begin
    if (!step_first) begin
      assume (align_peak_ap == step_peak_ap);
      assume (align_peak_main == step_peak_main);
    end
  end

  // the three lines, wired as in the top
  align_r32_pair #(
    .ALIGN_DEPTH  (ALIGN_DEPTH),
    .DELAY_TERMS  (1),
    .QUIET_BYPASS (1'b1)
  ) main_amp_line (
    .clk          (clk),
    .step_first   (step_first),
    .reset_in     (reset_in),
    .delay_first  (align_main_ap),
    .delay_second (7'd0),
    .next_load    (1'b0),
    .next_enable  (1'b0),
    .next_first   (7'd0),
    .next_second  (7'd0),
    .in_flags     (main_amp_flags),
    .in_data      (main_amp_data),
    .wrapped      (wrapped[0])
  );

  align_r32_pair #(
    .ALIGN_DEPTH  (ALIGN_DEPTH),
    .DELAY_TERMS  (1),
    .QUIET_BYPASS (1'b0)
  ) peak_phase_line (
    .clk          (clk),
    .step_first   (step_first),
    .reset_in     (reset_in),
    .delay_first  (align_peak_main),
    .delay_second (7'd0),
    .next_load    (1'b0),
    .next_enable  (1'b0),
    .next_first   (7'd0),
    .next_second  (7'd0),
    .in_flags     (peak_phase_flags),
    .in_data      (peak_phase_data),
    .wrapped      (wrapped[1])
  );

  align_r32_pair #(
    .ALIGN_DEPTH  (ALIGN_DEPTH),
    .DELAY_TERMS  (2),
    .QUIET_BYPASS (1'b0),
    .ROW_POINTERS (1'b1)
  ) peak_amp_line (
    .clk          (clk),
    .step_first   (step_first),
    .reset_in     (reset_in),
    .delay_first  (align_peak_main),
    .delay_second (align_peak_ap),
    .next_load    (peak_amp_next_load),
    .next_enable  (peak_amp_next_enable),
    .next_first   (next_peak_main),
    .next_second  (next_peak_ap),
    .in_flags     (peak_amp_flags),
    .in_data      (peak_amp_data),
    .wrapped      (wrapped[2])
  );

  // each line reaches the edge with the flags of both rows taken across the wrap
  for (genvar line = 0; line < 3; line++) begin : line_cover
    always_comb begin
      cover (!step_first && clk && step_wrapped[line]);
    end
  end

  // the peaking amplitude line's pointers load at the edge with terms other than those before it
  always_comb begin
    cover (!step_first && clk && step_loaded && peak_amp_line.beats != step_peak_beats);
  end

endmodule

module align_r32_pair #(
  parameter int ALIGN_DEPTH = 64,
  parameter int DELAY_TERMS = 1,
  parameter bit QUIET_BYPASS = 1'b0,
  parameter bit ROW_POINTERS = 1'b0,
  localparam int ROWS = DELAY_TERMS * ALIGN_DEPTH / 4 + 1,
  localparam int ROW_WIDTH = $clog2(ROWS)
) (
  input logic             clk,
  input logic             step_first,
  input logic             reset_in,
  input logic [6:0]       delay_first,
  input logic [6:0]       delay_second,
  input logic             next_load,
  input logic             next_enable,
  input logic [6:0]       next_first,
  input logic [6:0]       next_second,
  input logic [3:0]       in_flags,
  input logic [3:0][11:0] in_data,
  output logic            wrapped
);

  localparam logic SCAN_EN = 1'b0;

  logic [3:0]           released_flags;
  logic [3:0][11:0]     released_data;
  logic [3:0]           revised_flags;
  logic [3:0][11:0]     revised_data;
  logic                 bypass;
  logic [1:0]           lanes;
  logic [ROW_WIDTH-1:0] beats;
  logic [ROW_WIDTH-1:0] near_wrap;
  logic [ROW_WIDTH-1:0] far_wrap;
  logic [ROW_WIDTH-1:0] next_beats;
  logic [ROW_WIDTH-1:0] next_near_wrap;
  logic [ROW_WIDTH-1:0] next_far_wrap;

  dtx_align_r32 #(
    .ALIGN_DEPTH  (ALIGN_DEPTH),
    .DELAY_TERMS  (DELAY_TERMS),
    .QUIET_BYPASS (QUIET_BYPASS)
  ) released (
    .clk          (clk),
    .reset_in     (reset_in),
    .scan_en      (SCAN_EN),
    .delay_first  (delay_first),
    .delay_second (delay_second),
    .in_flags     (in_flags),
    .in_data      (in_data),
    .out_flags    (released_flags),
    .out_data     (released_data)
  );

  // the revised line takes the delays as the configuration unit decodes them
  dtx_align_decode #(
    .ALIGN_DEPTH (ALIGN_DEPTH),
    .DELAY_TERMS (DELAY_TERMS)
  ) decode (
    .delay_first  (delay_first),
    .delay_second (delay_second),
    .bypass       (bypass),
    .lanes        (lanes),
    .beats        (beats),
    .near_wrap    (near_wrap),
    .far_wrap     (far_wrap)
  );

  // the terms that the configuration unit loads at a write
  dtx_align_decode #(
    .ALIGN_DEPTH (ALIGN_DEPTH),
    .DELAY_TERMS (DELAY_TERMS)
  ) next_decode (
    .delay_first  (next_first),
    .delay_second (next_second),
    .bypass       (),
    .lanes        (),
    .beats        (next_beats),
    .near_wrap    (next_near_wrap),
    .far_wrap     (next_far_wrap)
  );

  dtx_align #(
    .ALIGN_DEPTH  (ALIGN_DEPTH),
    .DELAY_TERMS  (DELAY_TERMS),
    .QUIET_BYPASS (QUIET_BYPASS),
    .ROW_POINTERS (ROW_POINTERS)
  ) revised (
    .clk            (clk),
    .reset_in       (reset_in),
    .scan_en        (SCAN_EN),
    .bypass         (bypass),
    .lanes          (lanes),
    .beats          (beats),
    .near_wrap      (near_wrap),
    .far_wrap       (far_wrap),
    .next_load      (next_load),
    .next_enable    (next_enable),
    .next_beats     (next_beats),
    .next_near_wrap (next_near_wrap),
    .next_far_wrap  (next_far_wrap),
    .in_flags       (in_flags),
    .in_data        (in_data),
    .out_flags      (revised_flags),
    .out_data       (revised_data)
  );

  // row pointers
  // The row pointer proof (make align-pointer-proof) shows that from reset each pointer equals
  // the row that write_row and the terms give, and that write_row stays below ROWS. The start
  // holds both, and the pointers must give the rows of the terms after the edge.
  if (ROW_POINTERS) begin : pointer_pair
    always_comb begin
      if (step_first) begin
        assume (revised.write_row < ROW_WIDTH'(ROWS));
        assume (revised.row_pointers.near_pointer == revised.near_row);
        assume (revised.row_pointers.far_pointer == revised.far_row);
      end else begin
        assert (revised.row_pointers.near_pointer == revised.near_row);
        assert (revised.row_pointers.far_pointer == revised.far_row);
      end
    end
  end

  // register pairs
  // Every register starts equal to its twin at the first step and must be equal again after
  // the edge. The start is free otherwise, so the edge stands for every edge of every run.
  always_comb begin
    if (step_first) begin
      assume (revised.reset_local == released.reset_local);
      assume (revised.staged_flags == released.staged_flags);
      assume (revised.ahead_flags == released.ahead_flags);
      assume (revised.out_flags == released.out_flags);
      assume (revised.write_row == released.write_row);
      assume (revised.flush_count == released.flush_count);
      assume (revised.near_select == released.near_select);
      assume (revised.far_select == released.far_select);
    end else begin
      assert (revised.reset_local == released.reset_local);
      assert (revised.staged_flags == released.staged_flags);
      assert (revised.ahead_flags == released.ahead_flags);
      assert (revised.out_flags == released.out_flags);
      assert (revised.write_row == released.write_row);
      assert (revised.flush_count == released.flush_count);
      assert (revised.near_select == released.near_select);
      assert (revised.far_select == released.far_select);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_pair
    always_comb begin
      if (step_first) begin
        assume (revised.lane_stage[lane].staged == released.lane_stage[lane].staged);
        assume (revised.lane_stage[lane].bypassed == released.lane_stage[lane].bypassed);
        assume (revised.lane_stage[lane].aligned == released.lane_stage[lane].aligned);
      end else begin
        assert (revised.lane_stage[lane].staged == released.lane_stage[lane].staged);
        assert (revised.lane_stage[lane].bypassed == released.lane_stage[lane].bypassed);
        assert (revised.lane_stage[lane].aligned == released.lane_stage[lane].aligned);
      end
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : row_pair
    always_comb begin
      if (step_first) begin
        assume (revised.line_row[row].flags == released.line_row[row].flags);
        assume (revised.line_row[row].data == released.line_row[row].data);
      end else begin
        assert (revised.line_row[row].flags == released.line_row[row].flags);
        assert (revised.line_row[row].data == released.line_row[row].data);
      end
    end
  end

  // outputs after the edge
  always_comb begin
    if (!step_first) begin
      assert (revised_flags == released_flags);
      assert (revised_data == released_data);
    end
  end

  // flags of both rows behind a wrap ahead of the rotation
  assign wrapped = revised.near_offset[ROW_WIDTH] && revised.far_offset[ROW_WIDTH] && revised.lanes != 2'd0
                   && revised.near_flags != 4'd0 && revised.far_flags != 4'd0;

endmodule
