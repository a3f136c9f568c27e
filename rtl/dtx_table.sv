module dtx_table (
  input  logic        clk,
  input  logic        group_clk,
  input  logic        reset_in,
  input  logic        scan_en,
  input  logic        in_active,
  input  logic [11:0] in_code,
  input  logic        cfg_open,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_index,
  input  logic [55:0] cfg_wdata,
  output logic        busy,
  output logic [55:0] read_data,
  output logic        correction_active,
  output logic [11:0] phase_correction,
  output logic        amp_active,
  output logic [11:0] amp,
  output logic        amp_clip,
  output logic        stage_12_active
);

  logic               reset_local;
  logic               ram_ce;
  logic               ram_we;
  logic               read_13;
  logic               read_14;
  logic               active_12;
  logic               active_13;
  logic               active_14;
  logic               address_clk;
  logic               write_clk;
  logic               fraction_clk;
  logic               interpolate_clk;
  logic               saturate_clk;
  logic               capture_clk;
  logic [7:0]         ram_addr;
  logic [55:0]        ram_wdata;
  logic [55:0]        ram_rdata;
  logic [3:0]         fraction_12;
  logic [3:0]         fraction_13;
  logic signed [17:0] fraction;
  logic signed [17:0] amp_value;
  logic signed [17:0] amp_slope;
  logic signed [17:0] phase_value;
  logic signed [17:0] phase_slope;
  logic [14:0]        amp_sum;
  logic [11:0]        phase_sum;
  logic [14:0]        amp_14;
  logic [11:0]        amp_saturated;

  always_ff @(posedge clk) begin
    reset_local <= reset_in;
  end

  // stage valids and access control
  always_ff @(posedge group_clk) begin
    if (reset_local) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      read_13 <= 1'b0;
      read_14 <= 1'b0;
      active_12 <= 1'b0;
      active_13 <= 1'b0;
      active_14 <= 1'b0;
      amp_active <= 1'b0;
    end else begin
      ram_ce <= in_active | cfg_open;
      ram_we <= cfg_open & cfg_we;
      read_13 <= cfg_open & ~cfg_we;
      read_14 <= read_13;
      active_12 <= in_active;
      active_13 <= active_12;
      active_14 <= active_13;
      amp_active <= active_14;
    end
  end

  assign correction_active = active_14;
  assign stage_12_active = active_12;
  assign busy = reset_local | cfg_open | in_active | ram_ce | active_13 | active_14 | amp_active | read_14;

  // address registers at the ram pins
  dtx_clock_gate address_gate (
    .clk         (group_clk),
    .enable      (reset_local | in_active | cfg_open),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    ram_addr <= cfg_open ? cfg_index : in_code[11:4];
    fraction_12 <= in_code[3:0];
  end

  dtx_clock_gate write_gate (
    .clk         (group_clk),
    .enable      (reset_local | (cfg_open & cfg_we)),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_wdata <= cfg_wdata;
  end

  dtx_table_ram ram (
    .clk   (group_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // read capture for the configuration unit
  dtx_clock_gate capture_gate (
    .clk         (group_clk),
    .enable      (reset_local | read_14),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= ram_rdata;
  end

  // fraction beside the ram read
  dtx_clock_gate fraction_gate (
    .clk         (group_clk),
    .enable      (reset_local | active_12),
    .test_enable (scan_en),
    .gated_clk   (fraction_clk)
  );

  always_ff @(posedge fraction_clk) begin
    fraction_13 <= fraction_12;
  end

  // interpolation
  assign fraction = {14'd0, fraction_13};
  assign amp_value = {{4{ram_rdata[55]}}, ram_rdata[55:42]};
  assign amp_slope = {{4{ram_rdata[41]}}, ram_rdata[41:28]};
  assign phase_value = {{4{ram_rdata[27]}}, ram_rdata[27:14]};
  assign phase_slope = {{4{ram_rdata[13]}}, ram_rdata[13:0]};
  assign amp_sum = 15'(amp_value + ((amp_slope * fraction + 18'sd8) >>> 4));
  assign phase_sum = 12'(phase_value + ((phase_slope * fraction + 18'sd8) >>> 4));

  dtx_clock_gate interpolate_gate (
    .clk         (group_clk),
    .enable      (reset_local | active_13),
    .test_enable (scan_en),
    .gated_clk   (interpolate_clk)
  );

  always_ff @(posedge interpolate_clk) begin
    amp_14 <= amp_sum;
    phase_correction <= phase_sum;
  end

  // amplitude saturation
  always_comb begin
    if (amp_14[14]) begin
      amp_saturated = 12'd0;
    end else if (amp_14[13:12] != 2'b00) begin
      amp_saturated = 12'd4095;
    end else begin
      amp_saturated = amp_14[11:0];
    end
  end

  // clip of a lane that holds a sample
  assign amp_clip = active_14 & (amp_14[14] | (amp_14[13:12] != 2'b00));

  dtx_clock_gate saturate_gate (
    .clk         (group_clk),
    .enable      (reset_local | active_14),
    .test_enable (scan_en),
    .gated_clk   (saturate_clk)
  );

  always_ff @(posedge saturate_clk) begin
    amp <= amp_saturated;
  end

endmodule
