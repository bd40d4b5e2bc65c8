--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -34,7 +34,7 @@
   input  logic         tx_answer_events
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5646_0100;
+  localparam logic [31:0] ID_VALUE = 32'h5646_0101;
 
   // WORD ADDRESSES
   localparam logic [13:0] ADDRESS_ID                  = 14'h0000;
@@ -99,9 +99,9 @@
   logic [95:0]  rx_counts;
   logic         rx_in_frame;
   logic [31:0]  tx_counts;
-  logic [6:0]   irq_events;
-  logic [6:0]   irq_status;
-  logic [6:0]   irq_enable;
+  logic [7:0]   irq_events;
+  logic [7:0]   irq_status;
+  logic [7:0]   irq_enable;
   logic         control_write;
   logic         threshold_write;
   logic [1:0]   control_read;
@@ -291,13 +291,18 @@
   assign irq_events[5] = rx_complete && rx_answer_taken && rx_answer_events[1];
   assign irq_events[6] = rx_complete && rx_answer_taken && rx_answer_events[2];
 
-  register_irq #(.SOURCES(7)) u_irq (
+  // Frame regained: the copy goes from 0 to 1, or a round reports a loss of
+  // frame and in frame together. A stale copy after reg_reset_n is not a loss.
+  assign irq_events[7] = rx_complete && rx_answer_taken && rx_answer_in_frame
+      && ((!rx_in_frame && !rx_stale) || rx_answer_events[0]);
+
+  register_irq #(.SOURCES(8)) u_irq (
     .reg_clk      (reg_clk),
     .reset_n      (reset_n),
     .events       (irq_events),
     .status_write (access_write && access_address == ADDRESS_IRQ_STATUS),
     .enable_write (access_write && access_address == ADDRESS_IRQ_ENABLE),
-    .write_data   (access_wdata[6:0]),
+    .write_data   (access_wdata[7:0]),
     .irq_status   (irq_status),
     .irq_enable   (irq_enable),
     .reg_irq      (reg_irq)
@@ -311,8 +316,8 @@
       ADDRESS_CONTROL:             read_data = {30'd0, control_read};
       ADDRESS_THRESHOLD:           read_data = {24'd0, threshold_read};
       ADDRESS_STATUS:              read_data = {27'd0, snapshot_busy, core_stale, tx_stale, rx_stale, rx_in_frame};
-      ADDRESS_IRQ_STATUS:          read_data = {25'd0, irq_status};
-      ADDRESS_IRQ_ENABLE:          read_data = {25'd0, irq_enable};
+      ADDRESS_IRQ_STATUS:          read_data = {24'd0, irq_status};
+      ADDRESS_IRQ_ENABLE:          read_data = {24'd0, irq_enable};
       ADDRESS_CORRECTED_SYMBOLS:   read_data = core_counts[31:0];
       ADDRESS_CORRECTED_CODEWORDS: read_data = core_counts[63:32];
       ADDRESS_FAILED_CODEWORDS:    read_data = core_counts[95:64];
