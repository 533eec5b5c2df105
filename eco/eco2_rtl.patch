diff -ruN a/rtl/pair/rfc_lms.sv b/rtl/pair/rfc_lms.sv
--- a/rtl/pair/rfc_lms.sv
+++ b/rtl/pair/rfc_lms.sv
@@ -9,6 +9,7 @@
   input  logic [11:0]               eq_error,
   input  logic                      eq_error_valid,
   input  logic                      error_invert,
+  input  logic                      adapt_hold,
   input  logic [3:0]                lms_step,
   input  logic [TAPS-1:0][3:0][7:0] update_taps,
   input  logic [7:0]                delay,
@@ -157,8 +158,9 @@
     .gated_clk (increment_clk)
   );
 
-  // Register the signed increment with the error, its sign turned by the polarity setting
-  assign zero     = ~move | holding | (eq_error == 12'd0) | (lms_step == 4'd0);
+  // Register the signed increment with the error, its sign turned by the polarity setting. The
+  // adaptation hold zeroes it, so that each update writes its word back unchanged.
+  assign zero     = ~move | holding | (eq_error == 12'd0) | (lms_step == 4'd0) | adapt_hold;
   assign negative = eq_error[11] ^ error_invert;
 
   always_ff @(posedge increment_clk) begin
diff -ruN a/rtl/pair/rfc_pair.sv b/rtl/pair/rfc_pair.sv
--- a/rtl/pair/rfc_pair.sv
+++ b/rtl/pair/rfc_pair.sv
@@ -57,6 +57,7 @@
   logic        filled;
   logic [7:0]  delay;
   logic        error_invert;
+  logic        adapt_hold;
   logic        coefficient_start;
   logic        coefficient_write;
   logic [4:0]  coefficient_index;
@@ -142,6 +143,7 @@
     .filled           (filled),
     .delay            (delay),
     .error_invert     (error_invert),
+    .adapt_hold       (adapt_hold),
     .access_start     (coefficient_start),
     .access_write     (coefficient_write),
     .access_index     (coefficient_index),
@@ -203,6 +205,7 @@
     .eq_error         (eq_error),
     .eq_error_valid   (eq_error_valid),
     .error_invert     (error_invert),
+    .adapt_hold       (adapt_hold),
     .lms_step         (lms_step),
     .update_taps      (update_taps),
     .delay            (delay),
diff -ruN a/rtl/pair/rfc_pair_regs.sv b/rtl/pair/rfc_pair_regs.sv
--- a/rtl/pair/rfc_pair_regs.sv
+++ b/rtl/pair/rfc_pair_regs.sv
@@ -16,6 +16,7 @@
   input  logic        filled,
   output logic [7:0]  delay,
   output logic        error_invert,
+  output logic        adapt_hold,
   output logic        access_start,
   output logic        access_write,
   output logic [4:0]  access_index,
@@ -40,7 +41,7 @@
       16'h0001: register_data = {24'd0, delay};
       16'h0002: register_data = {30'd0, filled, ~sweeping};
       16'h0003: register_data = 32'(TAPS);
-      16'h0004: register_data = {31'd0, error_invert};
+      16'h0004: register_data = {30'd0, adapt_hold, error_invert};
       default:  register_data = 32'd0;
     endcase
   end
@@ -73,6 +74,15 @@
     end
   end
 
+  // Store the adaptation hold, reset with the polarity
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      adapt_hold <= 1'b0;
+    end else if (register_write && bus_addr == 16'h0004) begin
+      adapt_hold <= bus_wdata[1];
+    end
+  end
+
   // Complete the access, refused while the sweep runs
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff -ruN a/rtl/top/rfc_lane.sv b/rtl/top/rfc_lane.sv
--- a/rtl/top/rfc_lane.sv
+++ b/rtl/top/rfc_lane.sv
@@ -6,6 +6,7 @@
   input  logic [7:0] cm,
   input  logic       cm_valid,
   input  logic [3:0] dc_shift,
+  input  logic       dc_hold,
   input  logic [7:0] gain,
   output logic [7:0] reference,
   output logic       reference_valid
@@ -15,6 +16,7 @@
   logic [7:0]         lane_gain;
   logic signed [7:0]  sample;
   logic               sample_valid;
+  logic               track;
   logic signed [19:0] mean;
   logic signed [19:0] target;
   logic signed [19:0] target_shifted;
@@ -55,10 +57,13 @@
   // the bits shifted out of the target are below those of the mean. An
   // invalid sample zeroes the operands rather than holding the register, so
   // the valid acts beside the shift and not after the adder.
+  // The DC hold stops the tracking: the step is zero and the mean keeps its
+  // value, while the samples go on through the lane.
+  assign track          = sample_valid & ~dc_hold;
   assign low_mask       = ~(20'hfffff << shift);
-  assign target_shifted = sample_valid ? target >>> shift : 20'sd0;
-  assign mean_shifted   = sample_valid ? mean >>> shift : 20'sd0;
-  assign borrow         = sample_valid && (target & low_mask) < (mean & low_mask);
+  assign target_shifted = track ? target >>> shift : 20'sd0;
+  assign mean_shifted   = track ? mean >>> shift : 20'sd0;
+  assign borrow         = track && (target & low_mask) < (mean & low_mask);
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff -ruN a/rtl/top/rfc_top.sv b/rtl/top/rfc_top.sv
--- a/rtl/top/rfc_top.sv
+++ b/rtl/top/rfc_top.sv
@@ -80,6 +80,7 @@
   logic              bus_busy;
 
   logic [3:0]        dc_shift;
+  logic              dc_hold;
   logic [3:0][7:0]   gain;
   logic [3:0][3:0]   step_init;
   logic [3:0][3:0]   step_final;
@@ -233,6 +234,7 @@
     .cm              (cm[0]),
     .cm_valid        (cm_valid[0]),
     .dc_shift        (dc_shift),
+    .dc_hold         (dc_hold),
     .gain            (gain[0]),
     .reference       (reference[8*0 +: 8]),
     .reference_valid (reference_valid[0])
@@ -244,6 +246,7 @@
     .cm              (cm[1]),
     .cm_valid        (cm_valid[1]),
     .dc_shift        (dc_shift),
+    .dc_hold         (dc_hold),
     .gain            (gain[1]),
     .reference       (reference[8*1 +: 8]),
     .reference_valid (reference_valid[1])
@@ -255,6 +258,7 @@
     .cm              (cm[2]),
     .cm_valid        (cm_valid[2]),
     .dc_shift        (dc_shift),
+    .dc_hold         (dc_hold),
     .gain            (gain[2]),
     .reference       (reference[8*2 +: 8]),
     .reference_valid (reference_valid[2])
@@ -266,6 +270,7 @@
     .cm              (cm[3]),
     .cm_valid        (cm_valid[3]),
     .dc_shift        (dc_shift),
+    .dc_hold         (dc_hold),
     .gain            (gain[3]),
     .reference       (reference[8*3 +: 8]),
     .reference_valid (reference_valid[3])
@@ -486,6 +491,7 @@
     .bus_rdata         (bus_rdata),
     .bus_busy          (bus_busy),
     .dc_shift          (dc_shift),
+    .dc_hold           (dc_hold),
     .gain              (gain),
     .step_init         (step_init),
     .step_final        (step_final),
diff -ruN a/rtl/top/rfc_top_regs.sv b/rtl/top/rfc_top_regs.sv
--- a/rtl/top/rfc_top_regs.sv
+++ b/rtl/top/rfc_top_regs.sv
@@ -11,6 +11,7 @@
   output logic [31:0]      bus_rdata,
   output logic             bus_busy,
   output logic [3:0]       dc_shift,
+  output logic             dc_hold,
   output logic [3:0][7:0]  gain,
   output logic [3:0][3:0]  step_init,
   output logic [3:0][3:0]  step_final,
@@ -63,6 +64,14 @@
   end
 
   always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      dc_hold <= 1'b0;
+    end else if (write_strobe && bus_addr == ADDRESS_DC_SHIFT) begin
+      dc_hold <= bus_wdata[4];
+    end
+  end
+
+  always_ff @(posedge clk) begin
     for (int r = 0; r < 4; r++) begin
       if (!reset_n) begin
         gain[r] <= 8'd16;
@@ -124,7 +133,7 @@
     end else begin
       case (bus_addr)
         ADDRESS_ID:       bus_rdata = IDENTITY;
-        ADDRESS_DC_SHIFT: bus_rdata[3:0] = dc_shift;
+        ADDRESS_DC_SHIFT: bus_rdata[4:0] = {dc_hold, dc_shift};
         ADDRESS_CAPTURE:  bus_rdata[1:0] = {capture_done, capture_running};
         default: ;
       endcase
