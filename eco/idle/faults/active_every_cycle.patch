# Deliberate test bug, not a design change: the active IDLE loads in every cycle instead of at the sample boundary.
# check: disabled_lane: IDLE cleared while idle, and kept on the lanes not written
# check: disabled_lane: IDLE set while idle
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -189,9 +189,7 @@
       if (idle_write) begin
         shadow_idle <= data[0];
       end
-      if (boundary) begin
-        tx_idle <= shadow_idle;
-      end
+      tx_idle <= shadow_idle;
     end
   end
 
