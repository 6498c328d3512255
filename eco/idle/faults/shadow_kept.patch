# Deliberate test bug, not a design change: the shadow IDLE has no reset and starts at 0, so it keeps its value over a disable.
# check: disabled_lane: IDLE after a disable and enable
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -177,13 +177,12 @@
   // the register's own decode, so a write of another register or another
   // lane leaves it as it is. The active copy loads at the boundary.
   logic idle_write;
-  logic shadow_idle;
+  logic shadow_idle = 1'b0;
 
   assign idle_write = write && (address == ADDR_TX_IDLE);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      shadow_idle <= 1'b0;
       tx_idle <= 1'b0;
     end else begin
       if (idle_write) begin
