module dtx_cordic (
    input  logic        clk,
    input  logic        reset_in,
    input  logic        scan_en,
    input  logic        in_ahead,
    input  logic        in_valid,
    input  logic [15:0] in_i,
    input  logic [15:0] in_q,
    output logic        out_ahead,
    output logic        out_valid,
    output logic [11:0] out_amp,
    output logic [11:0] out_phase
);

  localparam logic [12:0][17:0] ATAN = {
    18'd10, 18'd20, 18'd41, 18'd81, 18'd163, 18'd326, 18'd652,
    18'd1303, 18'd2604, 18'd5188, 18'd10221, 18'd19344, 18'd32768
  };
  localparam logic [13:0] GAIN = 14'd9949;

  // local reset and unit gate
  logic reset_local;
  logic unit_enable;
  logic unit_clk;
  logic [11:2] valid;

  always_ff @(posedge clk) begin
    reset_local <= reset_in;
  end

  always_ff @(posedge clk) begin
    unit_enable <= reset_in | in_ahead | in_valid | (|valid[10:2]);
  end

  dtx_clock_gate u_unit_gate (
      .clk        (clk),
      .enable     (unit_enable),
      .test_enable(scan_en),
      .gated_clk  (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (reset_local) begin
      valid <= '0;
    end else begin
      valid <= {valid[10:2], in_valid};
    end
  end

  assign out_ahead = valid[10];
  assign out_valid = valid[11];

  // stage gates
  logic [11:2] stage_enable;
  logic [11:2] stage_clk;

  assign stage_enable = {valid[10:2], in_valid} | {10{reset_local}};

  for (genvar stage = 2; stage <= 11; stage++) begin : g_stage_gate
    dtx_clock_gate u_gate (
        .clk        (unit_clk),
        .enable     (stage_enable[stage]),
        .test_enable(scan_en),
        .gated_clk  (stage_clk[stage])
    );
  end

  // quadrant fold
  logic [9:2][23:0] x_reg;
  logic [8:2][23:0] y_reg;
  logic [9:2][17:0] z_reg;
  logic [23:0] i_scaled;
  logic [23:0] q_scaled;
  logic [23:0] x_fold;
  logic [23:0] y_fold;
  logic z_fold;

  assign i_scaled = {{2{in_i[15]}}, in_i, 6'd0};
  assign q_scaled = {{2{in_q[15]}}, in_q, 6'd0};

  always_ff @(posedge stage_clk[2]) begin
    if (in_i[15]) begin
      x_fold <= 24'd0 - i_scaled;
      y_fold <= 24'd0 - q_scaled;
    end else begin
      x_fold <= i_scaled;
      y_fold <= q_scaled;
    end
    z_fold <= in_i[15];
  end

  assign x_reg[2] = x_fold;
  assign y_reg[2] = y_fold;
  assign z_reg[2] = {z_fold, 17'd0};

  // vectoring iterations, two a stage
  for (genvar stage = 3; stage <= 9; stage++) begin : g_iteration
    localparam int FIRST = 2 * (stage - 3);
    localparam int LAST = (stage == 9) ? 12 : FIRST + 1;

    logic signed [23:0] x_next;
    logic signed [23:0] y_next;
    logic [17:0] z_next;
    logic signed [23:0] x_shifted;
    logic signed [23:0] y_shifted;

    always_comb begin
      x_next = signed'(x_reg[stage-1]);
      y_next = signed'(y_reg[stage-1]);
      z_next = z_reg[stage-1];
      for (int i = FIRST; i <= LAST; i++) begin
        x_shifted = x_next >>> i;
        y_shifted = y_next >>> i;
        if (y_next[23]) begin
          x_next = x_next - y_shifted;
          y_next = y_next + x_shifted;
          z_next = z_next - ATAN[i];
        end else begin
          x_next = x_next + y_shifted;
          y_next = y_next - x_shifted;
          z_next = z_next + ATAN[i];
        end
      end
    end

    logic [23:0] x_stage;
    logic [17:0] z_stage;

    always_ff @(posedge stage_clk[stage]) begin
      x_stage <= x_next;
      z_stage <= z_next;
    end

    assign x_reg[stage] = x_stage;
    assign z_reg[stage] = z_stage;

    // y is not needed after the last iteration
    if (stage < 9) begin : g_y
      logic [23:0] y_stage;

      always_ff @(posedge stage_clk[stage]) begin
        y_stage <= y_next;
      end

      assign y_reg[stage] = y_stage;
    end
  end

  // gain product and phase rounding
  logic [14:0] product_high;
  logic [11:0] phase_code;

  always_ff @(posedge stage_clk[10]) begin
    product_high <= 15'((37'(x_reg[9]) * GAIN) >> 22);
    phase_code <= 12'((z_reg[9] + 18'd32) >> 6);
  end

  // amplitude rounding and saturation
  logic [15:0] amp_rounded;

  assign amp_rounded = ({1'b0, product_high} + 16'd1) >> 1;

  always_ff @(posedge stage_clk[11]) begin
    if (amp_rounded > 16'd4095) begin
      out_amp <= 12'd4095;
    end else begin
      out_amp <= amp_rounded[11:0];
    end
    out_phase <= phase_code;
  end

endmodule
