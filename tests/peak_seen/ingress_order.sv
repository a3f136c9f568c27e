module ingress_order #(
  parameter bit FROM_RESET = 1'b0,
  parameter int FIRST_CHECKED_EDGE = 2
) (
  input logic         clk,
  input logic         step,
  input logic         reset_in,
  input logic         rst_sync_n,
  input logic         scan_en,
  input logic         bb_valid,
  input logic         bb_cfg,
  input logic [127:0] bb_data
);

  logic         sample_ahead;
  logic         sample_valid;
  logic [127:0] sample_data;
  logic         cfg_ahead;
  logic         cfg_valid;
  logic         cfg_accept;
  logic [71:0]  cfg_word;

  // the window counter that ALIGN_DEPTH sizes drives cfg_accept alone
  dtx_ingress ingress (
    .clk          (clk),
    .reset_in     (reset_in),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .bb_valid     (bb_valid),
    .bb_cfg       (bb_cfg),
    .bb_data      (bb_data),
    .sample_ahead (sample_ahead),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .cfg_ahead    (cfg_ahead),
    .cfg_valid    (cfg_valid),
    .cfg_accept   (cfg_accept),
    .cfg_word     (cfg_word)
  );

  // solver step
  // The step_ registers are moved onto the solver's own step by the script (formalff -clk2ff),
  // because the frontend has no global clock. clk toggles in every step.
  logic step_clk_before;
  logic step_started = 1'b0;

  always_ff @(posedge step) begin
    step_clk_before <= clk;
    step_started <= 1'b1;
  end

  always_comb begin
    assume (clk != step_clk_before);
  end

  // reset state
  // Held after reset_in has been high for two edges from any state. The data registers and
  // the gate latches are left free.
  always_comb begin
    if (FROM_RESET && !step_started) begin
      assume (ingress.reset_local);
      assume (!ingress.valid_captured && !ingress.cfg_captured);
      assume (!ingress.sample_ahead && !ingress.cfg_ahead);
      assume (!ingress.sample_valid && !ingress.cfg_valid && !ingress.cfg_accept);
      assume (ingress.idle_count == ingress.WINDOW_OPEN);
    end
  end

  // packet order as the miter of the peak gate assumes it
  logic [1:0] edges = 2'd0;
  logic       ahead_before;

  always_ff @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
    ahead_before <= cfg_ahead;
  end

  always_comb begin
    if (edges >= FIRST_CHECKED_EDGE) begin
      assert (!cfg_valid || ahead_before);
    end
  end

  // packets reach the check
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (ingress.reset_local) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    cover (edges >= FIRST_CHECKED_EDGE && reset_seen && !ingress.reset_local && cfg_valid && ahead_before);
    cover (edges >= FIRST_CHECKED_EDGE && reset_seen && cfg_ahead && ahead_before && cfg_valid);
  end

endmodule
