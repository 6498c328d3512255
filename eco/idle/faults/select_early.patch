# Deliberate test bug, not a design change: the pattern is selected from the shaper's running and clear terms as they stand, one cycle ahead of the bit that they mark.
# check: disabled_lane: IDLE at a RUN stop
# check: disabled_lane: IDLE at a playout start
--- a/rtl/lane/tx_pack.sv
+++ b/rtl/lane/tx_pack.sv
@@ -37,7 +37,7 @@
   // puts 0 on tx_data[0] and 1 on tx_data[1]. Polarity is applied after
   // that choice, where the bit enters, ahead of both registers, so the data
   // pins stay on registers.
-  assign bit_chosen = (idle && !bit_decided) ? tx_phase : bit_in;
+  assign bit_chosen = (idle && !(running && !clear)) ? tx_phase : bit_in;
   assign bit_sent = bit_chosen ^ invert;
 
   // The pair and tx_clk change on the same rising edge, the one that ends a
