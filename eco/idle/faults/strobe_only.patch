# Deliberate test bug, not a design change: the shadow IDLE loads on the write strobe alone, so every write of the lane loads its data bit 0.
# check: disabled_lane: TX_CTRL written with 0xFFFF
# check: disabled_lane: IDLE kept through writes of other registers
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -179,7 +179,7 @@
   logic idle_write;
   logic shadow_idle;
 
-  assign idle_write = write && (address == ADDR_TX_IDLE);
+  assign idle_write = write;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
