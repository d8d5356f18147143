diff -ruN a/rtl/apb_slave.sv b/rtl/apb_slave.sv
--- a/rtl/apb_slave.sv	2026-12-25 21:06:03.489729518 +0000
+++ b/rtl/apb_slave.sv	2026-12-25 21:06:03.671765659 +0000
@@ -1,8 +1,8 @@
 // APB3 slave for the register block and the write side of the posted
 // write FIFO. The address is decoded in the setup phase and prdata and
 // pslverr are registered at its end, so reads finish in their first access
-// cycle. Writes to the memory windows and to STATUS go into the FIFO, and
-// pready is held low while it is full.
+// cycle. Writes to the memory windows, STATUS and CONTROL go into the FIFO,
+// and pready is held low while it is full.
 
 module apb_slave #(
   parameter int QUEUE_DEPTH = 8,
@@ -26,7 +26,8 @@
   output logic [31:0] fifo_data,
   input  logic        fifo_full,
   input  logic        fifo_empty,
-  input  logic [2:0]  status_core
+  input  logic [2:0]  status_core,
+  input  logic        mute_core
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4D50_4743;
@@ -40,6 +41,7 @@
   localparam logic [15:0] ID_ADDR = 16'hC000;
   localparam logic [15:0] STATUS_ADDR = 16'hC004;
   localparam logic [15:0] CONFIG_ADDR = 16'hC008;
+  localparam logic [15:0] CONTROL_ADDR = 16'hC00C;
 
   logic        in_reset;
   logic        setup;
@@ -50,11 +52,13 @@
   logic        id_select;
   logic        status_select;
   logic        config_select;
+  logic        control_select;
   logic        write_allowed;
   logic        read_allowed;
   logic [31:0] read_value;
   logic [31:0] status_value;
   logic [2:0]  status_core_apb;
+  logic        mute_apb;
   logic        lost;
   logic        error;
   logic        lost_event;
@@ -81,8 +85,9 @@
   assign id_select = paddr == ID_ADDR;
   assign status_select = paddr == STATUS_ADDR;
   assign config_select = paddr == CONFIG_ADDR;
-  assign write_allowed = pwrite && aligned && (memory_window || status_select);
-  assign read_allowed = !pwrite && (id_select || status_select || config_select);
+  assign control_select = paddr == CONTROL_ADDR;
+  assign write_allowed = pwrite && aligned && (memory_window || status_select || control_select);
+  assign read_allowed = !pwrite && (id_select || status_select || config_select || control_select);
 
   assign status_value = {
     25'd0,
@@ -104,6 +109,9 @@
     if (config_select) begin
       read_value = CONFIG_VALUE;
     end
+    if (control_select) begin
+      read_value = {31'd0, mute_apb};
+    end
   end
 
   // Setup phase
@@ -170,4 +178,14 @@
     .data_out (status_core_apb)
   );
 
+  // Mute read-back
+  // The synchronizer has no reset, so that a read right after an APB reset
+  // alone returns the value that the core still holds.
+  sync_2ff #(.WIDTH(1)) u_control_sync (
+    .clk      (pclk),
+    .rst      (1'b0),
+    .data_in  (mute_core),
+    .data_out (mute_apb)
+  );
+
 endmodule
diff -ruN a/rtl/medaka_pgc.sv b/rtl/medaka_pgc.sv
--- a/rtl/medaka_pgc.sv	2026-12-25 21:06:03.490135318 +0000
+++ b/rtl/medaka_pgc.sv	2026-12-25 21:06:07.384941271 +0000
@@ -132,6 +132,7 @@
     logic        fifo_full;
     logic        fifo_empty;
     logic [2:0]  status_core;
+    logic        mute;
     logic        head_valid;
     logic [13:0] head_addr;
     logic [31:0] head_data;
@@ -159,7 +160,8 @@
         .fifo_data    (fifo_data),
         .fifo_full    (fifo_full),
         .fifo_empty   (fifo_empty),
-        .status_core  (status_core)
+        .status_core  (status_core),
+        .mute_core    (mute)
     );
 
     write_fifo u_write_fifo (
@@ -211,7 +213,8 @@
         .late_event      (late_event),
         .sync_jump_event (sync_jump_event),
         .sync_same_event (sync_same_event),
-        .status_core     (status_core)
+        .status_core     (status_core),
+        .mute            (mute)
     );
 
     // time base
@@ -469,6 +472,7 @@
         .clk         (core_clk),
         .rst         (core_rst),
         .flush       (flush),
+        .mute        (mute),
         .rel_valid   (gate_pop),
         .rel_length  (gate_head[11:0]),
         .rel_flags   (gate_head[15:12]),
diff -ruN a/rtl/output_stage.sv b/rtl/output_stage.sv
--- a/rtl/output_stage.sv	2026-12-25 21:06:03.490214085 +0000
+++ b/rtl/output_stage.sv	2026-12-25 21:06:03.672313505 +0000
@@ -2,13 +2,16 @@
 // A gate release loads the pulse length and flags, and the gate stays active while the
 // remaining count is not zero. Mixer sums are rounded half up to 14 bits with saturation,
 // and a lane or marker carries a value only while the gate is active and its flag is set.
-// The output registers reset to zero, so they mask the unreset datapath from the DAC lanes.
+// The mute clears the lane and marker terms at the output registers and nothing before them,
+// so a muted pulse keeps its schedule. The output registers reset to zero, so they mask the
+// unreset datapath from the DAC lanes.
 module output_stage #(
   parameter int OUTPUT_STAGES = 1
 ) (
   input  logic               clk,
   input  logic               rst,
   input  logic               flush,
+  input  logic               mute,
   input  logic               rel_valid,
   input  logic        [11:0] rel_length,
   input  logic         [3:0] rel_flags,
@@ -68,8 +71,8 @@
   logic lane_i;
   logic lane_q;
 
-  assign lane_i = gate_active && flags[0];
-  assign lane_q = gate_active && flags[1];
+  assign lane_i = gate_active && flags[0] && !mute;
+  assign lane_q = gate_active && flags[1] && !mute;
 
   // Output registers
   always_ff @(posedge clk) begin
@@ -85,8 +88,8 @@
       i_odd <= lane_i ? round_saturate(m_odd_i) : '0;
       q_even <= lane_q ? round_saturate(m_even_q) : '0;
       q_odd <= lane_q ? round_saturate(m_odd_q) : '0;
-      mark_i <= gate_active && flags[2];
-      mark_q <= gate_active && flags[3];
+      mark_i <= gate_active && flags[2] && !mute;
+      mark_q <= gate_active && flags[3] && !mute;
     end
   end
 
diff -ruN a/rtl/write_port.sv b/rtl/write_port.sv
--- a/rtl/write_port.sv	2026-12-25 21:06:03.490623422 +0000
+++ b/rtl/write_port.sv	2026-12-25 21:06:03.672111137 +0000
@@ -1,6 +1,6 @@
 // Applies posted writes from the head of the write FIFO in the core domain.
-// Even envelope samples, table words 0 to 2 and STATUS writes are taken in
-// one cycle. An odd sample or a table word 3 is first loaded into the commit
+// Even envelope samples, table words 0 to 2, STATUS and CONTROL writes are
+// taken in one cycle. An odd sample or a table word 3 is first loaded into the commit
 // registers and then waits until its macro is not read, and the FIFO entry
 // is popped in the cycle the write goes out. The core sticky status bits
 // live here because their clear arrives through the FIFO, in APB order.
@@ -25,18 +25,21 @@
   input  logic         late_event,
   input  logic         sync_jump_event,
   input  logic         sync_same_event,
-  output logic [2:0]   status_core
+  output logic [2:0]   status_core,
+  output logic         mute
 );
 
   logic        envelope_entry;
   logic        table_entry;
   logic        status_entry;
+  logic        control_entry;
   logic        commit_entry;
   logic        take;
   logic        load_even;
   logic [2:0]  load_word;
   logic        load_commit;
   logic        status_clear;
+  logic        control_load;
   logic        commit_done;
   logic        env_pending;
   logic        table_pending;
@@ -52,17 +55,19 @@
   logic        sync_same;
 
   // Head decode
-  // The APB slave posts only valid addresses, so two address bits tell
-  // the three kinds apart.
+  // The APB slave posts only valid addresses, so a few address bits tell
+  // the four kinds apart: STATUS is 0x3001 and CONTROL 0x3003.
   assign envelope_entry = !head_addr[13];
   assign table_entry = head_addr[13:12] == 2'b10;
-  assign status_entry = head_addr[13:12] == 2'b11;
+  assign status_entry = head_addr[13:12] == 2'b11 && !head_addr[1];
+  assign control_entry = head_addr[13:12] == 2'b11 && head_addr[1];
   assign commit_entry = envelope_entry ? head_addr[0] : (table_entry && head_addr[1:0] == 2'd3);
 
   assign take = head_valid && !env_pending && !table_pending && !rst;
   assign load_even = take && envelope_entry && !head_addr[0];
   assign load_commit = take && commit_entry;
   assign status_clear = take && status_entry;
+  assign control_load = take && control_entry;
 
   for (genvar word = 0; word < 3; word++) begin : gen_load_word
     assign load_word[word] = take && table_entry && head_addr[1:0] == word;
@@ -159,9 +164,18 @@
 
   assign status_core = {sync_same, sync_jump, late};
 
+  // Channel mute
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      mute <= 1'b0;
+    end else if (control_load) begin
+      mute <= head_data[0];
+    end
+  end
+
   // Head checks
   valid_address: assert property (@(posedge clk) disable iff (rst !== 1'b0)
-    head_valid |-> !head_addr[13] || head_addr[13:9] == 5'b10000 || head_addr == 14'h3001);
+    head_valid |-> !head_addr[13] || head_addr[13:9] == 5'b10000 || head_addr == 14'h3001 || head_addr == 14'h3003);
   one_commit: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(env_pending && table_pending));
 
 endmodule
