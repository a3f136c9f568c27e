--- a/rtl/dtx_config.sv
+++ b/rtl/dtx_config.sv
@@ -24,6 +24,7 @@
     input  logic [223:0] tab_rdata_main,
     input  logic [223:0] tab_rdata_peak,
     input  logic [1:0]   clip_pulse,
+    input  logic         peak_active_any,
     output logic         st_valid,
     output logic [31:0]  st_data
 );
@@ -49,7 +50,7 @@
   localparam logic [3:0] CODE_BAD_ADDRESS = 4'd3;
   localparam logic [3:0] CODE_BAD_VALUE = 4'd4;
 
-  localparam logic [31:0] ID_VALUE = {16'hD7C0, 8'h02, 8'(ALIGN_DEPTH)};
+  localparam logic [31:0] ID_VALUE = {16'hD7C0, 8'h03, 8'(ALIGN_DEPTH)};
 
   // local reset and unit gate
   logic reset_local;
@@ -158,6 +159,32 @@
     end
   end
 
+  // peak seen
+  // The stage-12 flags of the peaking tables arrive while the unit gate is closed, so the bit
+  // has a gate of its own, which a set opens only while the bit is still 0.
+  logic peak_set;
+  logic peak_clear;
+  logic peak_seen;
+  logic peak_clk;
+
+  assign peak_set = peak_active_any;
+  assign peak_clear = reg_write && address == ADDR_ERROR && data[6];
+
+  dtx_clock_gate u_peak_gate (
+      .clk        (clk),
+      .enable     (reset_local | unit_enable | (peak_set & ~peak_seen)),
+      .test_enable(scan_en),
+      .gated_clk  (peak_clk)
+  );
+
+  always_ff @(posedge peak_clk) begin
+    if (reset_local) begin
+      peak_seen <= 1'b0;
+    end else begin
+      peak_seen <= peak_set | (peak_seen & ~peak_clear);
+    end
+  end
+
   // registers
   logic [31:0] nco_fcw;
   logic [31:0] nco_phase;
@@ -219,7 +246,7 @@
     case (address)
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CONTROL: read_value = {31'd0, mute};
-      ADDR_ERROR: read_value = {26'd0, clip_bits, error_bits};
+      ADDR_ERROR: read_value = {25'd0, peak_seen, clip_bits, error_bits};
       ADDR_TRANSITION: read_value = {20'd0, transition};
       ADDR_NCO_FCW: read_value = nco_fcw;
       ADDR_NCO_PHASE: read_value = nco_phase;
--- a/rtl/dtx_table.sv
+++ b/rtl/dtx_table.sv
@@ -15,7 +15,8 @@
   output logic [11:0] phase_correction,
   output logic        amp_active,
   output logic [11:0] amp,
-  output logic        amp_clip
+  output logic        amp_clip,
+  output logic        stage_12_active
 );
 
   logic               reset_local;
@@ -75,6 +76,7 @@
   end
 
   assign correction_active = active_14;
+  assign stage_12_active = active_12;
   assign busy = reset_local | cfg_open | in_active | ram_ce | active_13 | active_14 | amp_active | read_14;
 
   // address registers at the ram pins
--- a/rtl/okabena_dtx.sv
+++ b/rtl/okabena_dtx.sv
@@ -77,6 +77,8 @@
   logic [1:0]       clip_pulse;
   logic             clip_clk;
   logic             clip_reset;
+  logic [3:0]       peak_stage_12;
+  logic             peak_active_any;
 
   assign scan_out = 16'd0;
 
@@ -137,6 +139,7 @@
     .tab_rdata_main  (tab_rdata_main),
     .tab_rdata_peak  (tab_rdata_peak),
     .clip_pulse      (clip_pulse),
+    .peak_active_any (peak_active_any),
     .st_valid        (st_valid),
     .st_data         (st_data)
   );
@@ -221,7 +224,8 @@
       .phase_correction  (main_correction[lane]),
       .amp_active        (main_amp_active[lane]),
       .amp               (main_amp[lane]),
-      .amp_clip          (main_clip[lane])
+      .amp_clip          (main_clip[lane]),
+      .stage_12_active   ()
     );
 
     dtx_table peak_table (
@@ -241,7 +245,8 @@
       .phase_correction  (peak_correction[lane]),
       .amp_active        (peak_amp_active[lane]),
       .amp               (peak_amp[lane]),
-      .amp_clip          (peak_clip[lane])
+      .amp_clip          (peak_clip[lane]),
+      .stage_12_active   (peak_stage_12[lane])
     );
 
     dtx_phase_sum main_phase_sum (
@@ -292,6 +297,11 @@
     end
   end
 
+  // peak-active flags of stage 12 to the configuration unit
+  // The set must come from these registers, whose paths keep the slack that the metal-only
+  // fix of release 3.2 needs.
+  assign peak_active_any = |peak_stage_12;
+
   // alignment lines and output codes
   // The main line alone keeps its rows still in bypass. The peaking lines' saving falls at
   // full load only and would lift the back-off share above its bound.
