`timescale 1ns/1ps

module egress_slots;

  localparam int MINIMUM_CHECKED = 1000;
  localparam int REPORT_LIMIT = 20;

  bit reset_seen = 1'b0;
  bit armed = 1'b0;
  int checked = 0;
  int unknown_cycles = 0;
  wire [3:0][2:0] slot_unknown;

  // armed once the local reset of egress has been high and fallen
  always @(negedge xcheck_tb.clk) begin
    if (xcheck_tb.dut.egress.reset_local === 1'b1) begin
      reset_seen = 1'b1;
    end else if (reset_seen && xcheck_tb.dut.egress.reset_local === 1'b0 && !armed) begin
      armed = 1'b1;
      $display("egress slots: checked from cycle %0d", xcheck_tb.cycle);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : lane_probe
    for (genvar slot = 0; slot < 3; slot++) begin : slot_probe
      assign slot_unknown[lane][slot] = $isunknown(xcheck_tb.dut.egress.lane_stage[lane].ring[slot].phase_slot);
    end
  end

  always @(negedge xcheck_tb.clk) begin
    if (armed) begin
      checked++;
      if (slot_unknown != '0 || $isunknown(xcheck_tb.dut.egress.slot_count)) begin
        unknown_cycles++;
        if (unknown_cycles <= REPORT_LIMIT) begin
          $error("egress slots: cycle %0d, unknown slots %b (lane 3 to 0, slot 2 to 0), slot_count %b",
                 xcheck_tb.cycle, slot_unknown, xcheck_tb.dut.egress.slot_count);
        end
      end
    end
  end

  // the testbench prints the last line of a passing run, so this says nothing then
  final begin
    if (checked < MINIMUM_CHECKED) begin
      $error("egress slots: only %0d cycles checked after the first reset", checked);
    end
  end

endmodule

bind xcheck_tb egress_slots egress_slots_probe ();
