`timescale 1ns/1ps

module power_dump;

  okabena_dtx_tb tb ();

  string vcd_file;

  // a stitched netlist drives scan_out from the chains, where the RTL ties it low, so
  // the bench is shown the RTL's value
  initial begin
    force tb.scan_out = 16'h0000;
  end

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $fatal(1, "power_dump: no +vcd=FILE given");
    end
    $dumpfile(vcd_file);
    $dumpvars(1, tb.dut);
  end

endmodule
