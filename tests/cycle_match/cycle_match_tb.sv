`timescale 1ns/1ps

module cycle_match_tb;

  localparam int ALIGN_DEPTH = 64;
  localparam int WINDOW = ALIGN_DEPTH + 32;
  localparam int LATENCY = 19;
  localparam int STATUS_EDGE = 8;
  localparam int RESET_ACTS = 3;
  localparam int FIRST_TAKEN = 6;
  localparam int TABLE_FLIGHT = 8;
  localparam int WATCHDOG_CYCLES = 2000000;
  localparam real PERIOD_NS = 0.67816;
  localparam int NEVER = -1000000;

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_TABLE_WRITE = 4'd3;
  localparam logic [3:0] OP_TABLE_READ = 4'd4;

  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_ERROR = 8'h02;
  localparam logic [7:0] ADDR_TRANSITION = 8'h03;
  localparam logic [7:0] ADDR_NCO_FCW = 8'h04;
  localparam logic [7:0] ADDR_NCO_PHASE = 8'h05;
  localparam logic [7:0] ADDR_ALIGN_MAIN_AP = 8'h06;
  localparam logic [7:0] ADDR_ALIGN_PEAK_AP = 8'h07;
  localparam logic [7:0] ADDR_ALIGN_PEAK_MAIN = 8'h08;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         bb_valid = 1'b0;
  logic         bb_cfg = 1'b0;
  logic [127:0] bb_data = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  logic         current_st_valid;
  logic [31:0]  current_st_data;
  logic [47:0]  current_am_main_code;
  logic [47:0]  current_am_peak_code;
  logic [47:0]  current_pm_main_code;
  logic [47:0]  current_pm_peak_code;
  logic [15:0]  current_scan_out;

  logic         released_st_valid;
  logic [31:0]  released_st_data;
  logic [47:0]  released_am_main_code;
  logic [47:0]  released_am_peak_code;
  logic [47:0]  released_pm_main_code;
  logic [47:0]  released_pm_peak_code;
  logic [15:0]  released_scan_out;

  logic         r32_st_valid;
  logic [31:0]  r32_st_data;
  logic [47:0]  r32_am_main_code;
  logic [47:0]  r32_am_peak_code;
  logic [47:0]  r32_pm_main_code;
  logic [47:0]  r32_pm_peak_code;
  logic [15:0]  r32_scan_out;

  okabena_dtx #(.ALIGN_DEPTH(ALIGN_DEPTH)) current (
    .clk          (clk),
    .rst_n        (rst_n),
    .bb_valid     (bb_valid),
    .bb_cfg       (bb_cfg),
    .bb_data      (bb_data),
    .st_valid     (current_st_valid),
    .st_data      (current_st_data),
    .am_main_code (current_am_main_code),
    .am_peak_code (current_am_peak_code),
    .pm_main_code (current_pm_main_code),
    .pm_peak_code (current_pm_peak_code),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (current_scan_out)
  );

  // release 4.0, and release 3.2, which release 4.0 matches cycle for cycle
  okabena_dtx_r40 #(.ALIGN_DEPTH(ALIGN_DEPTH)) released (
    .clk          (clk),
    .rst_n        (rst_n),
    .bb_valid     (bb_valid),
    .bb_cfg       (bb_cfg),
    .bb_data      (bb_data),
    .st_valid     (released_st_valid),
    .st_data      (released_st_data),
    .am_main_code (released_am_main_code),
    .am_peak_code (released_am_peak_code),
    .pm_main_code (released_pm_main_code),
    .pm_peak_code (released_pm_peak_code),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (released_scan_out)
  );

  okabena_dtx_r32 #(.ALIGN_DEPTH(ALIGN_DEPTH)) released_r32 (
    .clk          (clk),
    .rst_n        (rst_n),
    .bb_valid     (bb_valid),
    .bb_cfg       (bb_cfg),
    .bb_data      (bb_data),
    .st_valid     (r32_st_valid),
    .st_data      (r32_st_data),
    .am_main_code (r32_am_main_code),
    .am_peak_code (r32_am_peak_code),
    .pm_main_code (r32_pm_main_code),
    .pm_peak_code (r32_pm_peak_code),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (r32_scan_out)
  );

  string phase = "all";
  int    cycle = 0;

  // outputs are unspecified from the fall of rst_n up to the third edge after it,
  // except st_valid, which is 0 from the fall
  bit fallen = 1'b0;
  bit holding = 1'b1;
  int edges_after_fall = -1;

  always @(negedge rst_n) begin
    fallen = 1'b1;
    holding = 1'b1;
    edges_after_fall = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (edges_after_fall >= 0 && edges_after_fall < RESET_ACTS) begin
      edges_after_fall++;
      if (edges_after_fall == RESET_ACTS) holding = 1'b0;
    end
  end

  // comparison

  int          compared_cycles = 0;
  int          active_cycles = 0;
  int          peak_cycles = 0;
  int          status_words = 0;
  logic [47:0] last_codes [4];

  // PEAK_SEEN sets and clears by packet in the released top, whose names are frozen. They only
  // show that the random traffic reaches revision 3's logic, which the ports then compare.
  int   peak_sets = 0;
  int   peak_clears = 0;
  logic peak_seen_before = 1'b0;

  always @(posedge clk) begin
    #(PERIOD_NS / 4.0);
    if (released.config_unit.peak_seen === 1'b1 && peak_seen_before === 1'b0) peak_sets++;
    if (released.config_unit.peak_seen === 1'b0 && peak_seen_before === 1'b1 && released.config_unit.reset_local === 1'b0) begin
      peak_clears++;
    end
    peak_seen_before = released.config_unit.peak_seen;
  end

  task automatic check_port(input string version, input string name, input int lanes, input logic [47:0] current_value,
                            input logic [47:0] released_value);
    int width;
    width = 48 / lanes;
    if (current_value !== released_value) begin
      $display("MISMATCH cycle %0d %s current 0x%0h release %s 0x%0h", cycle, name, current_value, version, released_value);
      for (int lane = 0; lane < lanes && lanes > 1; lane++) begin
        if (current_value[lane * width +: 12] !== released_value[lane * width +: 12]) begin
          $display("  lane %0d current %0d released %0d", lane, current_value[lane * width +: 12],
                   released_value[lane * width +: 12]);
        end
      end
      $fatal(1, "%s differs from release %s at cycle %0d", name, version, cycle);
    end
    if ($isunknown(released_value)) begin
      $display("UNKNOWN cycle %0d %s current 0x%0h release %s 0x%0h", cycle, name, current_value, version, released_value);
      $fatal(1, "%s of release %s unknown at cycle %0d", name, version, cycle);
    end
  endtask

  always @(negedge clk) begin
    if (fallen) begin
      check_port("4.0", "st_valid", 1, 48'(current_st_valid), 48'(released_st_valid));
      check_port("3.2", "st_valid", 1, 48'(current_st_valid), 48'(r32_st_valid));
    end
    if (!holding) begin
      check_port("4.0", "st_data", 1, 48'(current_st_data), 48'(released_st_data));
      check_port("4.0", "am_main_code", 4, current_am_main_code, released_am_main_code);
      check_port("4.0", "am_peak_code", 4, current_am_peak_code, released_am_peak_code);
      check_port("4.0", "pm_main_code", 4, current_pm_main_code, released_pm_main_code);
      check_port("4.0", "pm_peak_code", 4, current_pm_peak_code, released_pm_peak_code);
      check_port("4.0", "scan_out", 1, 48'(current_scan_out), 48'(released_scan_out));
      check_port("3.2", "st_data", 1, 48'(current_st_data), 48'(r32_st_data));
      check_port("3.2", "am_main_code", 4, current_am_main_code, r32_am_main_code);
      check_port("3.2", "am_peak_code", 4, current_am_peak_code, r32_am_peak_code);
      check_port("3.2", "pm_main_code", 4, current_pm_main_code, r32_pm_main_code);
      check_port("3.2", "pm_peak_code", 4, current_pm_peak_code, r32_pm_peak_code);
      check_port("3.2", "scan_out", 1, 48'(current_scan_out), 48'(r32_scan_out));
      compared_cycles++;
      // phase codes hold their last value, so only a change of them counts
      if (released_am_main_code != 48'h0 || released_am_peak_code != 48'h0 || released_am_main_code != last_codes[0]
          || released_am_peak_code != last_codes[1] || released_pm_main_code != last_codes[2]
          || released_pm_peak_code != last_codes[3]) begin
        active_cycles++;
      end
      if (released_am_peak_code != 48'h0) peak_cycles++;
      if (released_st_valid) status_words++;
      last_codes = '{released_am_main_code, released_am_peak_code, released_pm_main_code, released_pm_peak_code};
    end
  end

  // random numbers

  logic [31:0] rng_state = 32'h1;

  function automatic logic [31:0] random32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int one_in);
    return random32() % 32'(one_in) == 0;
  endfunction

  // what the stimulus knows of the block: the edge of the last sample beat taken, the
  // planned reset, and the transition for samples around it

  int  last_taken_beat = NEVER;
  int  last_table_write = NEVER;
  int  fall_edge = NEVER;
  int  rise_edge = NEVER;
  bit  fall_late = 1'b0;
  bit  rise_late = 1'b0;
  bit  reset_planned = 1'b0;
  int  resets = 0;
  int  transition = 4095;

  // counts of the stimulus, against which the comparison is judged
  int  beats_sent = 0;
  int  beats_taken = 0;
  int  beats_delivered = 0;
  int  packets_sent = 0;
  int  packets_taken = 0;
  int  status_expected = 0;
  int  compares_expected = 0;
  int  undecided_beats [$];
  int  undecided_packets [$];

  function automatic int next_edge();
    return (clk === 1'b1) ? cycle + 1 : cycle + 2;
  endfunction

  function automatic bit window_open(input int edge_number);
    return edge_number > last_taken_beat + WINDOW;
  endfunction

  function automatic bit dropped(input int edge_number);
    return reset_planned && edge_number >= fall_edge && edge_number < rise_edge + FIRST_TAKEN;
  endfunction

  // a beat counts as delivered once its main phase has reached the output before any reset
  task automatic settle_before(input int edge_number);
    while (undecided_beats.size() > 0) begin
      if (undecided_beats[0] + LATENCY <= edge_number) beats_delivered++;
      void'(undecided_beats.pop_front());
    end
    while (undecided_packets.size() > 0) begin
      if (undecided_packets[0] + STATUS_EDGE < edge_number) status_expected++;
      void'(undecided_packets.pop_front());
    end
  endtask

  // rst_n moves a quarter period after an edge, or a quarter before the next, never at one
  task automatic plan_reset(input int cycles_ahead, input int low_edges);
    if (reset_planned) $fatal(1, "bench: a reset is planned while one is pending");
    fall_edge = next_edge() + cycles_ahead;
    if (fall_edge <= last_table_write + TABLE_FLIGHT) fall_edge = last_table_write + TABLE_FLIGHT + 1;
    rise_edge = fall_edge + low_edges;
    fall_late = chance(2);
    rise_late = chance(2);
    reset_planned = 1'b1;
    settle_before(fall_edge);
  endtask

  task automatic move_reset_pin(input int edge_number);
    if (!reset_planned) return;
    if (edge_number == fall_edge + int'(fall_late)) begin
      if (fall_late) #(PERIOD_NS / 4.0);
      else #(PERIOD_NS * 3.0 / 4.0);
      rst_n = 1'b0;
      resets++;
      transition = 4095;
      last_taken_beat = NEVER;
    end else if (edge_number == rise_edge + int'(rise_late)) begin
      if (rise_late) #(PERIOD_NS / 4.0);
      else #(PERIOD_NS * 3.0 / 4.0);
      rst_n = 1'b1;
    end
  endtask

  function automatic logic [127:0] junk();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // the stimulus hands over one cycle at a time, and the driver applies it on the falling
  // edge for the next rising edge
  localparam int IDLE = 0;
  localparam int BEAT = 1;
  localparam int PACKET = 2;

  int           pending_kind = IDLE;
  logic [71:0]  pending_word = '0;
  bit           pending_given = 1'b0;
  logic [127:0] pending_samples = '0;
  event        driven;

  task automatic send(input int kind, input logic [71:0] word);
    pending_kind = kind;
    pending_word = word;
    @(driven);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) send(IDLE, '0);
  endtask

  task automatic given_beat(input logic [127:0] samples);
    pending_given = 1'b1;
    pending_samples = samples;
    send(BEAT, '0);
  endtask

  task automatic beat();
    send(BEAT, '0);
  endtask

  task automatic packet(input logic [71:0] word);
    send(PACKET, word);
  endtask

  task automatic idle_until(input int edge_number);
    while (next_edge() < edge_number) idle(1);
  endtask

  task automatic drain();
    idle_until(last_taken_beat + WINDOW + 1);
  endtask

  // samples

  function automatic logic [15:0] clip16(input real value);
    if (value > 32767.0) return 16'sd32767;
    if (value < -32768.0) return 16'h8000;
    return 16'($rtoi(value < 0.0 ? value - 0.5 : value + 0.5));
  endfunction

  function automatic logic [31:0] polar_sample(input int amplitude, input int phase_step);
    real angle;
    angle = 6.28318530717958647692 * real'(phase_step) / 4096.0;
    return {clip16(8.0 * amplitude * $sin(angle)), clip16(8.0 * amplitude * $cos(angle))};
  endfunction

  function automatic logic [31:0] random_sample();
    int corner [12] = '{-32768, -32767, -16384, -4096, -1, 0, 1, 2, 4095, 16384, 32766, 32767};
    int amplitude;
    case (random32() % 12)
      0, 1: return random32();
      2: return {16'(corner[random32() % 12]), 16'(corner[random32() % 12])};
      3: return {16'(random_range(-80, 80)), 16'(random_range(-80, 80))};
      4, 5, 6: begin
        amplitude = transition + random_range(-3, 3);
        if (amplitude < 0) amplitude = 0;
        return polar_sample(amplitude, random_range(0, 4095));
      end
      7: begin
        amplitude = 8 * (transition + random_range(-2, 2));
        if (amplitude > 32767) amplitude = 32767;
        if (amplitude < 0) amplitude = 0;
        case (random32() % 4)
          0: return {16'd0, 16'(amplitude)};
          1: return {16'(amplitude), 16'd0};
          2: return {16'd0, 16'(-amplitude)};
          default: return {16'(-amplitude), 16'd0};
        endcase
      end
      default: return polar_sample(random_range(0, 4400), random_range(0, 4095));
    endcase
  endfunction

  function automatic logic [127:0] random_beat();
    logic [127:0] samples;
    for (int lane = 0; lane < 4; lane++) samples[32 * lane +: 32] = random_sample();
    return samples;
  endfunction

  // packets

  function automatic logic [71:0] packet_word(input logic [3:0] opcode, input logic [7:0] address,
                                              input logic [55:0] payload, input logic half, input logic branch,
                                              input logic [1:0] lane);
    return {payload, address, lane, branch, half, opcode};
  endfunction

  function automatic logic [55:0] payload_with(input logic [31:0] value);
    logic [31:0] upper;
    upper = random32();
    return {upper[23:0], value};
  endfunction

  function automatic logic [71:0] write_word(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] fields;
    fields = random32();
    return packet_word(OP_REG_WRITE, address, payload_with(value), fields[0], fields[1], fields[3:2]);
  endfunction

  function automatic logic [71:0] read_word(input logic [7:0] address);
    logic [31:0] fields;
    fields = random32();
    return packet_word(OP_REG_READ, address, payload_with(random32()), fields[0], fields[1], fields[3:2]);
  endfunction

  function automatic logic [55:0] random_entry(input int index);
    logic [31:0] upper;
    logic [31:0] lower;
    upper = random32();
    lower = random32();
    case (random32() % 8)
      0: return {upper[23:0], lower};
      1: return {14'(chance(2) ? 8191 : -8192), 14'(chance(2) ? 8191 : -8192), lower[27:0]};
      default: return {14'(16 * index + random_range(-96, 96)), 14'(random_range(-8, 40)), 14'(random_range(-900, 900)),
                       14'(random_range(-120, 120))};
    endcase
  endfunction

  function automatic logic [71:0] table_write_word(input logic branch, input logic [7:0] index);
    logic [31:0] fields;
    fields = random32();
    return packet_word(OP_TABLE_WRITE, index, random_entry(int'(index)), fields[0], branch, fields[3:2]);
  endfunction

  function automatic logic [31:0] random_alignment();
    case (random32() % 8)
      0: return 32'd0;
      1: return 32'(ALIGN_DEPTH);
      2: return 32'(random_range(1, 5));
      3: return 32'(ALIGN_DEPTH - random_range(1, 4));
      default: return 32'(random_range(0, ALIGN_DEPTH));
    endcase
  endfunction

  function automatic logic [31:0] random_transition();
    case (random32() % 8)
      0: return 32'd0;
      1: return 32'd4095;
      2: return 32'(random_range(1, 64));
      3: return {random32() & 32'hFFFF_F000 | 32'(random_range(0, 4095))};
      default: return 32'(random_range(1000, 3600));
    endcase
  endfunction

  // one packet of any kind, good or bad
  function automatic logic [71:0] random_packet();
    logic [31:0] fields;
    fields = random32();
    case (random32() % 15)
      0, 1: return write_word(ADDR_TRANSITION, random_transition());
      2: return write_word(ADDR_NCO_FCW, random32());
      3: return write_word(ADDR_NCO_PHASE, random32());
      4, 5: return write_word(ADDR_ALIGN_MAIN_AP + 8'(random_range(0, 2)),
                              chance(6) ? 32'(random_range(ALIGN_DEPTH + 1, 200)) : random_alignment());
      6: return write_word(ADDR_CONTROL, chance(4) ? random32() | 32'h1 : random32() & ~32'h1);
      7: return write_word(ADDR_ERROR, random32());
      8: return write_word(8'(random_range(0, 12)), random32());
      9, 10: return read_word(8'(random_range(0, 12)));
      11: return read_word(ADDR_ERROR);
      12: return packet_word(OP_TABLE_READ, 8'(random32()), payload_with(random32()), fields[0], fields[1], fields[3:2]);
      13: return table_write_word(fields[1], 8'(random32()));
      default: return packet_word(fields[4] ? 4'd0 : 4'(random_range(5, 15)), 8'(random32()), payload_with(random32()),
                                  fields[0], fields[1], fields[3:2]);
    endcase
  endfunction

  // bb_cfg without bb_valid is ignored, so idle cycles carry it now and then. A table write
  // cut by a reset may write all copies or none, so none is left in flight.
  always @(negedge clk) begin : driver
    int           edge_number;
    logic [71:0]  word;
    logic [127:0] filler;
    edge_number = cycle + 1;
    filler = junk();

    if (resets > 0 && !(reset_planned && cycle >= fall_edge + int'(fall_late) && cycle < fall_edge + RESET_ACTS)) begin
      compares_expected++;
    end

    case (pending_kind)
      BEAT: begin
        bb_valid = 1'b1;
        bb_cfg = 1'b0;
        bb_data = pending_given ? pending_samples : random_beat();
        beats_sent++;
        if (!dropped(edge_number)) begin
          beats_taken++;
          last_taken_beat = edge_number;
          if (reset_planned && edge_number < fall_edge) begin
            if (edge_number + LATENCY <= fall_edge) beats_delivered++;
          end else begin
            undecided_beats.push_back(edge_number);
          end
        end
      end
      PACKET: begin
        word = pending_word;
        if (word[3:0] == OP_TABLE_WRITE) begin
          if (reset_planned && edge_number < fall_edge && edge_number + TABLE_FLIGHT >= fall_edge) word = read_word(ADDR_ERROR);
          else last_table_write = edge_number;
        end
        if (word[3:0] == OP_REG_WRITE && word[15:8] == ADDR_TRANSITION && window_open(edge_number) && !dropped(edge_number)) begin
          transition = int'(word[27:16]);
        end
        bb_valid = 1'b1;
        bb_cfg = 1'b1;
        bb_data = {filler[127:72], word};
        packets_sent++;
        if (!dropped(edge_number)) begin
          packets_taken++;
          if (reset_planned && edge_number < fall_edge) begin
            if (edge_number + STATUS_EDGE < fall_edge) status_expected++;
          end else begin
            undecided_packets.push_back(edge_number);
          end
        end
      end
      default: begin
        bb_valid = 1'b0;
        bb_cfg = chance(4);
        bb_data = filler;
      end
    endcase
    pending_kind = IDLE;
    pending_given = 1'b0;

    move_reset_pin(edge_number);
    if (reset_planned && edge_number >= rise_edge + FIRST_TAKEN) reset_planned = 1'b0;
    -> driven;
  end

  task automatic access();
    if (chance(16)) idle(1);
    else packet(random_packet());
  endtask

  task automatic load_tables();
    for (int index = 0; index < 512; index++) packet(table_write_word(1'(index / 256), 8'(index)));
  endtask

  // a full set of registers, then a few random packets, all inside an open window
  task automatic configure();
    logic [71:0] words [$];
    if (!window_open(next_edge())) $fatal(1, "bench: configuration inside the transmit-off window");
    words.push_back(write_word(ADDR_TRANSITION, random_transition()));
    words.push_back(write_word(ADDR_NCO_FCW, random32()));
    if (chance(2)) words.push_back(write_word(ADDR_NCO_PHASE, random32()));
    words.push_back(write_word(ADDR_ALIGN_MAIN_AP, random_alignment()));
    words.push_back(write_word(ADDR_ALIGN_PEAK_AP, random_alignment()));
    words.push_back(write_word(ADDR_ALIGN_PEAK_MAIN, random_alignment()));
    words.push_back(write_word(ADDR_CONTROL, chance(6) ? 32'h1 : 32'h0));
    words.push_back(read_word(ADDR_ERROR));
    words.push_back(write_word(ADDR_ERROR, chance(2) ? 32'h7F : 32'h3F));
    repeat (random_range(0, 8)) words.push_back(random_packet());
    foreach (words[n]) packet(words[n]);
  endtask

  // the first packet that the window takes, after a rejected one at its last edge now and then
  task automatic open_window();
    if (chance(3) && last_taken_beat != NEVER) begin
      idle_until(last_taken_beat + WINDOW);
      if (next_edge() == last_taken_beat + WINDOW) packet(read_word(ADDR_ERROR));
    end
    drain();
  endtask

  // phases

  task automatic phase_sustained();
    repeat (12) begin
      open_window();
      configure();
      repeat (random_range(1000, 3000)) beat();
    end
    drain();
  endtask

  task automatic phase_single();
    repeat (12) begin
      open_window();
      configure();
      repeat (80) begin
        idle(random_range(14, 60));
        beat();
      end
      idle(random_range(14, 60));
    end
    drain();
  endtask

  task automatic phase_gaps();
    repeat (12) begin
      open_window();
      configure();
      repeat (random_range(200, 400)) begin
        beat();
        idle(random_range(1, 12));
      end
    end
    drain();
  endtask

  // packets inside a burst are rejected and set ERROR bit 0. Between bursts the first
  // packets that the window takes change the configuration, and the next burst starts
  // in the cycle after the last of them.
  task automatic phase_burst();
    open_window();
    configure();
    repeat (80) begin
      beat();
      repeat (random_range(40, 200)) begin
        case (random32() % 12)
          0: idle(random_range(1, 3));
          1: access();
          default: beat();
        endcase
      end
      open_window();
      configure();
    end
    repeat (random_range(40, 200)) beat();
    drain();
    configure();
  endtask

  // single beats, each lane above or below T, with ERROR cleared before the beat and read
  // after it, so that every read shows which lanes of one beat set PEAK_SEEN
  task automatic phase_peak();
    logic [127:0] samples;
    int amplitude;
    open_window();
    configure();
    repeat (200) begin
      packet(write_word(ADDR_ERROR, 32'h7F));
      for (int lane = 0; lane < 4; lane++) begin
        amplitude = chance(2) ? transition + random_range(8, 300) : transition - random_range(8, 300);
        if (amplitude < 0) amplitude = 0;
        if (amplitude > 4095) amplitude = 4095;
        samples[32 * lane +: 32] = polar_sample(amplitude, random_range(0, 4095));
      end
      given_beat(samples);
      drain();
      packet(read_word(ADDR_ERROR));
      if (chance(8)) configure();
    end
    drain();
  endtask

  // one cycle of traffic of a kind: 0 sustained, 1 gaps of 1 to 12, 2 single beats, 3 beats
  // mixed with accesses
  int gap_left = 0;

  task automatic traffic_cycle(input int kind);
    if (kind == 0) begin
      beat();
    end else if (kind == 3) begin
      if (chance(3)) access();
      else if (chance(2)) beat();
      else idle(1);
    end else if (gap_left > 0) begin
      idle(1);
      gap_left--;
    end else begin
      beat();
      gap_left = (kind == 1) ? random_range(1, 12) : random_range(14, 60);
    end
  endtask

  task automatic traffic(input int kind, input int cycles);
    repeat (cycles) traffic_cycle(kind);
  endtask

  // rst_n falls at a random point of the traffic, and beats and packets are offered
  // throughout the reset and the edges after the rise that take nothing
  task automatic reset_round();
    int kind;
    int low_edges;
    kind = random_range(0, 3);
    low_edges = chance(2) ? RESET_ACTS : random_range(RESET_ACTS + 1, 20);
    plan_reset(random_range(1, 160), low_edges);
    while (next_edge() < fall_edge) traffic_cycle(kind);
    while (next_edge() < rise_edge + FIRST_TAKEN) begin
      if (chance(2)) access();
      else if (chance(2)) beat();
      else idle(1);
    end

    // the sixth edge after the rise takes the first beat or packet
    if (chance(2)) begin
      beat();
      traffic(kind, random_range(20, 200));
      drain();
    end
    configure();
  endtask

  task automatic phase_reset();
    open_window();
    configure();
    repeat (300) begin
      reset_round();
      traffic(random_range(0, 3), random_range(40, 200));
      drain();
      if (chance(2)) configure();
    end
  endtask

  // from power-up: a short wait, the first reset, and every table entry written before
  // any sample reads it
  task automatic power_up();
    #(PERIOD_NS / 4.0);
    $display("start state: current pm_main_code 0x%0h st_data 0x%0h, released pm_main_code 0x%0h st_data 0x%0h",
             current_pm_main_code, current_st_data, released_pm_main_code, released_st_data);
    idle(random_range(2, 10));
    plan_reset(0, chance(2) ? RESET_ACTS : random_range(RESET_ACTS + 1, 12));
    idle_until(rise_edge + FIRST_TAKEN);
    load_tables();
    configure();
  endtask

  task automatic phase_start();
    traffic(3, 400);
    drain();
    configure();
    traffic(0, 300);
    reset_round();
    traffic(1, 300);
    drain();
  endtask

  // run

  initial begin : clock
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin : watchdog
    #(PERIOD_NS * WATCHDOG_CYCLES);
    $display("ERROR watchdog: still running after %0d cycles", WATCHDOG_CYCLES);
    $fatal(1, "watchdog expired");
  end

  initial begin : run
    int    seed;
    int    minimum_active;
    string phases [$];
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phase=%s", phase));
    rng_state = 32'(seed) ^ 32'h9E37_79B9;
    if (rng_state == 0) rng_state = 32'h1;

    if (phase == "all") phases = '{"start", "sustained", "single", "gaps", "burst", "peak", "reset"};
    else phases = '{phase};

    power_up();
    foreach (phases[n]) begin
      case (phases[n])
        "start": phase_start();
        "sustained": phase_sustained();
        "single": phase_single();
        "gaps": phase_gaps();
        "burst": phase_burst();
        "peak": phase_peak();
        "reset": phase_reset();
        default: $fatal(1, "unknown phase %s", phases[n]);
      endcase
    end
    drain();
    idle(WINDOW + 2 * ALIGN_DEPTH);
    settle_before(next_edge());

    // the comparison of the last falling edge runs before the counts are read
    @(posedge clk);

    $display("cycle match: phase %s seed %0d, %0d cycles compared of %0d expected, %0d beats sent, %0d taken, %0d delivered, %0d active output cycles, %0d with peaking amplitude, %0d status words of %0d expected, %0d packets sent, %0d resets, %0d PEAK_SEEN sets, %0d clears",
             phase, seed, compared_cycles, compares_expected, beats_sent, beats_taken, beats_delivered, active_cycles,
             peak_cycles, status_words, status_expected, packets_sent, resets, peak_sets, peak_clears);
    if (compared_cycles < compares_expected) $fatal(1, "only %0d of %0d cycles compared", compared_cycles, compares_expected);
    if (status_words < status_expected || status_words > packets_taken) begin
      $fatal(1, "%0d status words for %0d packets that must return one and %0d taken", status_words, status_expected,
             packets_taken);
    end

    // every delivered beat loads pm_main_code in its output cycle, and only phases that repeat
    // those of the beat before leave it unchanged, so at least half of them must show
    minimum_active = (beats_delivered + 1) / 2;
    if (beats_delivered == 0) $fatal(1, "no beat reached the outputs");
    if (active_cycles < minimum_active) $fatal(1, "outputs moved in %0d cycles, expected at least %0d", active_cycles, minimum_active);
    if (peak_cycles == 0) $fatal(1, "no peaking amplitude was seen");
    // the short start phase offers few clears
    if (peak_sets == 0 || (phase == "all" && peak_clears == 0)) begin
      $fatal(1, "PEAK_SEEN was set %0d and cleared %0d times", peak_sets, peak_clears);
    end
    $display("CYCLE MATCH PASS");
    $finish;
  end

endmodule
