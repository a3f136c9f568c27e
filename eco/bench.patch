--- a/design.json
+++ b/design.json
@@ -50,6 +50,7 @@
       "+test=arith",
       "+test=gaps",
       "+test=reset",
+      "+test=clip",
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=random +seed=3"
--- a/tb/dtx_model.sv
+++ b/tb/dtx_model.sv
@@ -42,6 +42,7 @@
   typedef struct packed {
     logic [11:0] amplitude;
     logic [11:0] phase;
+    logic        clip;
   } branch_result_t;
 
   function automatic polar_t cordic(input logic signed [15:0] i_in, input logic signed [15:0] q_in);
@@ -115,6 +116,7 @@
 
     amplitude = interpolate(entry[55:42], entry[41:28], code[3:0]);
     phase = interpolate(entry[27:14], entry[13:0], code[3:0]);
+    result.clip = amplitude < 0 || amplitude > 4095;
     if (amplitude < 0) begin
       result.amplitude = 12'd0;
     end else if (amplitude > 4095) begin
@@ -237,12 +239,14 @@
   localparam int LATENCY = 19;
   localparam int STATUS_EDGE = 8;
   localparam int HISTORY = 64;
-  localparam logic [31:0] ID_VALUE = {16'hD7C0, 8'h01, 8'(ALIGN_DEPTH)};
+  localparam logic [31:0] ID_VALUE = {16'hD7C0, 8'h02, 8'(ALIGN_DEPTH)};
+  localparam int MAIN_CLIP = 4;
+  localparam int PEAK_CLIP = 5;
 
   // registers
   logic [11:0] transition;
   logic        mute;
-  logic [3:0]  error_bits;
+  logic [5:0]  error_bits;
   logic [31:0] nco_fcw;
   logic [31:0] nco_phase;
   logic [31:0] accumulator;
@@ -328,7 +332,7 @@
   task automatic clear_state();
     transition = 12'd4095;
     mute = 1'b0;
-    error_bits = 4'h0;
+    error_bits = 6'h0;
     nco_fcw = 32'h0;
     nco_phase = 32'h0;
     accumulator = 32'h0;
@@ -423,7 +427,7 @@
     case (address)
       ADDR_ID: return ID_VALUE;
       ADDR_CONTROL: return {31'h0, mute};
-      ADDR_ERROR: return {28'h0, error_bits};
+      ADDR_ERROR: return {26'h0, error_bits};
       ADDR_TRANSITION: return {20'h0, transition};
       ADDR_NCO_FCW: return nco_fcw;
       ADDR_NCO_PHASE: return nco_phase;
@@ -483,7 +487,7 @@
         OP_REG_WRITE: begin
           case (address)
             ADDR_CONTROL: mute = value[0];
-            ADDR_ERROR: error_bits = error_bits & ~value[3:0];
+            ADDR_ERROR: error_bits = error_bits & ~value[5:0];
             ADDR_TRANSITION: transition = value[11:0];
             ADDR_NCO_FCW: nco_fcw = value;
             ADDR_NCO_PHASE: begin
@@ -532,6 +536,8 @@
     due_read_index[slot] = address;
   endtask
 
+  // A clip is set in ERROR when its sample is taken, not at edge n + 16. No accepted packet
+  // falls within the window after a beat, and a reset clears both, so no read can tell.
   task automatic take_sample(input int sample_edge, input logic [127:0] word);
     polar_t polar;
     logic [11:0] main_code;
@@ -551,6 +557,7 @@
         $error("model: sample reads main index %0d, which holds no known entry", main_code[11:4]);
       end
       main_result = table_lookup(table_entry[0][main_code[11:4]], main_code, polar.phase, carrier);
+      if (main_result.clip) error_bits[MAIN_CLIP] = 1'b1;
       slot_sample[slot][lane] = 1'b1;
       slot_active[slot][lane] = polar.amplitude > transition;
       slot_main_amplitude[slot][lane] = main_result.amplitude;
@@ -560,6 +567,7 @@
           $error("model: sample reads peaking index %0d, which holds no known entry", peak_code[11:4]);
         end
         peak_result = table_lookup(table_entry[1][peak_code[11:4]], peak_code, polar.phase, carrier);
+        if (peak_result.clip) error_bits[PEAK_CLIP] = 1'b1;
         slot_peak_amplitude[slot][lane] = peak_result.amplitude;
         slot_peak_phase[slot][lane] = peak_result.phase;
       end else begin
--- a/tb/okabena_dtx_tb.sv
+++ b/tb/okabena_dtx_tb.sv
@@ -17,6 +17,22 @@
   localparam int PM_MAIN = 2;
   localparam int PM_PEAK = 3;
 
+  localparam int CLIP_TRANSITION = 2000;
+  localparam int CASE_INDEX = 16;
+  localparam int CASES = 15;
+  localparam int FILLER_INDEX = CASE_INDEX + CASES;
+  localparam logic [15:0] MAIN_CLIP_BIT = 16'h10;
+  localparam logic [15:0] PEAK_CLIP_BIT = 16'h20;
+
+  // entries and code fractions with the amplitude sums that they give. Case 0 is the safe
+  // entry, 1 to 4 end exactly at 0 or 4095, and 5 to 14 clip with each pattern of sum bits
+  // 14:12 that a clip can have.
+  localparam int CASE_VALUE [CASES] = '{2000, 0, 4095, 4000, 0, 4096, 4000, 8191, 8191, -1, 0, -8192, -8192, -8192, -8192};
+  localparam int CASE_SLOPE [CASES] = '{0, 0, 0, 101, -1, 0, 102, 1000, 8191, 0, -1, 0, -2000, -6000, -8192};
+  localparam int CASE_FRACTION [CASES] = '{0, 5, 9, 15, 7, 3, 15, 15, 15, 0, 15, 8, 15, 15, 15};
+  localparam int CASE_SUM [CASES] = '{2000, 0, 4095, 4095, 0, 4096, 4096, 9129, 15870, -1, -1, -8192, -10067, -13817,
+                                      -15872};
+
   typedef struct {
     int edge_number;
     int signal;
@@ -138,6 +154,7 @@
   bit          reset_pending = 1'b0;
   int          minimum_results = 0;
   logic [55:0] table_image [2][256];
+  logic [1:0]  clip_expected = '0;
 
   // carrier from the cycle count, A(n) = carrier_base + 4 F (n - carrier_edge)
   logic [31:0] carrier_base = '0;
@@ -167,12 +184,12 @@
     return low + int'(random32() % 32'(high - low + 1));
   endfunction
 
-  task automatic fail(input string message);
+  function automatic void fail(input string message);
     if (failures < REPORT_LIMIT) begin
       $display("ERROR cycle %0d: %s", cycle, message);
     end
     failures++;
-  endtask
+  endfunction
 
   // comparison with the model after every rising edge
 
@@ -372,6 +389,7 @@
     payload[31:0] = value;
     packet(build(OP_REG_WRITE, address, payload, random32() % 2 == 1, random32() % 2, random32() % 4));
     if (code >= 0) expect_status(code, '0);
+    if (code == CODE_OK && address == ADDR_ERROR) clip_expected &= ~value[5:4];
     if (code == CODE_OK && address == ADDR_NCO_PHASE) begin
       carrier_base = value;
       carrier_edge = last_packet_edge + 1;
@@ -431,6 +449,7 @@
     carrier_base = '0;
     carrier_edge = 0;
     carrier_fcw = '0;
+    clip_expected = '0;
     last_beat_edge = -1000;
     reset_pending = 1'b0;
   endtask
@@ -551,6 +570,26 @@
     return carrier_phase(accumulator, carrier_fcw, lane);
   endfunction
 
+  // clip bits of a beat from the CORDIC and the bench's own copy of the tables
+  task automatic tracked_beat(input logic [127:0] samples, input int transition);
+    polar_t polar;
+    int code;
+    branch_result_t result;
+
+    beat(samples);
+    for (int lane = 0; lane < 4; lane++) begin
+      polar = cordic(samples[32 * lane +: 16], samples[32 * lane + 16 +: 16]);
+      code = int'(polar.amplitude) < transition ? int'(polar.amplitude) : transition;
+      result = table_lookup(table_image[0][code / 16], 12'(code), polar.phase, 12'd0);
+      if (result.clip) clip_expected[0] = 1'b1;
+      if (int'(polar.amplitude) > transition) begin
+        code = int'(polar.amplitude) - transition;
+        result = table_lookup(table_image[1][code / 16], 12'(code), polar.phase, 12'd0);
+        if (result.clip) clip_expected[1] = 1'b1;
+      end
+    end
+  endtask
+
   // tests
 
   task automatic test_workload();
@@ -690,8 +729,8 @@
     bit half;
     int index;
 
-    reset_value = '{32'hD7C0_0100 | ALIGN_DEPTH, 0, 0, 4095, 0, 0, 0, 0, 0};
-    mask = '{32'h0, 32'h1, 32'hF, 32'hFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h7F, 32'h7F, 32'h7F};
+    reset_value = '{32'hD7C0_0200 | ALIGN_DEPTH, 0, 0, 4095, 0, 0, 0, 0, 0};
+    mask = '{32'h0, 32'h1, 32'h3F, 32'hFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h7F, 32'h7F, 32'h7F};
     minimum_results = 500;
     reset_and_wait();
 
@@ -770,7 +809,7 @@
     reg_write(ADDR_TRANSITION, 32'd3000, CODE_OK);
     reg_write(ADDR_ALIGN_PEAK_MAIN, 32'd0, CODE_OK);
     reg_write(ADDR_CONTROL, 32'd0, CODE_OK);
-    repeat (5) beat(random_beat());
+    repeat (5) tracked_beat(random_beat(), 3000);
     reg_write(ADDR_ERROR, 32'hF, CODE_REJECTED);
     reg_write(ADDR_TRANSITION, 32'd10, CODE_REJECTED);
     packet(build(0, 0, '0, 1'b0, 0, 0));
@@ -780,11 +819,11 @@
     index = random32() % 256;
     table_write(0, index, ~table_image[0][index], CODE_REJECTED);
     table_read(0, 1, index, 1'b0, CODE_REJECTED);
-    beat(random_beat());
+    tracked_beat(random_beat(), 3000);
     idle_until(last_beat_edge + WINDOW);
     reg_read(ADDR_TRANSITION, 1'b0, CODE_REJECTED);
     if (last_packet_edge != last_beat_edge + WINDOW) fail("bench did not place a packet at s + B");
-    reg_read(ADDR_ERROR, 1'b0, CODE_OK, 16'h1);
+    reg_read(ADDR_ERROR, 1'b0, CODE_OK, {10'h0, clip_expected, 4'h1});
     if (last_packet_edge != last_beat_edge + WINDOW + 1) fail("bench did not place a packet at s + B + 1");
     reg_read(ADDR_TRANSITION, 1'b0, CODE_OK, 16'd3000);
     table_read(0, 3, index, 1'b0, CODE_OK);
@@ -1070,15 +1109,15 @@
       reset_pulse(3);
       offer_during_reset(1'b0, 1'b1);
     join
-    beat({4{polar_sample(3000, 1000)}});
+    tracked_beat({4{polar_sample(3000, 1000)}}, 4095);
     if (last_beat_edge != rise_edge + FIRST_TAKEN) fail("bench missed the sixth edge after the rise");
-    repeat (30) beat(random_beat());
+    repeat (30) tracked_beat(random_beat(), 4095);
     reg_read(ADDR_TRANSITION, 1'b0, CODE_REJECTED);
     drain();
     reg_read(ADDR_TRANSITION, 1'b0, CODE_OK, 16'd4095);
     reg_read(ADDR_ALIGN_PEAK_MAIN, 1'b0, CODE_OK, 16'd0);
     reg_read(ADDR_NCO_FCW, 1'b0, CODE_OK, 16'd0);
-    reg_read(ADDR_ERROR, 1'b0, CODE_OK, 16'h1);
+    reg_read(ADDR_ERROR, 1'b0, CODE_OK, {10'h0, clip_expected, 4'h1});
     idle(STATUS_EDGE + 2);
 
     // packets in flight and in the input register at the fall, packets offered through the reset
@@ -1158,6 +1197,246 @@
     end
   endtask
 
+  // clip monitor
+
+  function automatic bit case_clips(input int number);
+    return CASE_SUM[number] < 0 || CASE_SUM[number] > 4095;
+  endfunction
+
+  function automatic logic [55:0] case_entry(input int number);
+    return {14'(CASE_VALUE[number]), 14'(CASE_SLOPE[number]), 14'(random_range(-900, 900)),
+            14'(random_range(-120, 120))};
+  endfunction
+
+  // a sample whose CORDIC amplitude is exactly the code, on an axis that turns with the lane
+  function automatic logic [31:0] sample_at(input int amplitude, input int lane);
+    logic [31:0] sample;
+    polar_t polar;
+    for (int level = 8 * amplitude - 16; level <= 8 * amplitude + 16; level++) begin
+      if (level < 0 || level > 32767) continue;
+      case (lane % 4)
+        0: sample = {16'd0, 16'(level)};
+        1: sample = {16'(level), 16'd0};
+        2: sample = {16'd0, 16'(-level)};
+        default: sample = {16'(-level), 16'd0};
+      endcase
+      polar = cordic(sample[15:0], sample[31:16]);
+      if (int'(polar.amplitude) == amplitude) return sample;
+    end
+    fail($sformatf("no sample on lane %0d has amplitude code %0d", lane, amplitude));
+    return '0;
+  endfunction
+
+  // amplitude code that reaches a case in the main branch (below T) or the peaking branch
+  function automatic int case_amplitude(input int branch, input int number);
+    return (branch == 1 ? CLIP_TRANSITION : 0) + 16 * (CASE_INDEX + number) + CASE_FRACTION[number];
+  endfunction
+
+  // safe entries on both sides of the transition, some peak-active
+  function automatic logic [31:0] filler_sample(input int lane);
+    if (random32() % 2 == 0) return sample_at(random_range(16 * FILLER_INDEX, CLIP_TRANSITION), lane);
+    return sample_at(CLIP_TRANSITION + random_range(16 * FILLER_INDEX, 4095 - CLIP_TRANSITION), lane);
+  endfunction
+
+  function automatic logic [127:0] filler_beat();
+    logic [127:0] samples;
+    for (int lane = 0; lane < 4; lane++) begin
+      samples[32 * lane +: 32] = filler_sample(lane);
+    end
+    return samples;
+  endfunction
+
+  function automatic logic [127:0] case_beat(input int branch, input int lane, input int number);
+    logic [127:0] samples;
+    samples = filler_beat();
+    samples[32 * lane +: 32] = sample_at(case_amplitude(branch, number), lane);
+    return samples;
+  endfunction
+
+  // main case on one lane and peaking case on another, both clipping
+  function automatic logic [127:0] both_beat(input int main_lane, input int main_case, input int peak_case);
+    logic [127:0] samples;
+    samples = case_beat(0, main_lane, main_case);
+    samples[32 * ((main_lane + 1) % 4) +: 32] = sample_at(case_amplitude(1, peak_case), (main_lane + 1) % 4);
+    return samples;
+  endfunction
+
+  task automatic expect_error(input logic [15:0] value);
+    reg_read(ADDR_ERROR, 1'b0, CODE_OK, value);
+    reg_read(ADDR_ERROR, 1'b1, CODE_OK, 16'h0);
+  endtask
+
+  // a short burst whose last beat clips on one lane alone, then read, clear and read again
+  task automatic clip_round(input int branch, input int lane, input int number);
+    logic [15:0] bit_set;
+    repeat (random_range(0, 3)) beat(filler_beat());
+    beat(case_beat(branch, lane, number));
+    drain();
+    bit_set = branch == 1 ? PEAK_CLIP_BIT : MAIN_CLIP_BIT;
+    reg_read(ADDR_ERROR, 1'b0, CODE_OK, case_clips(number) ? bit_set : 16'h0);
+    reg_write(ADDR_ERROR, 32'(bit_set), CODE_OK);
+    reg_read(ADDR_ERROR, 1'b0, CODE_OK, 16'h0);
+  endtask
+
+  task automatic test_clip();
+    logic [127:0] samples;
+    int amplitude;
+
+    minimum_results = 1500;
+    reset_and_wait();
+    reg_read(ADDR_ID, 1'b0, CODE_OK, 16'h0200 | 16'(ALIGN_DEPTH));
+    reg_read(ADDR_ID, 1'b1, CODE_OK, 16'hD7C0);
+    expect_error(16'h0);
+
+    // the cases reach the sums they name
+    for (int number = 0; number < CASES; number++) begin
+      if (int'(interpolate(14'(CASE_VALUE[number]), 14'(CASE_SLOPE[number]), 4'(CASE_FRACTION[number])))
+          != CASE_SUM[number]) begin
+        fail($sformatf("clip case %0d does not sum to %0d", number, CASE_SUM[number]));
+      end
+    end
+
+    for (int branch = 0; branch < 2; branch++) begin
+      for (int index = 0; index < 256; index++) begin
+        if (index >= CASE_INDEX && index < FILLER_INDEX) begin
+          table_write(branch, index, case_entry(index - CASE_INDEX), CODE_OK);
+        end else begin
+          table_write(branch, index, case_entry(0), CODE_OK);
+        end
+      end
+    end
+    reg_write(ADDR_TRANSITION, CLIP_TRANSITION, CODE_OK);
+
+    // sums of exactly 0 and 4095 on every lane clip nothing
+    for (int branch = 0; branch < 2; branch++) begin
+      for (int shift = 0; shift < 4; shift++) begin
+        for (int lane = 0; lane < 4; lane++) begin
+          samples[32 * lane +: 32] = sample_at(case_amplitude(branch, 1 + (lane + shift) % 4), lane);
+        end
+        beat(samples);
+      end
+    end
+    drain();
+    expect_error(16'h0);
+
+    // every clipping case on each lane of each branch alone
+    for (int branch = 0; branch < 2; branch++) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        for (int number = 5; number < CASES; number++) begin
+          clip_round(branch, lane, number);
+        end
+      end
+    end
+
+    // both bits persist over reads and writes elsewhere, and each clears alone
+    beat(both_beat(2, 14, 8));
+    drain();
+    expect_error(MAIN_CLIP_BIT | PEAK_CLIP_BIT);
+    expect_error(MAIN_CLIP_BIT | PEAK_CLIP_BIT);
+    reg_write(ADDR_ERROR, 32'hFFFF_FFCF, CODE_OK);
+    reg_write(ADDR_TRANSITION, 32'h7F0, CODE_OK);
+    reg_write(ADDR_TRANSITION, CLIP_TRANSITION, CODE_OK);
+    reg_write(ADDR_ID, 32'h30, CODE_BAD_ADDRESS);
+    reg_write(ADDR_ALIGN_MAIN_AP, 32'h130, CODE_BAD_VALUE);
+    reg_read(ADDR_CONTROL, 1'b0, CODE_OK, 16'h0);
+    table_write(0, 255, case_entry(0) | 56'h30, CODE_OK);
+    table_read(0, 3, 255, 1'b0, CODE_OK);
+    expect_error(MAIN_CLIP_BIT | PEAK_CLIP_BIT | 16'hC);
+    reg_write(ADDR_ERROR, 32'h1C, CODE_OK);
+    expect_error(PEAK_CLIP_BIT);
+    beat(both_beat(0, 5, 13));
+    drain();
+    expect_error(MAIN_CLIP_BIT | PEAK_CLIP_BIT);
+    reg_write(ADDR_ERROR, 32'h20, CODE_OK);
+    expect_error(MAIN_CLIP_BIT);
+    reg_write(ADDR_ERROR, 32'h10, CODE_OK);
+    expect_error(16'h0);
+
+    // refused clears in the window, before and after the clip reaches ERROR, set bit 0 and
+    // leave the clip
+    beat(both_beat(1, 9, 11));
+    reg_write(ADDR_ERROR, 32'h3F, CODE_REJECTED);
+    idle(40);
+    reg_write(ADDR_ERROR, 32'h30, CODE_REJECTED);
+    drain();
+    expect_error(MAIN_CLIP_BIT | PEAK_CLIP_BIT | 16'h1);
+    reg_write(ADDR_ERROR, 32'h31, CODE_OK);
+
+    // nothing sets a cleared bit but a clipping sample
+    repeat (60) beat(filler_beat());
+    drain();
+    expect_error(16'h0);
+    table_write(1, CASE_INDEX + 14, case_entry(14), CODE_OK);
+    table_write(0, 255, case_entry(10), CODE_OK);
+    table_read(0, 2, 255, 1'b1, CODE_OK);
+    table_read(1, 1, CASE_INDEX + 8, 1'b1, CODE_OK);
+    expect_error(16'h0);
+    beat(case_beat(0, 3, 12));
+    drain();
+    expect_error(MAIN_CLIP_BIT);
+    reg_write(ADDR_ERROR, 32'h10, CODE_OK);
+    table_write(0, 255, case_entry(0), CODE_OK);
+
+    // a clipping peaking entry that only samples at or below T reach sets nothing, and a
+    // peak-active sample that reaches it sets PEAK_CLIP
+    table_write(1, 0, case_entry(14), CODE_OK);
+    for (int lane = 0; lane < 4; lane++) begin
+      amplitude = (lane % 2 == 0) ? CLIP_TRANSITION : CLIP_TRANSITION - 1 - lane;
+      samples[32 * lane +: 32] = sample_at(amplitude, lane);
+    end
+    repeat (8) beat(samples);
+    drain();
+    expect_error(16'h0);
+    for (int lane = 0; lane < 4; lane++) begin
+      samples = filler_beat();
+      samples[32 * lane +: 32] = sample_at(CLIP_TRANSITION + 1 + lane, lane);
+      beat(samples);
+      drain();
+      expect_error(PEAK_CLIP_BIT);
+      reg_write(ADDR_ERROR, 32'h20, CODE_OK);
+    end
+    table_write(1, 0, case_entry(0), CODE_OK);
+
+    // MUTE and alignment leave both bits working
+    reg_write(ADDR_CONTROL, 32'h1, CODE_OK);
+    beat(both_beat(3, 8, 14));
+    drain();
+    expect_error(MAIN_CLIP_BIT | PEAK_CLIP_BIT);
+    reg_write(ADDR_CONTROL, 32'h0, CODE_OK);
+    expect_error(MAIN_CLIP_BIT | PEAK_CLIP_BIT);
+    reg_write(ADDR_ERROR, 32'h30, CODE_OK);
+    reg_write(ADDR_ALIGN_MAIN_AP, 32'd13, CODE_OK);
+    reg_write(ADDR_ALIGN_PEAK_AP, 32'd7, CODE_OK);
+    reg_write(ADDR_ALIGN_PEAK_MAIN, 32'(ALIGN_DEPTH), CODE_OK);
+    repeat (4) beat(filler_beat());
+    beat(both_beat(1, 6, 10));
+    repeat (4) beat(filler_beat());
+    drain();
+    expect_error(MAIN_CLIP_BIT | PEAK_CLIP_BIT);
+    reg_write(ADDR_ERROR, 32'h30, CODE_OK);
+    expect_error(16'h0);
+
+    // reset in the middle of a burst that clips in both branches on every beat
+    repeat (30) beat(both_beat(random_range(0, 3), random_range(5, 14), random_range(5, 14)));
+    reset_pending = 1'b1;
+    fork
+      reset_pulse(3);
+      while (reset_pending || next_edge() < rise_edge + FIRST_TAKEN) begin
+        beat(both_beat(random_range(0, 3), random_range(5, 14), random_range(5, 14)));
+      end
+    join
+    expect_error(16'h0);
+    idle(40);
+    expect_error(16'h0);
+
+    // the monitor works after the reset, with T at 4095 and no sample peak-active
+    beat(case_beat(0, 2, 7));
+    drain();
+    expect_error(MAIN_CLIP_BIT);
+    reg_write(ADDR_ERROR, 32'h10, CODE_OK);
+    expect_error(16'h0);
+  endtask
+
   task automatic test_random();
     int action;
     int kind;
@@ -1253,6 +1532,7 @@
       "arith": test_arith();
       "gaps": test_gaps();
       "reset": test_reset();
+      "clip": test_clip();
       "random": test_random();
       default: begin
         fail($sformatf("unknown test %s", test_name));
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -68,6 +68,7 @@
   int          status_words = 0;
   int          amplitude_cycles = 0;
   int          peak_cycles = 0;
+  int          error_reads = 0;
   int          failures = 0;
 
   // outputs are unspecified from the fall of rst_n up to the third edge after it
@@ -197,6 +198,20 @@
     idle(random_range(0, 3));
   endtask
 
+  // ERROR right after a reset, before any sample or refused packet, must be known and 0
+  task automatic read_error_after_reset();
+    reg_read(ADDR_ERROR);
+
+    // status word, in the cycle after edge p + 8
+    idle(9);
+    if (st_valid !== 1'b1 || st_data !== 32'h0) begin
+      $display("ERROR cycle %0d: ERROR after reset read valid %b data 0x%08h", cycle, st_valid, st_data);
+      failures++;
+    end else begin
+      error_reads++;
+    end
+  endtask
+
   // beats with short gaps, and now and then a packet that the window rejects
   task automatic burst(input int beats, input bit with_packets = 1'b1);
     for (int n = 0; n < beats; n++) begin
@@ -245,6 +260,7 @@
     repeat (4) @(posedge clk);
     reset_pulse();
     idle(6);
+    read_error_after_reset();
 
     // every entry is written before the first sample reads it
     for (int branch = 0; branch < 2; branch++) begin
@@ -265,6 +281,7 @@
     burst(40, 1'b0);
     reset_pulse();
     idle(6);
+    read_error_after_reset();
 
     // the tables keep their contents through reset
     configure();
@@ -283,12 +300,16 @@
       $display("ERROR %0d packets returned %0d status words", packets, status_words);
       failures++;
     end
+    if (error_reads != 2) begin
+      $display("ERROR the ERROR register read 0 after only %0d of 2 resets", error_reads);
+      failures++;
+    end
     if (amplitude_cycles == 0 || peak_cycles == 0) begin
       $display("ERROR no amplitude code left zero: %0d main and %0d peaking cycles", amplitude_cycles, peak_cycles);
       failures++;
     end
-    $display("xcheck: %0d cycles checked, %0d with an unknown output, %0d packets, %0d status words, %0d and %0d cycles with main and peaking amplitudes",
-             checked, unknown_cycles, packets, status_words, amplitude_cycles, peak_cycles);
+    $display("xcheck: %0d cycles checked, %0d with an unknown output, %0d packets, %0d status words, %0d and %0d cycles with main and peaking amplitudes, ERROR 0 after %0d resets",
+             checked, unknown_cycles, packets, status_words, amplitude_cycles, peak_cycles, error_reads);
     if (unknown_cycles == 0 && failures == 0) begin
       $display("XCHECK PASS");
       $finish;
