diff -ruN a/rtl/bergamot_mde.sv b/rtl/bergamot_mde.sv
--- a/rtl/bergamot_mde.sv	2026-12-20 18:34:18.046486793 +0000
+++ b/rtl/bergamot_mde.sv	2026-12-20 18:34:18.206982200 +0000
@@ -75,6 +75,7 @@
   logic [31:0] cnt_errors;
   logic [31:0] cnt_singular;
   logic [7:0]  last_code;
+  logic        error_seen;
   logic        frame_active;
   logic        frame_active_sync;
   logic        core_out_of_reset;
@@ -114,6 +115,7 @@
     .cnt_errors         (cnt_errors),
     .cnt_singular       (cnt_singular),
     .last_code          (last_code),
+    .error_seen         (error_seen),
     .frame_active       (frame_active_sync),
     .core_reset_active  (~core_out_of_reset)
   );
@@ -361,6 +363,7 @@
     .cnt_errors         (cnt_errors),
     .cnt_singular       (cnt_singular),
     .last_code          (last_code),
+    .error_seen         (error_seen),
     .ctx_retire         (ctx_retire)
   );
 
diff -ruN a/rtl/mde_back.sv b/rtl/mde_back.sv
--- a/rtl/mde_back.sv	2026-12-20 18:34:18.046796705 +0000
+++ b/rtl/mde_back.sv	2026-12-20 18:34:18.206155009 +0000
@@ -32,6 +32,7 @@
   output logic [31:0]  cnt_errors,
   output logic [31:0]  cnt_singular,
   output logic [7:0]   last_code,
+  output logic         error_seen,
   output logic [1:0]   ctx_retire
 );
 
@@ -128,7 +129,8 @@
     .cnt_frames         (cnt_frames),
     .cnt_errors         (cnt_errors),
     .cnt_singular       (cnt_singular),
-    .last_code          (last_code)
+    .last_code          (last_code),
+    .error_seen         (error_seen)
   );
 
 endmodule
diff -ruN a/rtl/mde_egress.sv b/rtl/mde_egress.sv
--- a/rtl/mde_egress.sv	2026-12-20 18:34:18.046926879 +0000
+++ b/rtl/mde_egress.sv	2026-12-20 18:34:18.205536629 +0000
@@ -27,7 +27,8 @@
   output logic [31:0] cnt_frames,
   output logic [31:0] cnt_errors,
   output logic [31:0] cnt_singular,
-  output logic [7:0]  last_code
+  output logic [7:0]  last_code,
+  output logic        error_seen
 );
 
   // record layouts
@@ -160,4 +161,13 @@
         last_code <= 8'(sent_code);
     end
 
+  // sticky error flag, set as ERRORS counts; a set wins over a clear on one edge
+  always_ff @(posedge clk)
+    if (!rst_n)
+      error_seen <= 1'b0;
+    else if (sent && sent_code != CODE_OK)
+      error_seen <= 1'b1;
+    else if (clear)
+      error_seen <= 1'b0;
+
 endmodule
diff -ruN a/rtl/mde_regs.sv b/rtl/mde_regs.sv
--- a/rtl/mde_regs.sv	2026-12-20 18:34:18.047614409 +0000
+++ b/rtl/mde_regs.sv	2026-12-20 18:34:18.207868843 +0000
@@ -30,11 +30,12 @@
   input  logic [31:0] cnt_errors,
   input  logic [31:0] cnt_singular,
   input  logic [7:0]  last_code,
+  input  logic        error_seen,
   input  logic        frame_active,
   input  logic        core_reset_active
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4d444501;
+  localparam logic [31:0] IDENTITY = 32'h4d444502;
   localparam logic [1:0]  OKAY = 2'b00;
   localparam logic [1:0]  SLVERR = 2'b10;
 
@@ -139,7 +140,7 @@
       WORD_ID:        read_value = IDENTITY;
       WORD_CTRL:      read_value = {30'd0, cfg_points_enable, cfg_enable};
       WORD_THRESHOLD: read_value = {16'd0, cfg_threshold};
-      WORD_STATUS:    read_value = {30'd0, core_reset_active, frame_active};
+      WORD_STATUS:    read_value = {29'd0, error_seen, core_reset_active, frame_active};
       WORD_FRAMES:    read_value = cnt_frames;
       WORD_ERRORS:    read_value = cnt_errors;
       WORD_SINGULAR:  read_value = cnt_singular;
