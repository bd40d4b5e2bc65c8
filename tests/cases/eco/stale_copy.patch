deliberate test bug: FRAME_REGAINED no longer qualified by RX_STALE, so the
first receive answer after reg_reset_n alone sets the bit while the line stays
in frame.

--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -294,7 +294,7 @@
   // Frame regained: the copy goes from 0 to 1, or a round reports a loss of
   // frame and in frame together. A stale copy after reg_reset_n is not a loss.
   assign irq_events[7] = rx_complete && rx_answer_taken && rx_answer_in_frame
-      && ((!rx_in_frame && !rx_stale) || rx_answer_events[0]);
+      && (!rx_in_frame || rx_answer_events[0]);
 
   register_irq #(.SOURCES(8)) u_irq (
     .reg_clk      (reg_clk),
