# Deliberate test bug, not a design change: the decode of address 0x04 leaves out address bit 7, so a write to 0x84 loads IDLE.
# check: disabled_lane: IDLE kept through writes of other registers
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -179,7 +179,7 @@
   logic idle_write;
   logic shadow_idle;
 
-  assign idle_write = write && (address == ADDR_TX_IDLE);
+  assign idle_write = write && (address[6:0] == ADDR_TX_IDLE[6:0]);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
