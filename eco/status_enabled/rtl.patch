--- a/rtl/merino_apb_regs.sv
+++ b/rtl/merino_apb_regs.sv
@@ -25,7 +25,8 @@
   // core domain levels
   input  logic        core_rst,
   input  logic        loading,
-  input  logic [2:0]  error_flags
+  input  logic [2:0]  error_flags,
+  input  logic        copy_enable
 );
 
   localparam logic [9:0] INDEX_CTRL = 10'd0;
@@ -33,9 +34,10 @@
   localparam logic [9:0] INDEX_ERROR = 10'd2;
   localparam logic [9:0] INDEX_ID = 10'd3;
   localparam logic [31:0] ID = {16'h4D41, 8'(SLICES), 8'(WEIGHT_DEPTH)};
+  localparam logic [3:0] REVISION = 4'd1;
 
-  logic [4:0]  core_levels;
-  logic [4:0]  core_levels_sync;
+  logic [5:0]  core_levels;
+  logic [5:0]  core_levels_sync;
   logic [9:0]  index;
   logic        complete;
   logic        write;
@@ -43,9 +45,9 @@
   logic [31:0] read_value;
 
   // core domain levels through synchronizers
-  assign core_levels = {error_flags, loading, core_rst};
+  assign core_levels = {copy_enable, error_flags, loading, core_rst};
 
-  for (genvar i = 0; i < 5; i++) begin : g_sync
+  for (genvar i = 0; i < 6; i++) begin : g_sync
     merino_sync u_sync (
       .clk (clk),
       .d   (core_levels[i]),
@@ -81,7 +83,7 @@
   always_comb begin
     case (index)
       INDEX_CTRL: read_value = {26'd0, ctrl_format, 2'd0, ctrl_casc_en, ctrl_enable};
-      INDEX_STATUS: read_value = {30'd0, core_levels_sync[1:0]};
+      INDEX_STATUS: read_value = {24'd0, REVISION, 1'b0, core_levels_sync[5], core_levels_sync[1:0]};
       INDEX_ERROR: read_value = {29'd0, core_levels_sync[4:2]};
       INDEX_ID: read_value = ID;
       default: read_value = 32'd0;
--- a/rtl/merino_ctrl.sv
+++ b/rtl/merino_ctrl.sv
@@ -116,7 +116,8 @@
     .error_clear  (error_clear),
     .core_rst     (core_rst),
     .loading      (loading),
-    .error_flags  (error_flags)
+    .error_flags  (error_flags),
+    .copy_enable  (copy_enable)
   );
 
   merino_ctrl_send u_send (
