--- a/rtl/dtx_config.sv
+++ b/rtl/dtx_config.sv
@@ -23,6 +23,7 @@
     output logic [55:0]  cfg_tab_wdata,
     input  logic [223:0] tab_rdata_main,
     input  logic [223:0] tab_rdata_peak,
+    input  logic [1:0]   clip_pulse,
     output logic         st_valid,
     output logic [31:0]  st_data
 );
@@ -48,7 +49,7 @@
   localparam logic [3:0] CODE_BAD_ADDRESS = 4'd3;
   localparam logic [3:0] CODE_BAD_VALUE = 4'd4;
 
-  localparam logic [31:0] ID_VALUE = {16'hD7C0, 8'h01, 8'(ALIGN_DEPTH)};
+  localparam logic [31:0] ID_VALUE = {16'hD7C0, 8'h02, 8'(ALIGN_DEPTH)};
 
   // local reset and unit gate
   logic reset_local;
@@ -133,6 +134,30 @@
 
   assign error_clear = (reg_write && address == ADDR_ERROR) ? data[3:0] : 4'd0;
 
+  // clip bits
+  // The clip pulses arrive while the unit gate is closed, so the two bits have a gate of
+  // their own, and their sticky update does not wait for a packet.
+  logic [1:0] clip_clear;
+  logic [1:0] clip_bits;
+  logic clip_clk;
+
+  assign clip_clear = (reg_write && address == ADDR_ERROR) ? data[5:4] : 2'd0;
+
+  dtx_clock_gate u_clip_gate (
+      .clk        (clk),
+      .enable     (reset_local | (|clip_pulse) | unit_enable),
+      .test_enable(scan_en),
+      .gated_clk  (clip_clk)
+  );
+
+  always_ff @(posedge clip_clk) begin
+    if (reset_local) begin
+      clip_bits <= 2'd0;
+    end else begin
+      clip_bits <= (clip_bits & ~clip_clear) | clip_pulse;
+    end
+  end
+
   // registers
   logic [31:0] nco_fcw;
   logic [31:0] nco_phase;
@@ -194,7 +219,7 @@
     case (address)
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CONTROL: read_value = {31'd0, mute};
-      ADDR_ERROR: read_value = {28'd0, error_bits};
+      ADDR_ERROR: read_value = {26'd0, clip_bits, error_bits};
       ADDR_TRANSITION: read_value = {20'd0, transition};
       ADDR_NCO_FCW: read_value = nco_fcw;
       ADDR_NCO_PHASE: read_value = nco_phase;
--- a/rtl/dtx_table.sv
+++ b/rtl/dtx_table.sv
@@ -14,7 +14,8 @@
   output logic        correction_active,
   output logic [11:0] phase_correction,
   output logic        amp_active,
-  output logic [11:0] amp
+  output logic [11:0] amp,
+  output logic        amp_clip
 );
 
   logic               reset_local;
@@ -165,6 +166,9 @@
     end
   end
 
+  // clip of a lane that holds a sample
+  assign amp_clip = active_14 & (amp_14[14] | (amp_14[13:12] != 2'b00));
+
   dtx_clock_gate saturate_gate (
     .clk         (group_clk),
     .enable      (reset_local | active_14),
--- a/rtl/okabena_dtx.sv
+++ b/rtl/okabena_dtx.sv
@@ -70,6 +70,12 @@
   logic [3:0][11:0] peak_phase_aligned;
   logic [3:0]       peak_amp_flags;
   logic [3:0][11:0] peak_amp_aligned;
+  logic [3:0]       main_clip;
+  logic [3:0]       peak_clip;
+  logic [1:0]       clip_any;
+  logic [1:0]       clip_pulse;
+  logic             clip_clk;
+  logic             clip_reset;
 
   assign scan_out = 16'd0;
 
@@ -129,6 +135,7 @@
     .cfg_tab_wdata   (cfg_tab_wdata),
     .tab_rdata_main  (tab_rdata_main),
     .tab_rdata_peak  (tab_rdata_peak),
+    .clip_pulse      (clip_pulse),
     .st_valid        (st_valid),
     .st_data         (st_data)
   );
@@ -210,7 +217,8 @@
       .correction_active (main_correction_active[lane]),
       .phase_correction  (main_correction[lane]),
       .amp_active        (main_amp_active[lane]),
-      .amp               (main_amp[lane])
+      .amp               (main_amp[lane]),
+      .amp_clip          (main_clip[lane])
     );
 
     dtx_table peak_table (
@@ -229,7 +237,8 @@
       .correction_active (peak_correction_active[lane]),
       .phase_correction  (peak_correction[lane]),
       .amp_active        (peak_amp_active[lane]),
-      .amp               (peak_amp[lane])
+      .amp               (peak_amp[lane]),
+      .amp_clip          (peak_clip[lane])
     );
 
     dtx_phase_sum main_phase_sum (
@@ -255,6 +264,31 @@
     );
   end
 
+  // clip transport to the configuration unit
+  // The register carries a one-cycle pulse, so it is gated on a change of its value and
+  // returns to 0 after the last clip of a burst.
+  always_ff @(posedge clk) begin
+    clip_reset <= reset_in;
+  end
+
+  assign clip_any[0] = |main_clip;
+  assign clip_any[1] = |peak_clip;
+
+  dtx_clock_gate clip_gate (
+    .clk         (clk),
+    .enable      (clip_reset | (|clip_any) | (|clip_pulse)),
+    .test_enable (scan_en),
+    .gated_clk   (clip_clk)
+  );
+
+  always_ff @(posedge clip_clk) begin
+    if (clip_reset) begin
+      clip_pulse <= 2'b00;
+    end else begin
+      clip_pulse <= clip_any;
+    end
+  end
+
   // alignment lines and output codes
   dtx_align #(
     .ALIGN_DEPTH (ALIGN_DEPTH),
