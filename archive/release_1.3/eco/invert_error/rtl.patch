diff -ru a/rtl/control_registers.sv b/rtl/control_registers.sv
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -19,6 +19,7 @@
   input  logic [21:0] tap_readback,
   output logic        freeze_taps,
   output logic        freeze_levels,
+  output logic        invert_error,
   output logic [3:0]  tap_step,
   output logic [15:0] level_step_mask,
   output logic [6:0]  error_delay,
@@ -120,6 +121,17 @@
     end
   end
 
+  // INVERT_ERROR is kept off the register clock gate, on the ungated
+  // clock, because the spare flop that holds it in metal is on that clock.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      invert_error <= 1'b0;
+    end
+    else if (control_write) begin
+      invert_error <= access_data[2];
+    end
+  end
+
   // ------------------------------------------------------------------
   // Reads
   // ------------------------------------------------------------------
@@ -139,7 +151,7 @@
     else begin
       case (word_address)
         ID_ADDRESS:          read_data = ID_VALUE;
-        CONTROL_ADDRESS:     read_data = {30'd0, freeze_levels, freeze_taps};
+        CONTROL_ADDRESS:     read_data = {29'd0, invert_error, freeze_levels, freeze_taps};
         TAP_STEP_ADDRESS:    read_data = {28'd0, tap_step};
         LEVEL_STEP_ADDRESS:  read_data = {28'd0, level_step};
         ERROR_DELAY_ADDRESS: read_data = {25'd0, error_delay};
diff -ru a/rtl/echo_dpd.sv b/rtl/echo_dpd.sv
--- a/rtl/echo_dpd.sv
+++ b/rtl/echo_dpd.sv
@@ -70,6 +70,7 @@
   logic [31:0]           read_data;
   logic                  freeze_taps;
   logic                  freeze_levels;
+  logic                  invert_error;
   logic [3:0]            tap_step;
   logic [15:0]           level_step_mask;
   logic [6:0]            error_delay;
@@ -209,6 +210,7 @@
     .ring_indices    (ring_indices),
     .error_valid     (eq_error_valid),
     .error_sign      (eq_error_sign),
+    .invert_error    (invert_error),
     .adapt_open      (adapt_open),
     .freeze_taps     (freeze_taps),
     .tap_step        (tap_step),
@@ -259,6 +261,7 @@
     .tap_readback    (tap_readback),
     .freeze_taps     (freeze_taps),
     .freeze_levels   (freeze_levels),
+    .invert_error    (invert_error),
     .tap_step        (tap_step),
     .level_step_mask (level_step_mask),
     .error_delay     (error_delay),
diff -ru a/rtl/tap_adapt.sv b/rtl/tap_adapt.sv
--- a/rtl/tap_adapt.sv
+++ b/rtl/tap_adapt.sv
@@ -14,6 +14,7 @@
   input  logic [29:0]        ring_indices,
   input  logic               error_valid,
   input  logic [4:0]         error_sign,
+  input  logic               invert_error,
   input  logic               adapt_open,
   input  logic               freeze_taps,
   input  logic [3:0]         tap_step,
@@ -52,7 +53,9 @@
     end
   end
 
-  assign phase_sign = |(error_sign & phase);
+  // The polarity is applied here, at the driver, since the flipped
+  // registers take phase_sign directly and captured_sign a cycle later.
+  assign phase_sign = (|(error_sign & phase)) ^ invert_error;
 
   always_ff @(posedge clk) begin
     captured_valid <= error_valid;
