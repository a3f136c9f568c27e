`timescale 1ns/1ps

module xcheck_tb;

  localparam int ALIGN_DEPTH = 48;
  localparam int WINDOW = ALIGN_DEPTH + 32;
  localparam int MINIMUM_CHECKED = 1200;
  localparam int REPORT_LIMIT = 20;
  localparam int WATCHDOG_CYCLES = 20000;

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_TABLE_WRITE = 4'd3;
  localparam logic [3:0] OP_TABLE_READ = 4'd4;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_ERROR = 8'h02;
  localparam logic [7:0] ADDR_TRANSITION = 8'h03;
  localparam logic [7:0] ADDR_NCO_FCW = 8'h04;
  localparam logic [7:0] ADDR_NCO_PHASE = 8'h05;
  localparam logic [7:0] ADDR_ALIGN_MAIN_AP = 8'h06;
  localparam logic [7:0] ADDR_ALIGN_PEAK_AP = 8'h07;
  localparam logic [7:0] ADDR_ALIGN_PEAK_MAIN = 8'h08;

  // every input starts unknown, except the functional mode
  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         bb_valid = 1'bx;
  logic         bb_cfg = 1'bx;
  logic [127:0] bb_data = 'x;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;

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

  real         period_ns = 0.8138;
  logic [31:0] rng_state = 32'h5EED_0001;
  int          cycle = 0;
  int          edges_after_fall = -1;
  bit          checking = 1'b0;
  int          checked = 0;
  int          unknown_cycles = 0;
  int          packets = 0;
  int          status_words = 0;
  int          amplitude_cycles = 0;
  int          peak_cycles = 0;
  int          error_reads = 0;
  int          failures = 0;

  // outputs are unspecified from the fall of rst_n up to the third edge after it
  always @(negedge rst_n) begin
    checking = 1'b0;
    edges_after_fall = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (edges_after_fall >= 0 && edges_after_fall < 3) begin
      edges_after_fall++;
      if (edges_after_fall == 3) begin
        checking = 1'b1;
      end
    end
  end

  // in a stitched netlist scan_out shows the last flop of each chain, a datapath
  // register or a spare flop that no reset clears, where the RTL ties it low
  bit chains_stitched = 1'b0;

  function automatic string unknown_ports();
    string names;
    names = "";
    if ($isunknown(st_valid)) names = {names, " st_valid"};
    if ($isunknown(st_data)) names = {names, " st_data"};
    if ($isunknown(am_main_code)) names = {names, " am_main_code"};
    if ($isunknown(am_peak_code)) names = {names, " am_peak_code"};
    if ($isunknown(pm_main_code)) names = {names, " pm_main_code"};
    if ($isunknown(pm_peak_code)) names = {names, " pm_peak_code"};
    if ($isunknown(scan_out) && !chains_stitched) names = {names, " scan_out"};
    return names;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if (unknown_ports() != "") begin
        unknown_cycles++;
        if (unknown_cycles <= REPORT_LIMIT) begin
          $display("ERROR cycle %0d: unknown on%s", cycle, unknown_ports());
        end
      end
      if (st_valid === 1'b1) status_words++;
      if (am_main_code !== 48'h0) amplitude_cycles++;
      if (am_peak_code !== 48'h0) peak_cycles++;
    end
  end

  // registers left unknown at the end of a netlist run, read through the generated probe
  int registers_read = 0;
  int unknown_registers = 0;
  int unknown_spares = 0;
  int spare_flops = 0;

  // Spare flops have no reset, so they are accepted unknown by name and counted. They should
  // end known all the same. Every state of a pair but (1, 1) opens its gate through the OR of
  // the two QN, so the first clock edge loads the tied-high D into both flops and the gate then
  // stays closed. The simulator takes the first edge of the unknown gated clock as a rising one
  // and ends in (1, 1) as well, so no start state is forced.
  function automatic bit spare_flop(string name);
    int group;
    if ($sscanf(name, "spare_%d_flop_0", group) != 1) return 1'b0;
    return name == $sformatf("spare_%02d_flop_0", group);
  endfunction

`ifdef XCHECK_REGISTERS
  task automatic read_registers();
    string spare_names;
    spare_names = "";
    registers_read = registers_probe.COUNT;
    for (int index = 0; index < registers_probe.COUNT; index++) begin
      string name;
      name = registers_probe.names[index];
      if (spare_flop(name)) spare_flops++;
      if (!$isunknown(registers_probe.state[index])) continue;
      if (spare_flop(name)) begin
        unknown_spares++;
        spare_names = {spare_names, " ", name};
      end else begin
        unknown_registers++;
        if (unknown_registers <= REPORT_LIMIT) begin
          $display("ERROR register %s unknown at the end of the run", name);
        end
      end
    end
    if (spare_flops != registers_probe.SPARE_COUNT) begin
      $display("ERROR %0d spare flops by name, the probe lists %0d", spare_flops, registers_probe.SPARE_COUNT);
      failures++;
    end
    if (unknown_spares != 0) begin
      $display("spare flops left unknown:%s", spare_names);
    end
    $display("registers: %0d read, %0d unknown: %0d of %0d spare flops and %0d others",
             registers_read, unknown_spares + unknown_registers, unknown_spares, spare_flops, unknown_registers);
  endtask
`endif

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // stimulus, driven on the falling edge

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      bb_valid = 1'b0;
      bb_cfg = 1'bx;
      bb_data = 'x;
    end
  endtask

  function automatic logic [31:0] random_sample();
    case (random32() % 4)
      0: return {16'(random_range(-600, 600)), 16'(random_range(-600, 600))};
      1: return {16'(random_range(-20000, 20000)), 16'(random_range(-20000, 20000))};
      default: return random32();
    endcase
  endfunction

  task automatic beat();
    @(negedge clk);
    bb_valid = 1'b1;
    bb_cfg = 1'b0;
    bb_data = {random_sample(), random_sample(), random_sample(), random_sample()};
  endtask

  // bits 127:72 of a packet are ignored, so they stay unknown
  task automatic packet(input logic [3:0] opcode, input logic [7:0] address, input logic [55:0] payload,
                        input logic half, input logic branch, input logic [1:0] lane);
    @(negedge clk);
    bb_valid = 1'b1;
    bb_cfg = 1'b1;
    bb_data = {56'bx, payload, address, lane, branch, half, opcode};
    packets++;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    packet(OP_REG_WRITE, address, {24'(random32()), value}, 1'(random32()), 1'(random32()), 2'(random32()));
  endtask

  task automatic reg_read(input logic [7:0] address);
    packet(OP_REG_READ, address, {random32(), 24'(random32())}, 1'(random32()), 1'(random32()), 2'(random32()));
  endtask

  task automatic table_write(input bit branch, input int index);
    packet(OP_TABLE_WRITE, 8'(index), {random32(), 24'(random32())}, 1'(random32()), branch, 2'(random32()));
  endtask

  task automatic table_read(input bit branch, input int lane, input int index);
    packet(OP_TABLE_READ, 8'(index), {random32(), 24'(random32())}, 1'(random32()), branch, 2'(lane));
  endtask

  task automatic configure();
    reg_write(ADDR_TRANSITION, 32'(random_range(900, 3600)));
    reg_write(ADDR_NCO_FCW, random32());
    reg_write(ADDR_NCO_PHASE, random32());
    reg_write(ADDR_ALIGN_MAIN_AP, 32'(random_range(0, ALIGN_DEPTH)));
    reg_write(ADDR_ALIGN_PEAK_AP, 32'(random_range(0, ALIGN_DEPTH)));
    reg_write(ADDR_ALIGN_PEAK_MAIN, 32'(random_range(0, ALIGN_DEPTH)));
    reg_write(ADDR_CONTROL, 32'(random32() % 4 == 0));
    for (int address = ADDR_ID; address <= ADDR_ALIGN_PEAK_MAIN; address++) begin
      reg_read(8'(address));
    end
    table_read(1'(random32()), random_range(0, 3), random_range(0, 255));
    reg_write(ADDR_ERROR, 32'hF);
    idle(random_range(0, 3));
  endtask

  // ERROR right after a reset, before any sample or refused packet, must be known and 0
  task automatic read_error_after_reset();
    reg_read(ADDR_ERROR);

    // status word, in the cycle after edge p + 8
    idle(9);
    if (st_valid !== 1'b1 || st_data !== 32'h0) begin
      $display("ERROR cycle %0d: ERROR after reset read valid %b data 0x%08h", cycle, st_valid, st_data);
      failures++;
    end else begin
      error_reads++;
    end
  endtask

  // beats with short gaps, and now and then a packet that the window rejects
  task automatic burst(input int beats, input bit with_packets = 1'b1);
    for (int n = 0; n < beats; n++) begin
      beat();
      case (random32() % 16)
        0: idle(random_range(1, 4));
        1: if (with_packets) reg_read(ADDR_ERROR);
        default: ;
      endcase
    end
  endtask

  // rst_n falls a quarter period after an edge and stays low across exactly three edges
  task automatic reset_pulse();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    bb_valid = 1'bx;
    bb_cfg = 1'bx;
    bb_data = 'x;
    repeat (3) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    bb_valid = 1'b0;
  endtask

  initial begin : run
    void'($value$plusargs("period_ns=%f", period_ns));
    chains_stitched = $test$plusargs("chains_stitched");
    void'($value$plusargs("seed=%d", rng_state));
    if (rng_state == 0) rng_state = 32'h5EED_0001;

    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #(period_ns * WATCHDOG_CYCLES);
        $display("ERROR watchdog after %0d cycles", WATCHDOG_CYCLES);
        $error("watchdog expired");
        $finish;
      end
    join_none

    // a few edges from the unknown start, then the shortest reset
    repeat (4) @(posedge clk);
    reset_pulse();
    idle(6);
    read_error_after_reset();

    // every entry is written before the first sample reads it
    for (int branch = 0; branch < 2; branch++) begin
      for (int index = 0; index < 256; index++) begin
        table_write(1'(branch), index);
      end
    end
    configure();

    for (int round = 0; round < 5; round++) begin
      burst(random_range(8, 60));
      idle(WINDOW + 1);
      configure();
    end

    // reset while samples are in flight, with no packet among them
    idle(10);
    burst(40, 1'b0);
    reset_pulse();
    idle(6);
    read_error_after_reset();

    // the tables keep their contents through reset
    configure();
    for (int round = 0; round < 3; round++) begin
      burst(random_range(8, 60));
      idle(WINDOW + 1);
      configure();
    end
    idle(WINDOW + 20);

    // a last burst with every line bypassed, so that the bypass registers hold samples too
    reg_write(ADDR_ALIGN_MAIN_AP, 32'd0);
    reg_write(ADDR_ALIGN_PEAK_AP, 32'd0);
    reg_write(ADDR_ALIGN_PEAK_MAIN, 32'd0);
    idle(WINDOW + 1);
    burst(40, 1'b0);
    idle(WINDOW + 20);

    // the ingress registers sample the ports on every edge, so the ports are known before the read
    @(negedge clk);
    bb_cfg = 1'b0;
    bb_data = '0;
    repeat (2) @(negedge clk);
`ifdef XCHECK_REGISTERS
    read_registers();
`endif
    if (checked < MINIMUM_CHECKED) begin
      $display("ERROR only %0d cycles were checked", checked);
      failures++;
    end
    if (status_words != packets) begin
      $display("ERROR %0d packets returned %0d status words", packets, status_words);
      failures++;
    end
    if (error_reads != 2) begin
      $display("ERROR the ERROR register read 0 after only %0d of 2 resets", error_reads);
      failures++;
    end
    if (amplitude_cycles == 0 || peak_cycles == 0) begin
      $display("ERROR no amplitude code left zero: %0d main and %0d peaking cycles", amplitude_cycles, peak_cycles);
      failures++;
    end
    $display("xcheck: %0d cycles checked, %0d with an unknown output, %0d packets, %0d status words, %0d and %0d cycles with main and peaking amplitudes, ERROR 0 after %0d resets",
             checked, unknown_cycles, packets, status_words, amplitude_cycles, peak_cycles, error_reads);
    if (unknown_cycles == 0 && unknown_registers == 0 && failures == 0) begin
      $display("XCHECK PASS");
      $finish;
    end
    $display("XCHECK FAIL");
    $error("four-state check failed");
    $finish;
  end

endmodule
