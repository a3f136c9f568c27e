/* verilator lint_off DECLFILENAME */
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic state;

  // set wins when both are low, as in the cell's liberty view
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule

// the same flop in the SLVT flavour, which timing repair may pick
module DFFASRHQNx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule

// the same flop in the RVT flavour, which timing repair may pick
module DFFASRHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic state;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state <= 1'b1;
    end else if (!RESETN) begin
      state <= 1'b0;
    end else begin
      state <= D;
    end
  end

  assign QN = ~state;

endmodule
