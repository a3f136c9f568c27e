module write_row_miter (
  input logic             clk,
  input logic             step,
  input logic             reset_in,
  input logic [6:0]       delay_first,
  input logic [6:0]       delay_second,
  input logic [3:0]       in_flags,
  input logic [3:0][11:0] in_data
);

  // as the peaking amplitude line of okabena_dtx sets them
  localparam int ALIGN_DEPTH = 64;
  localparam int DELAY_TERMS = 2;
  localparam int ROWS = DELAY_TERMS * ALIGN_DEPTH / 4 + 1;
  localparam logic SCAN_EN = 1'b0;

  // row of the mutated line that stands where row 0 of the line as in the rtl stands
  localparam int SHIFT = 16;

  localparam int ROW_WIDTH = $clog2(ROWS);

  logic                 bypass;
  logic [1:0]           lanes;
  logic [ROW_WIDTH-1:0] beats;
  logic [ROW_WIDTH-1:0] near_wrap;
  logic [ROW_WIDTH-1:0] far_wrap;
  logic [3:0]       original_flags;
  logic [3:0][11:0] original_data;
  logic [3:0]       survivor_flags;
  logic [3:0][11:0] survivor_data;

  // both lines take the delays as the configuration unit decodes them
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

  dtx_align #(
    .ALIGN_DEPTH (ALIGN_DEPTH),
    .DELAY_TERMS (DELAY_TERMS)
  ) original (
    .clk          (clk),
    .reset_in     (reset_in),
    .scan_en      (SCAN_EN),
    .bypass       (bypass),
    .lanes        (lanes),
    .beats        (beats),
    .near_wrap    (near_wrap),
    .far_wrap     (far_wrap),
    .in_flags     (in_flags),
    .in_data      (in_data),
    .out_flags    (original_flags),
    .out_data     (original_data)
  );

  dtx_align_survivor #(
    .ALIGN_DEPTH (ALIGN_DEPTH),
    .DELAY_TERMS (DELAY_TERMS)
  ) survivor (
    .clk          (clk),
    .reset_in     (reset_in),
    .scan_en      (SCAN_EN),
    .bypass       (bypass),
    .lanes        (lanes),
    .beats        (beats),
    .near_wrap    (near_wrap),
    .far_wrap     (far_wrap),
    .in_flags     (in_flags),
    .in_data      (in_data),
    .out_flags    (survivor_flags),
    .out_data     (survivor_data)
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

  // delays as the configuration unit allows them
  // It refuses an alignment above ALIGN_DEPTH and resets every alignment to 0. With a larger
  // sum near_offset wraps, near_row is no longer taken modulo ROWS and the pairing fails.
  always_comb begin
    assume (delay_first <= 7'(ALIGN_DEPTH));
    assume (delay_second <= 7'(ALIGN_DEPTH));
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
  // The local resets of the two lines may differ at power-up only, and the unit clock runs
  // while they are asserted. The first local reset edge clears the control state and loads
  // staged from the inputs, the second fills every row with the same staged data, and the
  // third loads the output registers from those rows. From then on the mutated line is the
  // line as in the rtl with every row index moved by SHIFT. The assertions below state this
  // pairing register by register, which lets the induction close in four steps.
  logic [1:0] local_edges = 2'd0;
  logic       settled = 1'b0;
  logic       selects_cleared;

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

  always_ff @(posedge original.unit_clk) begin
    selects_cleared <= original.reset_local;
  end

  function automatic logic [5:0] shifted(input logic [5:0] row);
    return row + 6'(SHIFT) >= 6'(ROWS) ? row + 6'(SHIFT) - 6'(ROWS) : row + 6'(SHIFT);
  endfunction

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
      assert (original.write_row < 6'(ROWS));
      assert (survivor.write_row == shifted(original.write_row));
    end
    if (local_edges != 2'd0 && !settled) begin
      assert (original.staged_flags == 4'd0 && original.flush_count == '0);
      assert (original.near_select == '0 && original.far_select == '0);
      assert (survivor.near_select == '0 && survivor.far_select == '0);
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
      if ((local_edges != 2'd0 && !settled) || (settled && selects_cleared)) begin
        assert (original.line_row[row].flags == 4'd0);
      end
      if ((local_edges >= 2'd2 && !settled) || (settled && selects_cleared)) begin
        assert (original.line_row[row].data == original.line_row[0].data);
      end
    end
  end

  // The selects load 0 at every local reset edge and the rotated rows at every other edge.
  // Right after a reset edge every row holds the same data, so the unrotated 0 is harmless.
  always_comb begin
    if (settled) begin
      assert (original.near_select < 6'(ROWS) && original.far_select < 6'(ROWS));
      if (selects_cleared) begin
        assert (original.near_select == '0 && original.far_select == '0);
        assert (survivor.near_select == '0 && survivor.far_select == '0);
      end else begin
        assert (survivor.near_select == shifted(original.near_select));
        assert (survivor.far_select == shifted(original.far_select));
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

  // a sample leaves through the rows of both lines, at least two beats behind its input
  logic [6:0] delay_first_before;
  logic [6:0] delay_second_before;
  logic [3:0] steady_edges = 4'd0;

  always_ff @(posedge clk) begin
    delay_first_before <= delay_first;
    delay_second_before <= delay_second;
    if (delay_first != delay_first_before || delay_second != delay_second_before) begin
      steady_edges <= 4'd0;
    end else if (steady_edges != 4'd15) begin
      steady_edges <= steady_edges + 4'd1;
    end
  end

  always_comb begin
    cover (released && !clk && steady_edges == 4'd15 && delay_first == delay_first_before
           && delay_second == delay_second_before && original.beats >= 6'd2 && original_flags != 4'd0);
  end

endmodule
