`timescale 1ns/1ps

// No packet is accepted within B cycles of a beat, so a clear of PEAK_SEEN can meet a set
// only with the ingress window forced open. Sign-off refuses a bench that reaches inside the
// design, so this runs as a top of its own.
module peak_collision_tb;

  import dtx_model_pkg::*;

  localparam int PEAK_EDGE = 13;
  localparam int CLEAR_EDGE = 2;
  localparam int STATUS_EDGE = 8;
  localparam int FIRST_TAKEN = 6;
  localparam int TRANSITION = 2000;
  localparam int REPORT_LIMIT = 30;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam logic [31:0] PEAK_SEEN_BIT = 32'h40;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         bb_valid = 1'b0;
  logic         bb_cfg = 1'b0;
  logic [127:0] bb_data = '0;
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
    .scan_en      (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out)
  );

  real         period_ns = 0.67816;
  int          cycle = 0;
  int          failures = 0;
  int          checks = 0;
  int          last_beat_edge = -1000;
  int          last_packet_edge = -1000;
  int          rise_edge = 0;
  logic [31:0] rng_state = 32'h5EED_0013;

  // the register after each edge, and the set and clear terms before it
  logic        seen_after [int];
  bit          met_before [int];

  always @(posedge clk) begin
    met_before[cycle + 1] = dut.config_unit.peak_set === 1'b1 && dut.config_unit.peak_clear === 1'b1;
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    seen_after[cycle] = dut.config_unit.peak_seen;
  end

  function automatic void fail(input string message);
    if (failures < REPORT_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    failures++;
  endfunction

  function automatic void check(input bit ok, input string message);
    if (ok) checks++;
    else fail(message);
  endfunction

  function automatic int random_range(input int low, input int high);
    rng_state = xorshift32(rng_state);
    return low + int'(rng_state % 32'(high - low + 1));
  endfunction

  // stimulus, one call per cycle, driven on the falling edge
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      bb_valid = 1'b0;
      bb_cfg = 1'b0;
    end
  endtask

  task automatic idle_until(input int edge_number);
    while (((clk === 1'b1) ? cycle + 1 : cycle + 2) < edge_number) idle(1);
  endtask

  task automatic beat(input logic [127:0] samples);
    @(negedge clk);
    bb_valid = 1'b1;
    bb_cfg = 1'b0;
    bb_data = samples;
    last_beat_edge = cycle + 1;
  endtask

  task automatic packet(input int opcode, input int address, input logic [55:0] payload, input int branch = 0);
    @(negedge clk);
    bb_valid = 1'b1;
    bb_cfg = 1'b1;
    bb_data = {56'h0, payload, 8'(address), 2'd0, 1'(branch), 1'b0, 4'(opcode)};
    last_packet_edge = cycle + 1;
  endtask

  task automatic write_error(input logic [31:0] value);
    packet(OP_REG_WRITE, ADDR_ERROR, 56'(value));
  endtask

  // the status word of the read leaves after edge p + 8
  task automatic read_error(output logic [31:0] value);
    int read_edge;
    packet(OP_REG_READ, ADDR_ERROR, 56'h0);
    read_edge = last_packet_edge;
    idle_until(read_edge + STATUS_EDGE + 1);
    @(posedge clk);
    #(period_ns / 4.0);
    if (st_valid !== 1'b1) fail($sformatf("no status word for the read at edge %0d", read_edge));
    value = st_data;
  endtask

  // a sample whose CORDIC amplitude is exactly the code
  function automatic logic [31:0] sample_at(input int amplitude);
    polar_t polar;
    for (int level = 8 * amplitude - 16; level <= 8 * amplitude + 16; level++) begin
      if (level < 0 || level > 32767) continue;
      polar = cordic(16'(level), 16'd0);
      if (int'(polar.amplitude) == amplitude) return {16'd0, 16'(level)};
    end
    fail($sformatf("no sample has amplitude code %0d", amplitude));
    return '0;
  endfunction

  // one lane peak-active, the others below T
  function automatic logic [127:0] active_beat(input int lane);
    logic [127:0] samples;
    for (int other = 0; other < 4; other++) samples[32 * other +: 32] = sample_at(random_range(0, TRANSITION));
    samples[32 * lane +: 32] = sample_at(random_range(TRANSITION + 1, 4095));
    return samples;
  endfunction

  task automatic reset_pulse();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    rise_edge = cycle;
    idle_until(rise_edge + FIRST_TAKEN);
  endtask

  // first edge after the beat at which the register holds 1
  function automatic int edge_seen(input int beat_edge);
    for (int edge_number = beat_edge; edge_number <= beat_edge + 40; edge_number++) begin
      if (seen_after.exists(edge_number) && seen_after[edge_number] === 1'b1) return edge_number;
    end
    return -1;
  endfunction

  task automatic test_collision();
    logic [31:0] value;
    int beat_edge;
    int clear_edge;
    int set_edge;
    int read_offset;
    int first_read;

    reset_pulse();
    for (int branch = 0; branch < 2; branch++) begin
      for (int index = 0; index < 256; index++) begin
        packet(OP_TABLE_WRITE, index, {14'sd2000, 14'sd0, 14'sd0, 14'sd0}, branch);
      end
    end
    packet(OP_REG_WRITE, ADDR_TRANSITION, 56'(TRANSITION));
    idle(20);
    force dut.ingress.window_open = 1'b1;

    // the edge of the set, in the register and in reads placed d edges after the beat
    first_read = -1;
    for (read_offset = 1; read_offset <= 20; read_offset++) begin
      write_error(32'h7F);
      idle(2);
      beat(active_beat(read_offset % 4));
      beat_edge = last_beat_edge;
      idle_until(beat_edge + read_offset);
      read_error(value);
      check(value[6] === 1'b0 || value[6] === 1'b1, $sformatf("PEAK_SEEN unknown in a read %0d edges after the beat", read_offset));
      if (value[6] === 1'b1 && first_read < 0) first_read = read_offset;
      check(value[6] === (read_offset + 1 >= PEAK_EDGE), $sformatf("a read %0d edges after the beat gave PEAK_SEEN %b", read_offset, value[6]));
      idle(20);
      set_edge = edge_seen(beat_edge);
      check(set_edge == beat_edge + PEAK_EDGE, $sformatf("the beat at edge %0d set the register at edge %0d, not n + %0d",
                                                          beat_edge, set_edge, PEAK_EDGE));
    end
    $display("FIGURE peak_seen_edge %0d", set_edge - beat_edge);
    $display("FIGURE peak_seen_first_read %0d", first_read);

    // the edge of the clear
    beat(active_beat(1));
    idle(30);
    write_error(PEAK_SEEN_BIT);
    clear_edge = last_packet_edge;
    idle(4);
    check(seen_after[clear_edge + CLEAR_EDGE - 1] === 1'b1 && seen_after[clear_edge + CLEAR_EDGE] === 1'b0,
          $sformatf("the clear at edge %0d did not act at p + %0d", clear_edge, CLEAR_EDGE));
    read_error(value);
    check(value[6] === 1'b0, "the clear left PEAK_SEEN set");

    // a clear packet at n + 11 acts in the set's own edge n + 13, where the set wins over a clear
    // bit and a set one. A clear one edge later wins, and one edge earlier is overtaken.
    for (int start = 0; start < 2; start++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        write_error(32'h7F);
        idle(2);
        if (start == 1) begin
          beat(active_beat(2));
          idle(30);
        end
        beat(active_beat(random_range(0, 3)));
        beat_edge = last_beat_edge;
        idle_until(beat_edge + PEAK_EDGE - CLEAR_EDGE + offset);
        write_error(PEAK_SEEN_BIT);
        clear_edge = last_packet_edge;
        check(clear_edge + CLEAR_EDGE == beat_edge + PEAK_EDGE + offset,
              $sformatf("the clear at edge %0d does not land %0d edges from the set at %0d", clear_edge, offset,
                        beat_edge + PEAK_EDGE));
        idle(4);
        if (offset == 0) begin
          check(met_before[beat_edge + PEAK_EDGE], $sformatf("set and clear did not meet before edge %0d", beat_edge + PEAK_EDGE));
        end
        read_error(value);
        check(value[6] === (offset <= 0), $sformatf("a clear %0d edges from the set (PEAK_SEEN %0d before) left %b", offset,
                                                     start, value[6]));
        idle(20);
      end
    end

    release dut.ingress.window_open;
  endtask

  initial begin : run
    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever begin
        #(period_ns / 2.0) clk = ~clk;
      end
      begin
        #(period_ns * WATCHDOG_CYCLES);
        $display("ERROR watchdog: still running after %0d cycles", WATCHDOG_CYCLES);
        $display("COLLISION FAIL");
        $finish;
      end
    join_none

    test_collision();
    check(checks >= 50, $sformatf("only %0d checks ran", checks));
    $display("collision: %0d checks, %0d errors", checks, failures);
    if (failures == 0) begin
      $display("COLLISION PASS");
    end else begin
      $display("COLLISION FAIL");
    end
    $finish;
  end

endmodule
