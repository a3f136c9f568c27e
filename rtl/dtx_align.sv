module dtx_align #(
  parameter int ALIGN_DEPTH = 64,
  parameter int DELAY_TERMS = 1,
  parameter bit QUIET_BYPASS = 1'b0,
  parameter bit ROW_POINTERS = 1'b0,
  localparam int ROWS = DELAY_TERMS * ALIGN_DEPTH / 4 + 1,
  localparam int ROW_WIDTH = $clog2(ROWS)
) (
  input  logic                 clk,
  input  logic                 reset_in,
  input  logic                 scan_en,
  input  logic                 bypass,
  input  logic [1:0]           lanes,
  input  logic [ROW_WIDTH-1:0] beats,
  input  logic [ROW_WIDTH-1:0] near_wrap,
  input  logic [ROW_WIDTH-1:0] far_wrap,
  input  logic                 next_load,
  input  logic                 next_enable,
  input  logic [ROW_WIDTH-1:0] next_beats,
  input  logic [ROW_WIDTH-1:0] next_near_wrap,
  input  logic [ROW_WIDTH-1:0] next_far_wrap,
  input  logic [3:0]           in_flags,
  input  logic [3:0][11:0]     in_data,
  output logic [3:0]           out_flags,
  output logic [3:0][11:0]     out_data
);

  localparam int COUNT_WIDTH = $clog2(ROWS + 1);

  logic                   reset_local;
  logic                   unit_clk;
  logic                   line_active;
  logic [3:0]             staged_flags;
  logic [3:0][11:0]       staged_data;
  logic [3:0][11:0]       bypass_data;
  logic [3:0][11:0]       row_input;
  logic [3:0]             ahead_flags;
  logic [3:0]             line_flags;
  logic [3:0]             near_flags;
  logic [3:0]             far_flags;
  logic [3:0][11:0]       near_data;
  logic [3:0][11:0]       far_data;
  logic [3:0][11:0]       line_data;
  logic [ROW_WIDTH-1:0]   write_row;
  logic [ROW_WIDTH-1:0]   near_row;
  logic [ROW_WIDTH-1:0]   far_row;
  logic [ROW_WIDTH-1:0]   near_flag_row;
  logic [ROW_WIDTH-1:0]   far_flag_row;
  logic [ROW_WIDTH-1:0]   near_select;
  logic [ROW_WIDTH-1:0]   far_select;
  logic [ROW_WIDTH:0]     near_offset;
  logic [ROW_WIDTH:0]     far_offset;
  logic [COUNT_WIDTH-1:0] flush_count;
  logic [3:0]             row_flags [ROWS];
  logic [3:0][11:0]       row_data [ROWS];

  always_ff @(posedge clk) begin
    reset_local <= reset_in;
  end

  // the line runs until every row has been written once after its last flagged row
  assign line_active = !bypass && (staged_flags != 4'd0 || flush_count != '0);

  dtx_clock_gate unit_gate (
    .clk         (clk),
    .enable      (reset_local | (|in_flags) | (|staged_flags) | (|ahead_flags) | (|out_flags) | (flush_count != '0)),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (reset_local) begin
      staged_flags <= 4'd0;
      ahead_flags <= 4'd0;
      out_flags <= 4'd0;
      write_row <= '0;
      flush_count <= '0;
      near_select <= '0;
      far_select <= '0;
    end else begin
      staged_flags <= in_flags;
      ahead_flags <= bypass ? staged_flags : line_flags;
      out_flags <= ahead_flags;
      near_select <= near_flag_row;
      far_select <= far_flag_row;
      if (line_active) begin
        write_row <= write_row == ROW_WIDTH'(ROWS - 1) ? '0 : write_row + 1'b1;
      end
      if (!bypass && staged_flags != 4'd0) begin
        flush_count <= COUNT_WIDTH'(ROWS);
      end else if (flush_count != '0) begin
        flush_count <= flush_count - 1'b1;
      end
    end
  end

  // transport and bypass
  for (genvar lane = 0; lane < 4; lane++) begin : lane_stage
    logic        staged_clk;
    logic        bypass_clk;
    logic        out_clk;
    logic [11:0] staged;
    logic [11:0] bypassed;
    logic [11:0] aligned;

    dtx_clock_gate staged_gate (
      .clk         (unit_clk),
      .enable      (reset_local | in_flags[lane]),
      .test_enable (scan_en),
      .gated_clk   (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
      staged <= in_data[lane];
    end

    assign staged_data[lane] = staged;

    dtx_clock_gate bypass_gate (
      .clk         (unit_clk),
      .enable      (reset_local | (bypass & staged_flags[lane])),
      .test_enable (scan_en),
      .gated_clk   (bypass_clk)
    );

    always_ff @(posedge bypass_clk) begin
      bypassed <= staged_data[lane];
    end

    assign bypass_data[lane] = bypassed;

    dtx_clock_gate out_gate (
      .clk         (unit_clk),
      .enable      (reset_local | ahead_flags[lane]),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk) begin
      aligned <= bypass ? bypass_data[lane] : line_data[lane];
    end

    assign out_data[lane] = aligned;
  end

  // In bypass the rows never load, yet their gates see every edge of the unit clock and
  // their data pins follow every beat. A line with QUIET_BYPASS stops both: a line gate in
  // front of the row gates and the rows' data inputs held at 0, each open in reset.
  logic row_clk;

  if (QUIET_BYPASS) begin : quiet_bypass
    dtx_clock_gate line_gate (
      .clk         (unit_clk),
      .enable      (reset_local | !bypass),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    assign row_input = (reset_local | !bypass) ? staged_data : '0;
  end else begin : open_bypass
    assign row_clk = unit_clk;
    assign row_input = staged_data;
  end

  // line rows
  for (genvar row = 0; row < ROWS; row++) begin : line_row
    logic             flags_clk;
    logic             data_clk;
    logic [3:0]       flags;
    logic [3:0][11:0] data;

    dtx_clock_gate flags_gate (
      .clk         (row_clk),
      .enable      (reset_local | (line_active & (write_row == ROW_WIDTH'(row)))),
      .test_enable (scan_en),
      .gated_clk   (flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      flags <= reset_local ? 4'd0 : staged_flags;
    end

    assign row_flags[row] = flags;

    // rows without a flagged lane keep their old data
    dtx_clock_gate data_gate (
      .clk         (row_clk),
      .enable      (reset_local | (!bypass & (staged_flags != 4'd0) & (write_row == ROW_WIDTH'(row)))),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= row_input;
    end

    assign row_data[row] = data;
  end

  // rows q and q + 1 behind the row written at this edge
  // Both rows are taken from write_row at once, each as a difference or, where that borrows,
  // as a sum with the wrap that the configuration unit decodes. A modulo after the difference
  // and a decrement after the near row would put them in series on the flag paths.
  assign near_offset = {1'b0, write_row} - {1'b0, beats};
  assign far_offset = {1'b0, write_row} - {1'b0, beats} - 1'b1;
  assign near_row = near_offset[ROW_WIDTH] ? write_row + near_wrap : near_offset[ROW_WIDTH-1:0];
  assign far_row = far_offset[ROW_WIDTH] ? write_row + far_wrap : far_offset[ROW_WIDTH-1:0];

  function automatic logic [ROW_WIDTH-1:0] rows_behind(input logic [ROW_WIDTH-1:0] row, input logic [ROW_WIDTH:0] distance,
                                                       input logic [ROW_WIDTH-1:0] wrap);
    logic [ROW_WIDTH:0] difference;
    difference = {1'b0, row} - distance;
    return difference[ROW_WIDTH] ? row + wrap : difference[ROW_WIDTH-1:0];
  endfunction

  // row pointers
  // With ROW_POINTERS the two rows are held in registers that step with write_row, so the
  // flag select starts at a register. A write of the line's terms loads them with the rows
  // that write_row's next value and the new terms give, at the edge that loads the terms.
  if (ROW_POINTERS) begin : row_pointers
    logic                 pointer_clk;
    logic                 pointer_load;
    logic [ROW_WIDTH-1:0] load_row;
    logic [ROW_WIDTH-1:0] near_pointer;
    logic [ROW_WIDTH-1:0] far_pointer;

    // The configuration unit's gate enable opens this gate as well, so that a write reaches
    // the pointers while the unit gate is closed.
    dtx_clock_gate pointer_gate (
      .clk         (clk),
      .enable      (reset_local | next_enable | (|staged_flags) | (flush_count != '0)),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    assign pointer_load = next_load & next_enable;
    assign load_row = !line_active ? write_row : write_row == ROW_WIDTH'(ROWS - 1) ? '0 : write_row + 1'b1;

    // reset leaves write_row at 0 and the terms at the decode of 0 beats
    always_ff @(posedge pointer_clk) begin
      if (reset_local) begin
        near_pointer <= '0;
        far_pointer <= ROW_WIDTH'(ROWS - 1);
      end else if (pointer_load) begin
        near_pointer <= rows_behind(load_row, {1'b0, next_beats}, next_near_wrap);
        far_pointer <= rows_behind(load_row, {1'b0, next_beats} + 1'b1, next_far_wrap);
      end else if (line_active) begin
        near_pointer <= near_pointer == ROW_WIDTH'(ROWS - 1) ? '0 : near_pointer + 1'b1;
        far_pointer <= far_pointer == ROW_WIDTH'(ROWS - 1) ? '0 : far_pointer + 1'b1;
      end
    end

    assign near_flag_row = near_pointer;
    assign far_flag_row = far_pointer;
  end else begin : row_arithmetic
    assign near_flag_row = near_row;
    assign far_flag_row = far_row;
  end

  // flags one edge ahead of the data, so that every data gate has a registered enable
  always_comb begin
    near_flags = beats == '0 ? staged_flags : 4'd0;
    far_flags = 4'd0;
    for (int row = 0; row < ROWS; row++) begin
      if (beats != '0 && near_flag_row == ROW_WIDTH'(row)) begin
        near_flags = row_flags[row];
      end
      if (far_flag_row == ROW_WIDTH'(row)) begin
        far_flags = row_flags[row];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (2'(lane) >= lanes) begin
        line_flags[lane] = near_flags[2'(2'(lane) - lanes)];
      end else begin
        line_flags[lane] = far_flags[2'(2'(lane) - lanes)];
      end
    end
  end

  // beat select and lane rotation
  always_comb begin
    near_data = '0;
    far_data = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (near_select == ROW_WIDTH'(row)) begin
        near_data = row_data[row];
      end
      if (far_select == ROW_WIDTH'(row)) begin
        far_data = row_data[row];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (2'(lane) >= lanes) begin
        line_data[lane] = near_data[2'(2'(lane) - lanes)];
      end else begin
        line_data[lane] = far_data[2'(2'(lane) - lanes)];
      end
    end
  end

endmodule
