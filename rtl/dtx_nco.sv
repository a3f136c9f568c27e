module dtx_nco (
    input  logic        clk,
    input  logic        reset_in,
    input  logic        scan_en,
    input  logic        nco_fcw_load,
    input  logic        nco_phase_load,
    input  logic [31:0] nco_value,
    output logic [47:0] carrier
);

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset_in;
  end

  // load gate
  logic load_clk;

  dtx_clock_gate u_load_gate (
      .clk        (clk),
      .enable     (reset_local | nco_fcw_load | nco_phase_load),
      .test_enable(scan_en),
      .gated_clk  (load_clk)
  );

  // accumulator, two cycles behind the input register
  // The step 4 F leaves the two low bits alone, so only a phase load changes them.
  logic [31:2] accumulator_high;
  logic [1:0] accumulator_low;
  logic [31:0] accumulator;
  logic [31:0] fcw;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      accumulator_high <= 30'd0;
    end else if (nco_phase_load) begin
      accumulator_high <= nco_value[31:2];
    end else begin
      accumulator_high <= accumulator_high + fcw[29:0];
    end
  end

  always_ff @(posedge load_clk) begin
    if (reset_local) begin
      accumulator_low <= 2'd0;
      fcw <= 32'd0;
    end else begin
      if (nco_phase_load) begin
        accumulator_low <= nco_value[1:0];
      end
      if (nco_fcw_load) begin
        fcw <= nco_value;
      end
    end
  end

  assign accumulator = {accumulator_high, accumulator_low};

  // lane offsets (k - 44) F, one edge after the word
  logic offset_enable;
  logic offset_clk;
  logic [3:0][31:0] lane_offset;

  always_ff @(posedge clk) begin
    offset_enable <= reset_local | nco_fcw_load;
  end

  dtx_clock_gate u_offset_gate (
      .clk        (clk),
      .enable     (reset_local | offset_enable),
      .test_enable(scan_en),
      .gated_clk  (offset_clk)
  );

  always_ff @(posedge offset_clk) begin
    lane_offset[0] <= 32'd0 - ((fcw << 5) + (fcw << 3) + (fcw << 2));
    lane_offset[1] <= 32'd0 - ((fcw << 5) + (fcw << 3) + (fcw << 1) + fcw);
    lane_offset[2] <= 32'd0 - ((fcw << 5) + (fcw << 3) + (fcw << 1));
    lane_offset[3] <= 32'd0 - ((fcw << 5) + (fcw << 3) + fcw);
  end

  // The carrier of the beat at n is formed at n + 14 from A(n + 11) - 44 F,
  // which avoids a delay line. It is exact because a packet is accepted only
  // B cycles after the last beat, so no load falls between n and n + 11.
  logic [3:0][31:0] lane_phase;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign lane_phase[lane] = accumulator + lane_offset[lane];

    always_ff @(posedge clk) begin
      carrier[12*lane+:12] <= lane_phase[lane][31:20];
    end
  end

endmodule
