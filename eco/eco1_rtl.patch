diff -ruN a/rtl/pair/rfc_lms.sv b/rtl/pair/rfc_lms.sv
--- a/rtl/pair/rfc_lms.sv
+++ b/rtl/pair/rfc_lms.sv
@@ -8,6 +8,7 @@
   input  logic                      scan_en,
   input  logic [11:0]               eq_error,
   input  logic                      eq_error_valid,
+  input  logic                      error_invert,
   input  logic [3:0]                lms_step,
   input  logic [TAPS-1:0][3:0][7:0] update_taps,
   input  logic [7:0]                delay,
@@ -39,6 +40,7 @@
   logic             gate_enable;
   logic             increment_clk;
   logic             zero;
+  logic             negative;
   logic [1:0][7:0]  sample;
   logic [1:0][22:0] magnitude;
   logic [1:0][22:0] increment;
@@ -155,17 +157,18 @@
     .gated_clk (increment_clk)
   );
 
-  // Register the signed increment with the error
-  assign zero = ~move | holding | (eq_error == 12'd0) | (lms_step == 4'd0);
+  // Register the signed increment with the error, its sign turned by the polarity setting
+  assign zero     = ~move | holding | (eq_error == 12'd0) | (lms_step == 4'd0);
+  assign negative = eq_error[11] ^ error_invert;
 
   always_ff @(posedge increment_clk) begin
     if (zero) begin
       increment       <= '0;
       increment_carry <= 1'b0;
     end else begin
-      increment[0]    <= magnitude[0] ^ {23{eq_error[11]}};
-      increment[1]    <= magnitude[1] ^ {23{eq_error[11]}};
-      increment_carry <= eq_error[11];
+      increment[0]    <= magnitude[0] ^ {23{negative}};
+      increment[1]    <= magnitude[1] ^ {23{negative}};
+      increment_carry <= negative;
     end
   end
 
diff -ruN a/rtl/pair/rfc_pair.sv b/rtl/pair/rfc_pair.sv
--- a/rtl/pair/rfc_pair.sv
+++ b/rtl/pair/rfc_pair.sv
@@ -56,6 +56,7 @@
   logic        sweeping;
   logic        filled;
   logic [7:0]  delay;
+  logic        error_invert;
   logic        coefficient_start;
   logic        coefficient_write;
   logic [4:0]  coefficient_index;
@@ -140,6 +141,7 @@
     .sweeping         (sweeping),
     .filled           (filled),
     .delay            (delay),
+    .error_invert     (error_invert),
     .access_start     (coefficient_start),
     .access_write     (coefficient_write),
     .access_index     (coefficient_index),
@@ -200,6 +202,7 @@
     .scan_en          (scan_en),
     .eq_error         (eq_error),
     .eq_error_valid   (eq_error_valid),
+    .error_invert     (error_invert),
     .lms_step         (lms_step),
     .update_taps      (update_taps),
     .delay            (delay),
diff -ruN a/rtl/pair/rfc_pair_regs.sv b/rtl/pair/rfc_pair_regs.sv
--- a/rtl/pair/rfc_pair_regs.sv
+++ b/rtl/pair/rfc_pair_regs.sv
@@ -15,6 +15,7 @@
   input  logic        sweeping,
   input  logic        filled,
   output logic [7:0]  delay,
+  output logic        error_invert,
   output logic        access_start,
   output logic        access_write,
   output logic [4:0]  access_index,
@@ -39,6 +40,7 @@
       16'h0001: register_data = {24'd0, delay};
       16'h0002: register_data = {30'd0, filled, ~sweeping};
       16'h0003: register_data = 32'(TAPS);
+      16'h0004: register_data = {31'd0, error_invert};
       default:  register_data = 32'd0;
     endcase
   end
@@ -62,6 +64,15 @@
     end
   end
 
+  // Store the error's polarity
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      error_invert <= 1'b0;
+    end else if (register_write && bus_addr == 16'h0004) begin
+      error_invert <= bus_wdata[0];
+    end
+  end
+
   // Complete the access, refused while the sweep runs
   always_ff @(posedge clk) begin
     if (!reset_n) begin
