--- a/rtl/lane/dsm_lane.sv
+++ b/rtl/lane/dsm_lane.sv
@@ -43,6 +43,7 @@
   lane_config_t active;
   logic         clear;
   logic         tx_invert;
+  logic         tx_idle;
   logic         sample_valid;
   logic         sample_restart;
   logic [1:0]   sample_carrier;
@@ -77,6 +78,7 @@
     .active            (active),
     .clear             (clear),
     .tx_invert         (tx_invert),
+    .tx_idle           (tx_idle),
     .clock_enable_next (clock_enable_next),
     .sample_valid      (sample_valid),
     .sample_restart    (sample_restart),
@@ -194,6 +196,7 @@
   // -------------------------------------------------------------------------
 
   logic shaper_bit;
+  logic shaper_running;
 
   noise_shaper u_noise_shaper (
     .clk            (clk_shaper),
@@ -206,6 +209,7 @@
     .ns_a           (active.ns_a),
     .ns_c           (active.ns_c),
     .overload_limit (active.overload_limit),
+    .running        (shaper_running),
     .bit_out        (shaper_bit)
   );
 
@@ -214,7 +218,10 @@
     .rst_n    (lane_rst_n),
     .tx_phase (tx_phase),
     .bit_in   (shaper_bit),
+    .running  (shaper_running),
+    .clear    (clear),
     .invert   (tx_invert),
+    .idle     (tx_idle),
     .tx_data  (tx_data),
     .tx_clk   (tx_clk)
   );
--- a/rtl/lane/dsm_lane_pkg.sv
+++ b/rtl/lane/dsm_lane_pkg.sv
@@ -20,6 +20,7 @@
   localparam logic [7:0] ADDR_CARRIER_EN = 8'h01;
   localparam logic [7:0] ADDR_OVL_LIMIT  = 8'h02;
   localparam logic [7:0] ADDR_TX_CTRL    = 8'h03;
+  localparam logic [7:0] ADDR_TX_IDLE    = 8'h04;
   localparam logic [7:0] ADDR_NCO_FREQ   = 8'h08;
   localparam logic [7:0] ADDR_NS_B       = 8'h10;
   localparam logic [7:0] ADDR_NS_A1      = 8'h11;
--- a/rtl/lane/lane_regs.sv
+++ b/rtl/lane/lane_regs.sv
@@ -19,6 +19,7 @@
   output lane_config_t active,
   output logic         clear,
   output logic         tx_invert,
+  output logic         tx_idle,
   output logic         clock_enable_next,
   output logic         sample_valid,
   output logic         sample_restart,
@@ -167,6 +168,33 @@
     end
   end
 
+  // -------------------------------------------------------------------------
+  // Idle pattern register
+  // -------------------------------------------------------------------------
+
+  // TX_IDLE was added in metal on spare flip-flops of the ungated clock, so
+  // neither copy has a clock gate. The shadow loads on the write strobe and
+  // the register's own decode, so a write of another register or another
+  // lane leaves it as it is. The active copy loads at the boundary.
+  logic idle_write;
+  logic shadow_idle;
+
+  assign idle_write = write && (address == ADDR_TX_IDLE);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      shadow_idle <= 1'b0;
+      tx_idle <= 1'b0;
+    end else begin
+      if (idle_write) begin
+        shadow_idle <= data[0];
+      end
+      if (boundary) begin
+        tx_idle <= shadow_idle;
+      end
+    end
+  end
+
   // -------------------------------------------------------------------------
   // Sample stage
   // -------------------------------------------------------------------------
--- a/rtl/lane/noise_shaper.sv
+++ b/rtl/lane/noise_shaper.sv
@@ -15,6 +15,7 @@
   input  shift_code_t [3:0]   ns_a,
   input  shift_code_t [2:0]   ns_c,
   input  logic [7:0]          overload_limit,
+  output logic                running,
   output logic                bit_out
 );
 
@@ -63,7 +64,6 @@
   logic signed [TERM_BITS-1:0]  feedback_neg [4];
   logic                         decision;
   logic [7:0]                   overload_count;
-  logic                         running;
 
   // -------------------------------------------------------------------------
   // Terms formed outside the loop
--- a/rtl/lane/tx_pack.sv
+++ b/rtl/lane/tx_pack.sv
@@ -7,17 +7,38 @@
   input  logic       rst_n,
   input  logic       tx_phase,
   input  logic       bit_in,
+  input  logic       running,
+  input  logic       clear,
   input  logic       invert,
+  input  logic       idle,
   output logic [1:0] tx_data,
   output logic       tx_clk
 );
 
   logic earlier_bit;
+  logic bit_decided;
+  logic bit_chosen;
   logic bit_sent;
 
-  // Polarity is applied where the bit enters, ahead of both registers, so
-  // the data pins stay on registers.
-  assign bit_sent = bit_in ^ invert;
+  // bit_decided is 1 when bit_in is a decision of the shaper's loop and 0
+  // when the shaper forces it to zero. It is taken from the terms that
+  // clear the shaper's output bit in the same cycle. The shaper's clock
+  // stops only after clear has forced that bit to zero, so this register
+  // runs on the ungated clock and still marks the held bit as forced.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bit_decided <= 1'b0;
+    end else begin
+      bit_decided <= running && !clear;
+    end
+  end
+
+  // While the active IDLE is 1, a forced zero is sent as tx_phase, which
+  // puts 0 on tx_data[0] and 1 on tx_data[1]. Polarity is applied after
+  // that choice, where the bit enters, ahead of both registers, so the data
+  // pins stay on registers.
+  assign bit_chosen = (idle && !bit_decided) ? tx_phase : bit_in;
+  assign bit_sent = bit_chosen ^ invert;
 
   // The pair and tx_clk change on the same rising edge, the one that ends a
   // cycle with tx_phase set, so the data leaves edge-aligned with its clock.
