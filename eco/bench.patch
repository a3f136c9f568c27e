--- a/tb/dtx_model.sv
+++ b/tb/dtx_model.sv
@@ -239,14 +239,15 @@
   localparam int LATENCY = 19;
   localparam int STATUS_EDGE = 8;
   localparam int HISTORY = 64;
-  localparam logic [31:0] ID_VALUE = {16'hD7C0, 8'h02, 8'(ALIGN_DEPTH)};
+  localparam logic [31:0] ID_VALUE = {16'hD7C0, 8'h03, 8'(ALIGN_DEPTH)};
   localparam int MAIN_CLIP = 4;
   localparam int PEAK_CLIP = 5;
+  localparam int PEAK_SEEN = 6;
 
   // registers
   logic [11:0] transition;
   logic        mute;
-  logic [5:0]  error_bits;
+  logic [6:0]  error_bits;
   logic [31:0] nco_fcw;
   logic [31:0] nco_phase;
   logic [31:0] accumulator;
@@ -332,7 +333,7 @@
   task automatic clear_state();
     transition = 12'd4095;
     mute = 1'b0;
-    error_bits = 6'h0;
+    error_bits = 7'h0;
     nco_fcw = 32'h0;
     nco_phase = 32'h0;
     accumulator = 32'h0;
@@ -427,7 +428,7 @@
     case (address)
       ADDR_ID: return ID_VALUE;
       ADDR_CONTROL: return {31'h0, mute};
-      ADDR_ERROR: return {26'h0, error_bits};
+      ADDR_ERROR: return {25'h0, error_bits};
       ADDR_TRANSITION: return {20'h0, transition};
       ADDR_NCO_FCW: return nco_fcw;
       ADDR_NCO_PHASE: return nco_phase;
@@ -487,7 +488,7 @@
         OP_REG_WRITE: begin
           case (address)
             ADDR_CONTROL: mute = value[0];
-            ADDR_ERROR: error_bits = error_bits & ~value[5:0];
+            ADDR_ERROR: error_bits = error_bits & ~value[6:0];
             ADDR_TRANSITION: transition = value[11:0];
             ADDR_NCO_FCW: nco_fcw = value;
             ADDR_NCO_PHASE: begin
@@ -536,8 +537,9 @@
     due_read_index[slot] = address;
   endtask
 
-  // A clip is set in ERROR when its sample is taken, not at edge n + 16. No accepted packet
-  // falls within the window after a beat, and a reset clears both, so no read can tell.
+  // A clip or PEAK_SEEN is set in ERROR when its sample is taken, not at edge n + 16 or n + 13.
+  // No accepted packet falls within the window after a beat, and a reset clears both, so no
+  // read can tell.
   task automatic take_sample(input int sample_edge, input logic [127:0] word);
     polar_t polar;
     logic [11:0] main_code;
@@ -563,6 +565,7 @@
       slot_main_amplitude[slot][lane] = main_result.amplitude;
       slot_main_phase[slot][lane] = main_result.phase;
       if (polar.amplitude > transition) begin
+        error_bits[PEAK_SEEN] = 1'b1;
         if (!table_written[1][peak_code[11:4]] || table_unsure[1][peak_code[11:4]]) begin
           $error("model: sample reads peaking index %0d, which holds no known entry", peak_code[11:4]);
         end
--- a/tb/okabena_dtx_tb.sv
+++ b/tb/okabena_dtx_tb.sv
@@ -23,6 +23,7 @@
   localparam int FILLER_INDEX = CASE_INDEX + CASES;
   localparam logic [15:0] MAIN_CLIP_BIT = 16'h10;
   localparam logic [15:0] PEAK_CLIP_BIT = 16'h20;
+  localparam logic [15:0] PEAK_SEEN_BIT = 16'h40;
 
   // entries and code fractions with the amplitude sums that they give. Case 0 is the safe
   // entry, 1 to 4 end exactly at 0 or 4095, and 5 to 14 clip with each pattern of sum bits
@@ -156,6 +157,12 @@
   logic [55:0] table_image [2][256];
   logic [1:0]  clip_expected = '0;
 
+  // PEAK_SEEN from the bench's own CORDIC and its copy of T, while every write to them is known
+  int          transition_copy = 4095;
+  bit          transition_known = 1'b1;
+  bit          peak_expected = 1'b0;
+  bit          peak_known = 1'b1;
+
   // carrier from the cycle count, A(n) = carrier_base + 4 F (n - carrier_edge)
   logic [31:0] carrier_base = '0;
   int          carrier_edge = 0;
@@ -352,13 +359,22 @@
   endtask
 
   task automatic beat(input logic [127:0] samples);
+    polar_t polar;
     @(negedge clk);
     bb_valid = 1'b1;
     bb_cfg = 1'b0;
     bb_data = samples;
     last_beat_edge = cycle + 1;
+    if (!reset_pending) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        polar = cordic(samples[32 * lane +: 16], samples[32 * lane + 16 +: 16]);
+        if (!transition_known) peak_known = 1'b0;
+        else if (int'(polar.amplitude) > transition_copy) peak_expected = 1'b1;
+      end
+    end
   endtask
 
+  // a write of T or of a PEAK_SEEN clear is unknown until reg_write names its outcome
   task automatic packet(input logic [71:0] word);
     logic [127:0] filler;
     filler = junk();
@@ -367,6 +383,8 @@
     bb_cfg = 1'b1;
     bb_data = {filler[127:72], word};
     last_packet_edge = cycle + 1;
+    if (word[3:0] == 4'(OP_REG_WRITE) && word[15:8] == 8'(ADDR_TRANSITION)) transition_known = 1'b0;
+    if (word[3:0] == 4'(OP_REG_WRITE) && word[15:8] == 8'(ADDR_ERROR) && word[22]) peak_known = 1'b0;
   endtask
 
   // fields that an opcode does not use carry random bits
@@ -385,11 +403,27 @@
 
   task automatic reg_write(input int address, input logic [31:0] value, input int code = -1);
     logic [55:0] payload;
+    bit transition_was_known;
+    bit peak_was_known;
     payload = junk56();
     payload[31:0] = value;
+    transition_was_known = transition_known;
+    peak_was_known = peak_known;
     packet(build(OP_REG_WRITE, address, payload, random32() % 2 == 1, random32() % 2, random32() % 4));
     if (code >= 0) expect_status(code, '0);
-    if (code == CODE_OK && address == ADDR_ERROR) clip_expected &= ~value[5:4];
+    if (code > CODE_OK) begin
+      transition_known = transition_was_known;
+      peak_known = peak_was_known;
+    end
+    if (code == CODE_OK && address == ADDR_TRANSITION) begin
+      transition_copy = int'(value[11:0]);
+      transition_known = 1'b1;
+    end
+    if (code == CODE_OK && address == ADDR_ERROR) begin
+      clip_expected &= ~value[5:4];
+      if (value[6]) peak_expected = 1'b0;
+      peak_known = peak_was_known || value[6];
+    end
     if (code == CODE_OK && address == ADDR_NCO_PHASE) begin
       carrier_base = value;
       carrier_edge = last_packet_edge + 1;
@@ -450,6 +484,10 @@
     carrier_edge = 0;
     carrier_fcw = '0;
     clip_expected = '0;
+    transition_copy = 4095;
+    transition_known = 1'b1;
+    peak_expected = 1'b0;
+    peak_known = 1'b1;
     last_beat_edge = -1000;
     reset_pending = 1'b0;
   endtask
@@ -590,6 +628,11 @@
     end
   endtask
 
+  function automatic logic [15:0] peak_bit();
+    if (!peak_known) fail("the bench lost track of PEAK_SEEN through a write of unknown outcome");
+    return peak_expected ? PEAK_SEEN_BIT : 16'h0;
+  endfunction
+
   // tests
 
   task automatic test_workload();
@@ -729,8 +772,8 @@
     bit half;
     int index;
 
-    reset_value = '{32'hD7C0_0200 | ALIGN_DEPTH, 0, 0, 4095, 0, 0, 0, 0, 0};
-    mask = '{32'h0, 32'h1, 32'h3F, 32'hFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h7F, 32'h7F, 32'h7F};
+    reset_value = '{32'hD7C0_0300 | ALIGN_DEPTH, 0, 0, 4095, 0, 0, 0, 0, 0};
+    mask = '{32'h0, 32'h1, 32'h7F, 32'hFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h7F, 32'h7F, 32'h7F};
     minimum_results = 500;
     reset_and_wait();
 
@@ -823,7 +866,7 @@
     idle_until(last_beat_edge + WINDOW);
     reg_read(ADDR_TRANSITION, 1'b0, CODE_REJECTED);
     if (last_packet_edge != last_beat_edge + WINDOW) fail("bench did not place a packet at s + B");
-    reg_read(ADDR_ERROR, 1'b0, CODE_OK, {10'h0, clip_expected, 4'h1});
+    reg_read(ADDR_ERROR, 1'b0, CODE_OK, {10'h0, clip_expected, 4'h1} | peak_bit());
     if (last_packet_edge != last_beat_edge + WINDOW + 1) fail("bench did not place a packet at s + B + 1");
     reg_read(ADDR_TRANSITION, 1'b0, CODE_OK, 16'd3000);
     table_read(0, 3, index, 1'b0, CODE_OK);
@@ -954,7 +997,7 @@
     reg_read(ADDR_ALIGN_MAIN_AP, 1'b0, CODE_OK, 16'd13);
     reg_read(ADDR_ALIGN_PEAK_AP, 1'b0, CODE_OK, 16'd0);
     reg_read(ADDR_ALIGN_PEAK_MAIN, 1'b0, CODE_OK, 16'd0);
-    reg_read(ADDR_ERROR, 1'b0, CODE_OK, 16'h8);
+    reg_read(ADDR_ERROR, 1'b0, CODE_OK, 16'h8 | peak_bit());
     isolated_beat(13, 0, 0);
   endtask
 
@@ -1117,7 +1160,7 @@
     reg_read(ADDR_TRANSITION, 1'b0, CODE_OK, 16'd4095);
     reg_read(ADDR_ALIGN_PEAK_MAIN, 1'b0, CODE_OK, 16'd0);
     reg_read(ADDR_NCO_FCW, 1'b0, CODE_OK, 16'd0);
-    reg_read(ADDR_ERROR, 1'b0, CODE_OK, {10'h0, clip_expected, 4'h1});
+    reg_read(ADDR_ERROR, 1'b0, CODE_OK, {10'h0, clip_expected, 4'h1} | peak_bit());
     idle(STATUS_EDGE + 2);
 
     // packets in flight and in the input register at the fall, packets offered through the reset
@@ -1261,8 +1304,20 @@
     return samples;
   endfunction
 
+  task automatic load_case_tables();
+    for (int branch = 0; branch < 2; branch++) begin
+      for (int index = 0; index < 256; index++) begin
+        if (index >= CASE_INDEX && index < FILLER_INDEX) begin
+          table_write(branch, index, case_entry(index - CASE_INDEX), CODE_OK);
+        end else begin
+          table_write(branch, index, case_entry(0), CODE_OK);
+        end
+      end
+    end
+  endtask
+
   task automatic expect_error(input logic [15:0] value);
-    reg_read(ADDR_ERROR, 1'b0, CODE_OK, value);
+    reg_read(ADDR_ERROR, 1'b0, CODE_OK, value | peak_bit());
     reg_read(ADDR_ERROR, 1'b1, CODE_OK, 16'h0);
   endtask
 
@@ -1273,9 +1328,9 @@
     beat(case_beat(branch, lane, number));
     drain();
     bit_set = branch == 1 ? PEAK_CLIP_BIT : MAIN_CLIP_BIT;
-    reg_read(ADDR_ERROR, 1'b0, CODE_OK, case_clips(number) ? bit_set : 16'h0);
+    reg_read(ADDR_ERROR, 1'b0, CODE_OK, (case_clips(number) ? bit_set : 16'h0) | peak_bit());
     reg_write(ADDR_ERROR, 32'(bit_set), CODE_OK);
-    reg_read(ADDR_ERROR, 1'b0, CODE_OK, 16'h0);
+    reg_read(ADDR_ERROR, 1'b0, CODE_OK, peak_bit());
   endtask
 
   task automatic test_clip();
@@ -1284,7 +1339,7 @@
 
     minimum_results = 1500;
     reset_and_wait();
-    reg_read(ADDR_ID, 1'b0, CODE_OK, 16'h0200 | 16'(ALIGN_DEPTH));
+    reg_read(ADDR_ID, 1'b0, CODE_OK, 16'h0300 | 16'(ALIGN_DEPTH));
     reg_read(ADDR_ID, 1'b1, CODE_OK, 16'hD7C0);
     expect_error(16'h0);
 
@@ -1296,15 +1351,7 @@
       end
     end
 
-    for (int branch = 0; branch < 2; branch++) begin
-      for (int index = 0; index < 256; index++) begin
-        if (index >= CASE_INDEX && index < FILLER_INDEX) begin
-          table_write(branch, index, case_entry(index - CASE_INDEX), CODE_OK);
-        end else begin
-          table_write(branch, index, case_entry(0), CODE_OK);
-        end
-      end
-    end
+    load_case_tables();
     reg_write(ADDR_TRANSITION, CLIP_TRANSITION, CODE_OK);
 
     // sums of exactly 0 and 4095 on every lane clip nothing
@@ -1437,6 +1484,209 @@
     expect_error(16'h0);
   endtask
 
+  // peak seen
+
+  // amplitude codes at or below T and above it, which keep both branches off the clipping cases
+  function automatic int quiet_amplitude(input int transition);
+    if (transition >= 16 * FILLER_INDEX) return random_range(16 * FILLER_INDEX, transition);
+    return random_range(0, transition < 16 * CASE_INDEX ? transition : 16 * CASE_INDEX - 1);
+  endfunction
+
+  function automatic int active_amplitude(input int transition);
+    return random_range(transition + 1, transition + 255 < 4095 ? transition + 255 : 4095);
+  endfunction
+
+  // one lane at the given code and the others at or below T
+  function automatic logic [127:0] peak_beat(input int lane, input int amplitude, input int transition);
+    logic [127:0] samples;
+    for (int other = 0; other < 4; other++) begin
+      samples[32 * other +: 32] = sample_at(other == lane ? amplitude : quiet_amplitude(transition), other);
+    end
+    return samples;
+  endfunction
+
+  // ERROR as the test names it, which the bench's own PEAK_SEEN must agree with
+  task automatic expect_peak(input logic [15:0] value);
+    reg_read(ADDR_ERROR, 1'b0, CODE_OK, value);
+    reg_read(ADDR_ERROR, 1'b1, CODE_OK, 16'h0);
+    if (!peak_known || peak_expected != value[6]) fail("the bench's own PEAK_SEEN disagrees with the test");
+  endtask
+
+  task automatic expect_first_packet();
+    if (last_packet_edge != rise_edge + FIRST_TAKEN) fail("the read was not in the first cycle that takes packets");
+  endtask
+
+  task automatic peak_round(input int lane, input int transition);
+    repeat (random_range(0, 3)) beat(peak_beat(random_range(0, 3), transition, transition));
+    beat(peak_beat(lane, active_amplitude(transition), transition));
+    drain();
+    reg_read(ADDR_ERROR, 1'b0, CODE_OK, PEAK_SEEN_BIT);
+    if (last_packet_edge != last_beat_edge + WINDOW + 1) fail("the read of PEAK_SEEN was not at s + B + 1");
+    expect_peak(PEAK_SEEN_BIT);
+    reg_write(ADDR_ERROR, 32'(PEAK_SEEN_BIT), CODE_OK);
+    expect_peak(16'h0);
+  endtask
+
+  task automatic test_peak();
+    int transitions [5] = '{0, 1, 2000, 4094, 4095};
+    int active_transitions [3] = '{0, 2000, 4094};
+    int transition;
+    int beat_edge;
+    logic [127:0] samples;
+    bit depth_seen [21];
+
+    minimum_results += 800;
+
+    // the status words of the test before leave ahead of the reset
+    idle(STATUS_EDGE + 2);
+    reset_and_wait();
+    reg_read(ADDR_ERROR, 1'b0, CODE_OK, 16'h0);
+    expect_first_packet();
+    reg_read(ADDR_ID, 1'b0, CODE_OK, 16'h0300 | 16'(ALIGN_DEPTH));
+    reg_read(ADDR_ID, 1'b1, CODE_OK, 16'hD7C0);
+    load_case_tables();
+
+    // samples at T and below set nothing, with MUTE clear and set, down to T = 0 and up to the
+    // saturated amplitude at T = 4095
+    for (int mute = 0; mute < 2; mute++) begin
+      reg_write(ADDR_CONTROL, 32'(mute), CODE_OK);
+      foreach (transitions[n]) begin
+        transition = transitions[n];
+        reg_write(ADDR_TRANSITION, transition, CODE_OK);
+        for (int shift = 0; shift < 8; shift++) begin
+          samples = peak_beat(shift % 4, transition, transition);
+          if (transition == 4095 && shift >= 4) samples[32 * (shift % 4) +: 32] = {16'sh7FFF, 16'sh8000};
+          beat(samples);
+        end
+        drain();
+        expect_peak(16'h0);
+      end
+    end
+
+    // a peak-active sample on each lane alone sets it, for the first read at s + B + 1, and
+    // after a clear a new one sets it again
+    for (int mute = 0; mute < 2; mute++) begin
+      reg_write(ADDR_CONTROL, 32'(mute), CODE_OK);
+      foreach (active_transitions[n]) begin
+        transition = active_transitions[n];
+        reg_write(ADDR_TRANSITION, transition, CODE_OK);
+        for (int lane = 0; lane < 4; lane++) peak_round(lane, transition);
+      end
+    end
+    reg_write(ADDR_CONTROL, 32'h0, CODE_OK);
+
+    // the alignment registers at their deepest leave it as it is
+    reg_write(ADDR_TRANSITION, CLIP_TRANSITION, CODE_OK);
+    reg_write(ADDR_ALIGN_MAIN_AP, 32'(ALIGN_DEPTH), CODE_OK);
+    reg_write(ADDR_ALIGN_PEAK_AP, 32'(ALIGN_DEPTH), CODE_OK);
+    reg_write(ADDR_ALIGN_PEAK_MAIN, 32'(ALIGN_DEPTH), CODE_OK);
+    for (int lane = 0; lane < 4; lane++) peak_round(3 - lane, CLIP_TRANSITION);
+
+    // it persists over refused clears before and after it is set, writes of data bit 6 to the
+    // other registers, every other error, table accesses, samples at or below T and closed gates
+    beat(peak_beat(1, active_amplitude(CLIP_TRANSITION), CLIP_TRANSITION));
+    reg_write(ADDR_ERROR, 32'(PEAK_SEEN_BIT), CODE_REJECTED);
+    idle(20);
+    reg_write(ADDR_ERROR, 32'h7F, CODE_REJECTED);
+    drain();
+    expect_peak(PEAK_SEEN_BIT | 16'h1);
+    reg_write(ADDR_CONTROL, 32'h40, CODE_OK);
+    reg_write(ADDR_TRANSITION, CLIP_TRANSITION | 32'hFFFF_F000, CODE_OK);
+    reg_write(ADDR_NCO_FCW, 32'h40, CODE_OK);
+    reg_write(ADDR_NCO_PHASE, 32'hFFFF_FFFF, CODE_OK);
+    reg_write(ADDR_ALIGN_MAIN_AP, 32'h40, CODE_OK);
+    reg_write(ADDR_ALIGN_PEAK_AP, 32'h40, CODE_OK);
+    reg_write(ADDR_ALIGN_PEAK_MAIN, 32'h40, CODE_OK);
+    reg_write(ADDR_ID, 32'h40, CODE_BAD_ADDRESS);
+    reg_write(9, 32'h40, CODE_BAD_ADDRESS);
+    reg_write(ADDR_ALIGN_PEAK_AP, 32'h41, CODE_BAD_VALUE);
+    packet(build(0, ADDR_ERROR, 56'h40, 1'b0, 0, 0));
+    expect_status(CODE_BAD_OPCODE, '0);
+    packet(build(15, ADDR_ERROR, 56'hFF_FFFF_FFFF_FFFF, 1'b1, 1, 3));
+    expect_status(CODE_BAD_OPCODE, '0);
+    table_write(0, 7, case_entry(0) | 56'h40, CODE_OK);
+    table_read(0, 2, 7, 1'b0, CODE_OK);
+    table_read(1, 1, 7, 1'b1, CODE_OK);
+    expect_peak(PEAK_SEEN_BIT | 16'hF);
+    reg_write(ADDR_ERROR, 32'hFFFF_FFBF, CODE_OK);
+    expect_peak(PEAK_SEEN_BIT);
+    reg_write(ADDR_ERROR, 32'h3F, CODE_OK);
+    reg_write(ADDR_ERROR, 32'h80, CODE_OK);
+    expect_peak(PEAK_SEEN_BIT);
+    reg_write(ADDR_ALIGN_MAIN_AP, 32'd0, CODE_OK);
+    reg_write(ADDR_ALIGN_PEAK_AP, 32'd0, CODE_OK);
+    reg_write(ADDR_ALIGN_PEAK_MAIN, 32'd0, CODE_OK);
+    repeat (20) beat(peak_beat(random_range(0, 3), CLIP_TRANSITION, CLIP_TRANSITION));
+    drain();
+    expect_peak(PEAK_SEEN_BIT);
+    idle(4 * WINDOW);
+    expect_peak(PEAK_SEEN_BIT);
+
+    // a clear of bit 6 alone leaves the other bits, and one with them clears all
+    beat(both_beat(2, 9, 12));
+    reg_write(ADDR_ERROR, 32'(PEAK_SEEN_BIT), CODE_REJECTED);
+    drain();
+    packet(build(0, 0, '0, 1'b0, 0, 0));
+    expect_status(CODE_BAD_OPCODE, '0);
+    reg_write(ADDR_ID, 32'h0, CODE_BAD_ADDRESS);
+    reg_write(ADDR_ALIGN_MAIN_AP, ALIGN_DEPTH + 1, CODE_BAD_VALUE);
+    expect_peak(16'h7F);
+    reg_write(ADDR_ERROR, 32'(PEAK_SEEN_BIT), CODE_OK);
+    expect_peak(16'h3F);
+    beat(peak_beat(0, active_amplitude(CLIP_TRANSITION), CLIP_TRANSITION));
+    drain();
+    expect_peak(16'h7F);
+    reg_write(ADDR_ERROR, 32'h7F, CODE_OK);
+    expect_peak(16'h0);
+    beat(both_beat(1, 14, 5));
+    drain();
+    expect_peak(16'h70);
+    reg_write(ADDR_ERROR, 32'hFFFF_FFFF, CODE_OK);
+    expect_peak(16'h0);
+
+    // resets of the minimum length with one peak-active sample at each depth of the pipeline,
+    // every other one with the bit already set, and the read in the first cycle after them
+    for (int depth = 0; depth <= 20; depth++) begin
+      reg_write(ADDR_TRANSITION, CLIP_TRANSITION, CODE_OK);
+      idle(STATUS_EDGE + 2);
+      if (depth % 2 == 0) begin
+        beat(peak_beat(random_range(0, 3), active_amplitude(CLIP_TRANSITION), CLIP_TRANSITION));
+        idle(20);
+      end
+      beat(peak_beat(depth % 4, active_amplitude(CLIP_TRANSITION), CLIP_TRANSITION));
+      beat_edge = last_beat_edge;
+      idle(depth);
+      reset_pending = 1'b1;
+      fork
+        reset_pulse(3);
+        offer_during_reset(1'b0, 1'b1);
+      join
+      if (quiet_from - beat_edge >= 0 && quiet_from - beat_edge <= 20) depth_seen[quiet_from - beat_edge] = 1'b1;
+      reg_read(ADDR_ERROR, 1'b0, CODE_OK, 16'h0);
+      expect_first_packet();
+    end
+    foreach (depth_seen[depth]) begin
+      if (!depth_seen[depth]) fail($sformatf("no reset fell %0d edges after a peak-active beat", depth));
+    end
+    idle(40);
+    expect_peak(16'h0);
+
+    // reset in the middle of traffic that is peak-active in every beat
+    reg_write(ADDR_TRANSITION, CLIP_TRANSITION, CODE_OK);
+    repeat (30) beat(peak_beat(random_range(0, 3), active_amplitude(CLIP_TRANSITION), CLIP_TRANSITION));
+    reset_pending = 1'b1;
+    fork
+      reset_pulse(3);
+      while (reset_pending || next_edge() < rise_edge + FIRST_TAKEN) begin
+        beat(peak_beat(random_range(0, 3), active_amplitude(CLIP_TRANSITION), CLIP_TRANSITION));
+      end
+    join
+    reg_read(ADDR_ERROR, 1'b0, CODE_OK, 16'h0);
+    expect_first_packet();
+    idle(40);
+    expect_peak(16'h0);
+  endtask
+
   task automatic test_random();
     int action;
     int kind;
@@ -1532,7 +1782,11 @@
       "arith": test_arith();
       "gaps": test_gaps();
       "reset": test_reset();
-      "clip": test_clip();
+      // the ERROR monitors share one run, because sign-off allows the bench twelve
+      "clip": begin
+        test_clip();
+        test_peak();
+      end
       "random": test_random();
       default: begin
         fail($sformatf("unknown test %s", test_name));
