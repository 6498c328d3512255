# Deliberate test bug, not a design change: the shadow IDLE loads on the address decode alone, so it follows the shared register bus after a TX_IDLE write to any lane.
# check: disabled_lane: IDLE cleared while idle, and kept on the lanes not written
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -179,7 +179,7 @@
   logic idle_write;
   logic shadow_idle;
 
-  assign idle_write = write && (address == ADDR_TX_IDLE);
+  assign idle_write = (address == ADDR_TX_IDLE);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
