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
    output logic [11:0] out_angle,
    output logic        out_angle_valid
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

  // Sustained traffic holds every valid high, so the chain is clocked only
  // when a change enters or moves along it.
  logic valid_clk;

  dtx_clock_gate u_valid_gate (
      .clk        (unit_clk),
      .enable     (reset_local | ({valid[10:2], in_valid} != valid)),
      .test_enable(scan_en),
      .gated_clk  (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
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
  logic [9:2][12:0] negative_reg;
  logic [9:2] fold_reg;
  logic [15:0] x_fold;
  logic [16:0] y_fold;
  logic fold;

  always_ff @(posedge stage_clk[2]) begin
    if (in_i[15]) begin
      x_fold <= 16'd0 - in_i;
      y_fold <= 17'd0 - {in_q[15], in_q};
    end else begin
      x_fold <= in_i;
      y_fold <= {in_q[15], in_q};
    end
    fold <= in_i[15];
  end

  assign x_reg[2] = {2'd0, x_fold, 6'd0};
  assign y_reg[2] = {y_fold[16], y_fold, 6'd0};
  assign negative_reg[2] = '0;
  assign fold_reg[2] = fold;

  // vectoring iterations, two a stage
  // y keeps only the bits of its range after the stage's last iteration i.
  // The residual angle is then below atan(2^-i), so abs(y) < x * 2^-i with x
  // below 4.9e6, and the upper bits are copies of the sign. Stages 3 and 4 are
  // one bit narrower still, as abs(y) stays within 2^21 through iteration 1
  // and within 506,380 after iteration 3.
  for (genvar stage = 3; stage <= 9; stage++) begin : g_iteration
    localparam int FIRST = 2 * (stage - 3);
    localparam int LAST = (stage == 9) ? 12 : FIRST + 1;
    localparam int Y_WIDTH = (stage == 3) ? 22 : (stage == 4) ? 20 : 24 - LAST;

    logic signed [23:0] x_next;
    logic signed [23:0] y_next;
    logic [LAST:0] negative_next;
    logic signed [23:0] x_shifted;
    logic signed [23:0] y_shifted;

    always_comb begin
      x_next = signed'(x_reg[stage-1]);
      y_next = signed'(y_reg[stage-1]);
      negative_next = negative_reg[stage-1][LAST:0];
      for (int i = FIRST; i <= LAST; i++) begin
        x_shifted = x_next >>> i;
        y_shifted = y_next >>> i;
        negative_next[i] = y_next[23];
        if (y_next[23]) begin
          x_next = x_next - y_shifted;
          y_next = y_next + x_shifted;
        end else begin
          x_next = x_next + y_shifted;
          y_next = y_next - x_shifted;
        end
      end
    end

    logic [LAST:0] negative_stage;
    logic fold_stage;

    always_ff @(posedge stage_clk[stage]) begin
      negative_stage <= negative_next;
      fold_stage <= fold_reg[stage-1];
    end

    assign negative_reg[stage] = 13'(negative_stage);
    assign fold_reg[stage] = fold_stage;

    // iterations 0 and 1 leave x below 2^23 and the five low bits of x and y at zero
    if (stage == 3) begin : g_first
      logic [22:5] x_stage;
      logic [Y_WIDTH-1:5] y_stage;

      always_ff @(posedge stage_clk[stage]) begin
        x_stage <= x_next[22:5];
        y_stage <= y_next[Y_WIDTH-1:5];
      end

      assign x_reg[stage] = {1'b0, x_stage, 5'd0};
      assign y_reg[stage] = {{(24 - Y_WIDTH){y_stage[Y_WIDTH-1]}}, y_stage, 5'd0};
    end else begin : g_later
      // x never reaches 2^23, so its top bit is not stored
      logic [22:0] x_stage;

      always_ff @(posedge stage_clk[stage]) begin
        x_stage <= x_next[22:0];
      end

      assign x_reg[stage] = {1'b0, x_stage};

      // y is not needed after the last iteration
      if (stage < 9) begin : g_y
        logic [Y_WIDTH-1:0] y_stage;

        always_ff @(posedge stage_clk[stage]) begin
          y_stage <= y_next[Y_WIDTH-1:0];
        end

        assign y_reg[stage] = {{(24 - Y_WIDTH){y_stage[Y_WIDTH-1]}}, y_stage};
      end
    end
  end

  // gain product and phase rounding
  // The angle is not carried through the iterations, only the fold and one bit
  // for each iteration in which y was negative. The angle, fold * 2^17 plus the
  // sum of +-ATAN[i], is formed here as the sum of every ATAN[i] less twice
  // those of the negative iterations.
  logic [17:0] angle_base;
  logic [17:0] angle_negative;
  logic [13:0] product_high;

  always_comb begin
    angle_base = {fold_reg[9], 17'd32};
    angle_negative = '0;
    for (int i = 0; i <= 12; i++) begin
      angle_base = angle_base + ATAN[i];
      angle_negative = angle_negative + ({18{negative_reg[9][i]}} & (ATAN[i] << 1));
    end
  end

  // The phase code is not registered here. The split writes it into its slot
  // ring on the stage-10 edge, which is the edge that loads product_high.
  assign out_angle = 12'((angle_base - angle_negative) >> 6);
  assign out_angle_valid = valid[9];

  // x stays below 4.9e6, so the product needs 14 bits
  always_ff @(posedge stage_clk[10]) begin
    product_high <= 14'((37'(x_reg[9]) * GAIN) >> 22);
  end

  // amplitude rounding and saturation
  logic [15:0] amp_rounded;

  assign amp_rounded = ({2'b0, product_high} + 16'd1) >> 1;

  always_ff @(posedge stage_clk[11]) begin
    if (amp_rounded > 16'd4095) begin
      out_amp <= 12'd4095;
    end else begin
      out_amp <= amp_rounded[11:0];
    end
  end

endmodule
