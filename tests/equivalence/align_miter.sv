module align_miter (
  input logic             clk,
  input logic             step,
  input logic             reset_in,
  input logic [6:0]       delay_first,
  input logic [6:0]       delay_second,
  input logic [3:0]       in_flags,
  input logic [3:0][11:0] in_data
);

  // as the main amplitude line of okabena_dtx sets them
  localparam int ALIGN_DEPTH = 64;
  localparam int ROWS = ALIGN_DEPTH / 4 + 1;
  localparam logic SCAN_EN = 1'b0;

  localparam int ROW_WIDTH = $clog2(ROWS);

  logic [3:0]           released_flags;
  logic [3:0][11:0]     released_data;
  logic [3:0]           revised_flags;
  logic [3:0][11:0]     revised_data;
  logic                 bypass;
  logic [1:0]           lanes;
  logic [ROW_WIDTH-1:0] beats;
  logic [ROW_WIDTH-1:0] near_wrap;
  logic [ROW_WIDTH-1:0] far_wrap;

  dtx_align_released #(
    .ALIGN_DEPTH (ALIGN_DEPTH),
    .DELAY_TERMS (1)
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
    .DELAY_TERMS (1)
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
    .ALIGN_DEPTH   (ALIGN_DEPTH),
    .DELAY_TERMS   (1),
    .QUIET_BYPASS  (1'b1)
  ) revised (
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
    .out_flags    (revised_flags),
    .out_data     (revised_data)
  );

  // solver step
  // The step_ registers are moved onto the solver's own step by the script (formalff -clk2ff),
  // because the frontend has no global clock.
  logic step_first = 1'b1;
  logic step_clk_before;
  logic step_pins_apart;

  always_ff @(posedge step) begin
    step_first <= 1'b0;
    step_clk_before <= clk;
    step_pins_apart <= revised.row_input != revised.staged_data;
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

  // delays as the configuration unit holds them
  // It refuses an alignment above ALIGN_DEPTH, and the line's wrap sums hold only up to that
  // delay. The configuration miter proves the bound after every edge.
  always_comb begin
    assume ({1'b0, delay_first} + {1'b0, delay_second} <= 8'(ALIGN_DEPTH));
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

  // the edge is reached with the row data pins of the two units apart
  always_comb begin
    cover (!step_first && clk && step_pins_apart);
  end

endmodule
