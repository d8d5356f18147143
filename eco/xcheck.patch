diff -ruN a/tb/reset_xcheck_tb.sv b/tb/reset_xcheck_tb.sv
--- a/tb/reset_xcheck_tb.sv	2026-12-25 21:20:58.911352321 +0000
+++ b/tb/reset_xcheck_tb.sv	2026-12-25 21:20:59.111752483 +0000
@@ -16,6 +16,7 @@
     localparam int DAC_KNOWN_EDGE = 6;
 
     localparam logic [15:0] ADDR_STATUS = 16'hC004;
+    localparam logic [15:0] ADDR_CONTROL = 16'hC00C;
 
     logic        core_clk = 1'b0;
     logic        core_rst_n = 1'b0;
@@ -115,7 +116,9 @@
         end
     end
 
-    // One STATUS read, so that prdata and pslverr come from a real transfer
+    // STATUS and CONTROL reads, so that prdata and pslverr come from real
+    // transfers, and the mute's read-back synchronizer, which has no reset,
+    // is seen on prdata
     task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
         @(posedge pclk);
         #1;
@@ -134,6 +137,7 @@
     endtask
 
     logic [31:0] status;
+    logic [31:0] control;
 
     initial begin
         #(RESET_NS);
@@ -144,11 +148,14 @@
         #(SETTLE_NS);
         apb_read(ADDR_STATUS, status);
         $display("STATUS after reset %h", status);
+        apb_read(ADDR_CONTROL, control);
+        $display("CONTROL after reset %h", control);
         #(RUN_NS);
 
         $display("XCHECK dac_samples %0d dac_unknown %0d dac_high_in_reset %0d", dac_samples, dac_unknown, dac_high);
         $display("XCHECK control_samples %0d control_unknown %0d fire_ready %b", control_samples, control_unknown, fire_ready);
-        if (dac_unknown != 0 || control_unknown != 0 || dac_high != 0 || $isunknown(status)) begin
+        if (dac_unknown != 0 || control_unknown != 0 || dac_high != 0 || $isunknown(status) ||
+            control !== 32'd0) begin
             $error("XCHECK FAIL");
         end else begin
             $display("XCHECK PASS");
