# Deliberate test bug, not a design change: the pattern is selected one cycle after the bit that the forced-zero flag marks.
# check: disabled_lane: IDLE at a RUN start
# check: disabled_lane: IDLE at a playout start
--- a/rtl/lane/tx_pack.sv
+++ b/rtl/lane/tx_pack.sv
@@ -37,7 +37,11 @@
   // puts 0 on tx_data[0] and 1 on tx_data[1]. Polarity is applied after
   // that choice, where the bit enters, ahead of both registers, so the data
   // pins stay on registers.
-  assign bit_chosen = (idle && !bit_decided) ? tx_phase : bit_in;
+  logic bit_decided_late;
+  always_ff @(posedge clk or negedge rst_n)
+    if (!rst_n) bit_decided_late <= 1'b0;
+    else bit_decided_late <= bit_decided;
+  assign bit_chosen = (idle && !bit_decided_late) ? tx_phase : bit_in;
   assign bit_sent = bit_chosen ^ invert;
 
   // The pair and tx_clk change on the same rising edge, the one that ends a
