--- a/rtl/lane/dsm_lane_pkg.sv
+++ b/rtl/lane/dsm_lane_pkg.sv
@@ -19,6 +19,7 @@
   localparam logic [7:0] ADDR_CTRL       = 8'h00;
   localparam logic [7:0] ADDR_CARRIER_EN = 8'h01;
   localparam logic [7:0] ADDR_OVL_LIMIT  = 8'h02;
+  localparam logic [7:0] ADDR_TX_CTRL    = 8'h03;
   localparam logic [7:0] ADDR_NCO_FREQ   = 8'h08;
   localparam logic [7:0] ADDR_NS_B       = 8'h10;
   localparam logic [7:0] ADDR_NS_A1      = 8'h11;
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -17,6 +17,7 @@
   input  logic [23:0]  in_data,
   output lane_config_t active,
   output logic         clear,
+  output logic         tx_invert,
   output logic         clock_enable_next,
   output logic         sample_valid,
   output logic         sample_restart,
@@ -77,15 +78,20 @@
 
   lane_config_t shadow;
   logic         shadow_run;
+  logic         shadow_invert;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       shadow <= reset_config();
       shadow_run <= 1'b0;
+      shadow_invert <= 1'b0;
     end else if (write) begin
       if (address == ADDR_CTRL) begin
         shadow_run <= data[0];
       end
+      if (address == ADDR_TX_CTRL) begin
+        shadow_invert <= data[0];
+      end
       if (address == ADDR_CARRIER_EN) begin
         shadow.carrier_enable <= data[LANE_CARRIERS-1:0];
       end
@@ -131,6 +137,7 @@
     if (!rst_n) begin
       active <= reset_config();
       run <= 1'b0;
+      tx_invert <= 1'b0;
       clear <= 1'b1;
       sample_valid <= 1'b0;
       sample_restart <= 1'b0;
@@ -140,6 +147,7 @@
       if (boundary) begin
         active <= shadow;
         run <= shadow_run;
+        tx_invert <= shadow_invert;
       end
       clear <= !run_next;
       sample_valid <= valid && run_next;
--- a/rtl/lane/tx_pack.sv
+++ b/rtl/lane/tx_pack.sv
@@ -7,11 +7,17 @@
   input  logic       rst_n,
   input  logic       tx_phase,
   input  logic       bit_in,
+  input  logic       invert,
   output logic [1:0] tx_data,
   output logic       tx_clk
 );
 
   logic earlier_bit;
+  logic bit_sent;
+
+  // Polarity is applied where the bit enters, ahead of both registers, so
+  // the data pins stay on registers.
+  assign bit_sent = bit_in ^ invert;
 
   // The pair and tx_clk change on the same rising edge, the one that ends a
   // cycle with tx_phase set, so the data leaves edge-aligned with its clock.
@@ -21,10 +27,10 @@
       tx_data <= '0;
       tx_clk <= 1'b0;
     end else begin
-      earlier_bit <= bit_in;
+      earlier_bit <= bit_sent;
       tx_clk <= tx_phase;
       if (tx_phase) begin
-        tx_data <= {bit_in, earlier_bit};
+        tx_data <= {bit_sent, earlier_bit};
       end
     end
   end
--- a/rtl/lane/dsm_lane.sv
+++ b/rtl/lane/dsm_lane.sv
@@ -42,6 +42,7 @@
   logic         clock_enable_next;
   lane_config_t active;
   logic         clear;
+  logic         tx_invert;
   logic         sample_valid;
   logic         sample_restart;
   logic [1:0]   sample_carrier;
@@ -74,6 +75,7 @@
     .in_data           (in_data),
     .active            (active),
     .clear             (clear),
+    .tx_invert         (tx_invert),
     .clock_enable_next (clock_enable_next),
     .sample_valid      (sample_valid),
     .sample_restart    (sample_restart),
@@ -207,6 +209,7 @@
     .rst_n    (lane_rst_n),
     .tx_phase (tx_phase),
     .bit_in   (shaper_bit),
+    .invert   (tx_invert),
     .tx_data  (tx_data),
     .tx_clk   (tx_clk)
   );
