# Deliberate test bug, not a design change: the polarity XOR is applied ahead of the pattern select, so INVERT does not complement the pattern.
# check: disabled_lane: IDLE at a playout start
# check: disabled_lane: IDLE at a RUN stop
--- a/rtl/lane/tx_pack.sv
+++ b/rtl/lane/tx_pack.sv
@@ -37,8 +37,8 @@
   // puts 0 on tx_data[0] and 1 on tx_data[1]. Polarity is applied after
   // that choice, where the bit enters, ahead of both registers, so the data
   // pins stay on registers.
-  assign bit_chosen = (idle && !bit_decided) ? tx_phase : bit_in;
-  assign bit_sent = bit_chosen ^ invert;
+  assign bit_chosen = (idle && !bit_decided) ? tx_phase : (bit_in ^ invert);
+  assign bit_sent = bit_chosen;
 
   // The pair and tx_clk change on the same rising edge, the one that ends a
   // cycle with tx_phase set, so the data leaves edge-aligned with its clock.
