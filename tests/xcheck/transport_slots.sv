module transport_slots;

  localparam int REPORT_LIMIT = 20;

  bit reset_seen = 1'b0;
  bit armed = 1'b0;
  int checked = 0;
  int unknown_cycles = 0;
  logic [3:0] unknown_lanes;

  // armed from the end of the first reset at the port
  always @(xcheck_tb.rst_n) begin
    if (xcheck_tb.rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end else if (xcheck_tb.rst_n === 1'b1 && reset_seen) begin
      armed = 1'b1;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign unknown_lanes[lane] = $isunknown(xcheck_tb.dut.lane_path[lane].split.phase_slot)
                                 || $isunknown(xcheck_tb.dut.lane_path[lane].split.slot_count);
  end

  always @(negedge xcheck_tb.clk) begin
    if (armed) begin
      checked++;
      if (unknown_lanes != 4'b0) begin
        unknown_cycles++;
        if (unknown_cycles <= REPORT_LIMIT) begin
          $display("ERROR cycle %0d: phase slots or slot count unknown in lanes %b", xcheck_tb.cycle, unknown_lanes);
          $error("transport slots unknown after reset");
        end
      end
    end
  end

  // a run that never reached the end of a reset has checked nothing
  final begin
    if (checked == 0) begin
      $display("ERROR transport slots: no cycle checked after a reset");
      $error("transport slot probe never armed");
    end else if (unknown_cycles != 0) begin
      $display("ERROR transport slots: %0d of %0d cycles unknown", unknown_cycles, checked);
    end
  end

endmodule

bind xcheck_tb transport_slots transport_slots_probe ();
