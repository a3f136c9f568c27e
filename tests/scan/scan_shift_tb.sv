`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int COMPARED_BITS = 200;
  localparam int REPORT_LIMIT = 5;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         bb_valid = 1'b0;
  logic         bb_cfg = 1'b0;
  logic [127:0] bb_data = '0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;

  logic         st_valid;
  logic [31:0]  st_data;
  logic [47:0]  am_main_code;
  logic [47:0]  am_peak_code;
  logic [47:0]  pm_main_code;
  logic [47:0]  pm_peak_code;
  logic [15:0]  scan_out;

  okabena_dtx dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bb_valid     (bb_valid),
    .bb_cfg       (bb_cfg),
    .bb_data      (bb_data),
    .st_valid     (st_valid),
    .st_data      (st_data),
    .am_main_code (am_main_code),
    .am_peak_code (am_peak_code),
    .pm_main_code (pm_main_code),
    .pm_peak_code (pm_peak_code),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // shift clock of 10 ns
  real         period_ns = 10.0;
  logic [31:0] rng_state = 32'h5CA1_0001;
  int          length [CHAINS];
  int          inversions [CHAINS];
  int          spares [CHAINS];
  logic [15:0] applied [$];
  int          compared [CHAINS];
  int          wrong [CHAINS];
  int          longest;
  int          failures = 0;

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  initial begin : run
    void'($value$plusargs("period_ns=%f", period_ns));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("chain_inversions_%0d=%%d", chain), inversions[chain])
          || !$value$plusargs($sformatf("chain_spares_%0d=%%d", chain), spares[chain])
          || length[chain] < 1) begin
        $display("ERROR no length, inversion or spare count for chain %0d", chain);
        $error("chain list incomplete");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end

    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
    join_none

    // the value driven before edge t reaches scan_out after edge t + length - 1
    @(negedge clk);
    for (int edge_number = 1; edge_number <= longest + COMPARED_BITS; edge_number++) begin
      scan_in = 16'(random32());
      applied.push_back(scan_in);
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = edge_number - length[chain] + 1;
        if (source < 1) continue;
        expected = applied[source - 1][chain] ^ inversions[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          wrong[chain]++;
          if (wrong[chain] <= REPORT_LIMIT) begin
            $display("MISMATCH chain %0d edge %0d: scan_out %b, expected %b", chain, edge_number, scan_out[chain], expected);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0 || compared[chain] < COMPARED_BITS) begin
        $display("chain %2d: %0d flops (%0d spare), %0d of %0d bits wrong", chain, length[chain], spares[chain],
                 wrong[chain], compared[chain]);
        failures++;
      end else begin
        $display("chain %2d: %0d flops (%0d spare), %0d bits shifted through", chain, length[chain], spares[chain],
                 compared[chain]);
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $error("%0d of %0d chains broken or of the wrong length", failures, CHAINS);
    $finish;
  end

endmodule
