deliberate test bug: the register port's write data reaches the interrupt
bits at release 1.0's width, so IRQ_ENABLE bit 7 is never written (and a write
of 1 to IRQ_STATUS bit 7 no longer clears it).

--- a/rtl/register_block.sv
+++ b/rtl/register_block.sv
@@ -302,7 +302,7 @@
     .events       (irq_events),
     .status_write (access_write && access_address == ADDRESS_IRQ_STATUS),
     .enable_write (access_write && access_address == ADDRESS_IRQ_ENABLE),
-    .write_data   (access_wdata[7:0]),
+    .write_data   ({1'b0, access_wdata[6:0]}),
     .irq_status   (irq_status),
     .irq_enable   (irq_enable),
     .reg_irq      (reg_irq)
