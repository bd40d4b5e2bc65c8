--- a/rtl/async_fifo.sv
+++ b/rtl/async_fifo.sv
@@ -12,7 +12,8 @@
   input  logic             read_reset_n,
   output logic             read_valid,
   output logic [WIDTH-1:0] read_data,
-  input  logic             read_take
+  input  logic             read_take,
+  output logic             read_far_reset    // the write side's flush request, in the read clock
 );
 
   localparam int DEPTH = 1 << DEPTH_LOG2;
@@ -155,6 +156,8 @@
                      && !write_request_sync
                      && !read_acknowledge;
 
+  assign read_far_reset = write_request_sync;
+
   // READ POINTER
   assign read_empty = (read_gray == write_gray_sync);
   assign read_valid = read_active && !read_empty;
--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -34,7 +34,7 @@
   input  logic         tx_answer_events
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5646_0101;
+  localparam logic [31:0] ID_VALUE = 32'h5646_0102;
 
   // WORD ADDRESSES
   localparam logic [13:0] ADDRESS_ID                  = 14'h0000;
--- a/rtl/rx_core.sv
+++ b/rtl/rx_core.sv
@@ -10,6 +10,7 @@
   input  logic        read_valid,
   input  logic [33:0] read_data,
   output logic        read_take,
+  input  logic        line_restart,       // rx_reset_n restarts the receive line's counter
 
   // SETTINGS
   input  logic        rx_fec_enable,
@@ -79,6 +80,7 @@
     .read_valid         (read_valid),
     .read_data          (read_data),
     .read_take          (read_take),
+    .line_restart       (line_restart),
     .group_advance      (group_advance),
     .word_valid         (word_valid),
     .word_data          (word_data),
--- a/rtl/rx_core_word_position.sv
+++ b/rtl/rx_core_word_position.sv
@@ -8,6 +8,7 @@
   input  logic        read_valid,
   input  logic [33:0] read_data,
   output logic        read_take,
+  input  logic        line_restart,
 
   output logic        group_advance,
   output logic        word_valid,
@@ -165,12 +166,19 @@
         end
       end else if (gap != 4'(GAP_LIMIT)) begin
         gap <= gap + 4'd1;
-        // A word gap this long means that the receive side was reset or lost its clock.
+        // A word gap this long means that the receive side was reset or its
+        // clock stopped. The count is kept: a stopped clock leaves the line's
+        // counter where it was.
         if (gap == 4'(GAP_LIMIT - 1) && position_valid) begin
-          position_valid <= 1'b0;
-          stream_break   <= 1'b1;
+          stream_break <= 1'b1;
         end
       end
+      // rx_reset_n restarts the line's counter at word 0, so the count is
+      // dropped until the next frame-start word.
+      if (line_restart && position_valid) begin
+        position_valid <= 1'b0;
+        stream_break   <= 1'b1;
+      end
     end
   end
 
--- a/rtl/tx_core_frame_counter.sv
+++ b/rtl/tx_core_frame_counter.sv
@@ -54,6 +54,8 @@
   logic       parity_word;
   logic       b1_word;
   logic       b2_word;
+  logic       a1_word;
+  logic       a2_word;
   logic       first;
   logic       triplet_start;
   logic       current_bank;
@@ -181,8 +183,13 @@
     end
   end
 
+  // The line writes A1 and A2 over row 0 columns 0 to 383, so the codewords
+  // take those bytes as the line sends them, whatever the word carried.
+  assign a1_word = current_row == 4'd0 && current_column_group == 7'd0;
+  assign a2_word = current_row == 4'd0 && current_column_group == 7'd1;
+
   always_ff @(posedge core_clk) begin
-    position_data <= word_data;
+    position_data <= a1_word ? 32'hF6F6_F6F6 : (a2_word ? 32'h2828_2828 : word_data);
     position_frame_start <= current_framed && current_tributary == 6'd0 && current_column_group == 7'd0 && current_row == 4'd0;
     position_tributary <= current_tributary;
     position_bank <= current_bank;
--- a/rtl/vouvray_fec.sv
+++ b/rtl/vouvray_fec.sv
@@ -52,6 +52,7 @@
   logic        rx_fifo_read_valid;
   logic [33:0] rx_fifo_read_data;
   logic        rx_fifo_read_take;
+  logic        rx_fifo_line_restart;
   logic        rx_in_frame;
   logic        rx_oof_event;
   logic [3:0]  rx_b1_error_count;
@@ -188,7 +189,8 @@
     .read_reset_n  (core_reset_sync_n),
     .read_valid    (rx_fifo_read_valid),
     .read_data     (rx_fifo_read_data),
-    .read_take     (rx_fifo_read_take)
+    .read_take     (rx_fifo_read_take),
+    .read_far_reset (rx_fifo_line_restart)
   );
 
   // RECEIVE CORE
@@ -198,6 +200,7 @@
     .read_valid             (rx_fifo_read_valid),
     .read_data              (rx_fifo_read_data),
     .read_take              (rx_fifo_read_take),
+    .line_restart           (rx_fifo_line_restart),
     .rx_fec_enable          (rx_fec_enable),
     .failure_threshold      (failure_threshold),
     .slice_enable           (slice_enable),
@@ -377,7 +380,8 @@
     .read_reset_n  (tx_reset_sync_n),
     .read_valid    (tx_fifo_read_valid),
     .read_data     (tx_fifo_read_data),
-    .read_take     (tx_fifo_read_take)
+    .read_take     (tx_fifo_read_take),
+    .read_far_reset ()
   );
 
   // TRANSMIT LINE
