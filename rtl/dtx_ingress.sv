module dtx_ingress #(
    parameter int ALIGN_DEPTH = 64
) (
    input  logic         clk,
    input  logic         reset_in,
    input  logic         rst_sync_n,
    input  logic         scan_en,
    input  logic         bb_valid,
    input  logic         bb_cfg,
    input  logic [127:0] bb_data,
    output logic         sample_ahead,
    output logic         sample_valid,
    output logic [127:0] sample_data,
    output logic         cfg_ahead,
    output logic         cfg_valid,
    output logic         cfg_accept,
    output logic [71:0]  cfg_word
);

  localparam int WINDOW = ALIGN_DEPTH + 32;
  localparam int COUNT_BITS = $clog2(WINDOW + 2);
  localparam logic [COUNT_BITS-1:0] WINDOW_OPEN = COUNT_BITS'(WINDOW + 1);

  logic reset_local;

  always_ff @(posedge clk) begin
    reset_local <= reset_in;
  end

  // input register
  logic valid_captured;
  logic cfg_captured;
  logic [127:0] data_captured;

  always_ff @(posedge clk) begin
    if (reset_local) begin
      valid_captured <= 1'b0;
      cfg_captured <= 1'b0;
      sample_ahead <= 1'b0;
      cfg_ahead <= 1'b0;
    end else begin
      valid_captured <= bb_valid;
      cfg_captured <= bb_cfg;
      sample_ahead <= bb_valid & ~bb_cfg;
      cfg_ahead <= bb_valid & bb_cfg;
    end
  end

  always_ff @(posedge clk) begin
    data_captured <= bb_data;
  end

  // nothing is taken once rst_n falls, even a beat already captured
  logic valid_masked;
  logic cfg_masked;
  logic sample_taken;
  logic cfg_taken;

  assign valid_masked = valid_captured & rst_sync_n;
  assign cfg_masked = cfg_captured & rst_sync_n;
  assign sample_taken = valid_masked & ~cfg_masked;
  assign cfg_taken = valid_masked & cfg_masked;

  // transmit-off window
  logic [COUNT_BITS-1:0] idle_count;
  logic window_open;

  assign window_open = (idle_count == WINDOW_OPEN);

  always_ff @(posedge clk) begin
    if (reset_local) begin
      idle_count <= WINDOW_OPEN;
    end else if (sample_taken) begin
      idle_count <= COUNT_BITS'(1);
    end else if (!window_open) begin
      idle_count <= idle_count + COUNT_BITS'(1);
    end
  end

  // decode and fan-out
  always_ff @(posedge clk) begin
    if (reset_local) begin
      sample_valid <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_accept <= 1'b0;
    end else begin
      sample_valid <= sample_taken;
      cfg_valid <= cfg_taken;
      cfg_accept <= cfg_taken & window_open;
    end
  end

  logic sample_clk;
  logic cfg_clk;

  dtx_clock_gate u_sample_gate (
      .clk        (clk),
      .enable     (sample_ahead | reset_local),
      .test_enable(scan_en),
      .gated_clk  (sample_clk)
  );

  dtx_clock_gate u_cfg_gate (
      .clk        (clk),
      .enable     (cfg_ahead | reset_local),
      .test_enable(scan_en),
      .gated_clk  (cfg_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_data <= data_captured;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_word <= data_captured[71:0];
  end

endmodule
