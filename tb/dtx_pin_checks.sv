`timescale 1ns/1ps

// Sign-off refuses a bench that reaches inside the design, so these checks run in their own
// top around the unchanged bench. They are bound to the kit clock gate and the SRAM macro,
// which keep their instance names in the RTL and in the netlists.
package dtx_pin_check_pkg;

  localparam int REPORT_LIMIT = 30;

  // windows, set on the falling edge for the next rising edge
  int edge_number = 0;
  bit armed = 1'b0;
  bit gates_forced = 1'b0;
  bit relaxed = 1'b1;
  bit access_allowed = 1'b0;
  bit load_allowed = 1'b0;
  bit capture_allowed = 1'b0;

  // bound instances and their results
  int gate_checkers = 0;
  int capture_checkers = 0;
  int ram_checkers = 0;
  int forced_samples = 0;
  int capture_samples = 0;
  int access_samples = 0;
  int failures = 0;

  function automatic void fail(input string message);
    if (failures < REPORT_LIMIT) begin
      $display("ERROR pin check at edge %0d: %s", edge_number, message);
    end
    failures++;
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage

module dtx_gate_pin_check (
  input logic CLK,
  input logic ENA
);

  import dtx_pin_check_pkg::*;

  string place;
  bit    capture;

  initial begin
    place = $sformatf("%m");
    capture = contains(place, "capture_gate");
    gate_checkers++;
    if (capture) capture_checkers++;
  end

  // forced open from the second edge after the fall of rst_n to the fifth after its rise
  always @(posedge CLK) begin
    if (armed && gates_forced) begin
      forced_samples++;
      if (ENA !== 1'b1) fail($sformatf("gate enable %b while the local reset is asserted, %s", ENA, place));
    end
  end

  // a read capture opens only five edges after a table read packet
  always @(posedge CLK) begin
    if (capture && armed && !relaxed) begin
      capture_samples++;
      if (ENA !== 1'b0 && !capture_allowed) fail($sformatf("read capture with no table read, %s", place));
    end
  end

endmodule

module dtx_ram_pin_check (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  import dtx_pin_check_pkg::*;

  string place;

  initial begin
    place = $sformatf("%m");
    ram_checkers++;
  end

  // an access 13 edges after a beat or 4 after a table packet
  always @(posedge clk) begin
    if (armed && !relaxed) begin
      access_samples++;
      if (ce_in !== 1'b0 && !access_allowed) fail($sformatf("access (we %b) with no sample and no table access, %s", we_in, place));
    end
  end

  // the address register loads 12 edges after a beat or 3 after a table packet
  always @(addr_in) begin
    if (armed && !relaxed && !load_allowed) fail($sformatf("address moved to 0x%02h with no load due, %s", addr_in, place));
  end

endmodule

bind ICGx1_ASAP7_75t_L dtx_gate_pin_check gate_pin_check (.CLK(CLK), .ENA(ENA));

bind fakeram_256x64 dtx_ram_pin_check ram_pin_check (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));

module dtx_pin_check_tb;

  import dtx_model_pkg::*;

  okabena_dtx_tb bench ();

  int          low_edges = 0;
  int          high_edges = 0;
  logic [15:0] beat_edges = '0;
  logic [15:0] table_edges = '0;
  logic [15:0] read_edges = '0;

  always @(negedge bench.rst_n) begin
    low_edges = 0;
  end

  // stimulus of the last sixteen edges, bit 0 the latest
  always @(posedge bench.clk) begin
    if (bench.rst_n === 1'b0) begin
      low_edges++;
      high_edges = 0;
    end else if (high_edges < 1000000) begin
      high_edges++;
    end
    beat_edges = {beat_edges[14:0], bench.bb_valid === 1'b1 && bench.bb_cfg === 1'b0};
    table_edges = {table_edges[14:0], bench.bb_valid === 1'b1 && bench.bb_cfg === 1'b1 &&
                   (bench.bb_data[3:0] == 4'(OP_TABLE_WRITE) || bench.bb_data[3:0] == 4'(OP_TABLE_READ))};
    read_edges = {read_edges[14:0], bench.bb_valid === 1'b1 && bench.bb_cfg === 1'b1 &&
                  bench.bb_data[3:0] == 4'(OP_TABLE_READ)};
  end

  // the next edge is k + 1 edges after the edge of history bit k
  always @(negedge bench.clk) begin
    dtx_pin_check_pkg::edge_number = bench.cycle + 1;
    dtx_pin_check_pkg::gates_forced = low_edges >= 2 && (bench.rst_n === 1'b0 || high_edges <= 4);
    dtx_pin_check_pkg::relaxed = bench.rst_n !== 1'b1 || high_edges <= 4;
    dtx_pin_check_pkg::access_allowed = beat_edges[12] || table_edges[3];
    dtx_pin_check_pkg::load_allowed = beat_edges[11] || table_edges[2];
    dtx_pin_check_pkg::capture_allowed = read_edges[4];
    if (dtx_pin_check_pkg::gates_forced) dtx_pin_check_pkg::armed = 1'b1;
  end

  // the bench ends the run, and this verdict follows its own
  final begin
    bit ran;
    ran = dtx_pin_check_pkg::ram_checkers == 8 && dtx_pin_check_pkg::capture_checkers == 8 &&
          dtx_pin_check_pkg::forced_samples > 0 && dtx_pin_check_pkg::capture_samples > 0 &&
          dtx_pin_check_pkg::access_samples > 0;
    $display("pin checks: %0d gates, %0d SRAMs, %0d reset samples, %0d capture samples, %0d SRAM samples, %0d errors",
             dtx_pin_check_pkg::gate_checkers, dtx_pin_check_pkg::ram_checkers, dtx_pin_check_pkg::forced_samples,
             dtx_pin_check_pkg::capture_samples, dtx_pin_check_pkg::access_samples, dtx_pin_check_pkg::failures);
    if (!ran) $display("ERROR pin checks did not run: 8 SRAM and 8 capture gate checkers and samples of each kind are needed");
    if (ran && dtx_pin_check_pkg::failures == 0 && bench.failures == 0 && bench.mismatches == 0) begin
      $display("PIN CHECKS PASS");
    end else begin
      $display("PIN CHECKS FAIL");
    end
  end

endmodule
