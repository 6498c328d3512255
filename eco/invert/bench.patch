--- a/tb/chip_tb.sv
+++ b/tb/chip_tb.sv
@@ -45,6 +45,7 @@
   localparam int  REG_CTRL      = 8'h00;
   localparam int  REG_CARRIER_EN = 8'h01;
   localparam int  REG_OVL_LIMIT = 8'h02;
+  localparam int  REG_TX_CTRL   = 8'h03;
   localparam int  REG_NCO_FREQ  = 8'h08;
   localparam int  REG_NS_B      = 8'h10;
 
@@ -409,6 +410,7 @@
 
   bit          expect_bit [4][4][EXPECT_BITS];
   int          expect_length [4][4];
+  bit          case_inverted [4];
 
   logic [17:0] build_word [FRAME_SLOTS];
   int          build_tag [FRAME_SLOTS];
@@ -1083,9 +1085,10 @@
   // Stream comparison
   // ===========================================================================
 
+  // lanes with case_inverted set send the complement
   function automatic bit matches_case(int lane, int candidate, int at, int count);
     for (int index = 0; index < count; index++)
-      if (capture_bit[lane][at + index] != expect_bit[lane][candidate][index])
+      if (capture_bit[lane][at + index] != (expect_bit[lane][candidate][index] ^ case_inverted[lane]))
         return 1'b0;
     return 1'b1;
   endfunction
@@ -1093,13 +1096,13 @@
   function automatic int agree_case(int lane, int candidate, int at, int count);
     int total = 0;
     for (int index = 0; index < count; index++)
-      total += (capture_bit[lane][at + index] == expect_bit[lane][candidate][index]);
+      total += (capture_bit[lane][at + index] == (expect_bit[lane][candidate][index] ^ case_inverted[lane]));
     return total;
   endfunction
 
   function automatic int first_case_miss(int lane, int candidate, int at, int count);
     for (int index = 0; index < count; index++)
-      if (capture_bit[lane][at + index] != expect_bit[lane][candidate][index])
+      if (capture_bit[lane][at + index] != (expect_bit[lane][candidate][index] ^ case_inverted[lane]))
         return index;
     return -1;
   endfunction
@@ -1296,6 +1299,8 @@
     join_none
   endtask
 
+  realtime dsm_released;
+
   // Both resets fall 1 ps after time zero, so the asynchronous resets see an
   // edge whatever value the simulator starts them with. rst_host_n rises just
   // before the first case word is driven, so line 0 of host.hex is sampled in
@@ -1315,7 +1320,8 @@
     pins_armed = 1'b1;
     fork
       begin
-        wait_until(away_from_edges(dsm_release));
+        dsm_released = away_from_edges(dsm_release);
+        wait_until(dsm_released);
         rst_dsm_n = 1'b1;
       end
     join_none
@@ -1347,6 +1353,13 @@
     power_up(1'b1);
     expect_running(4'hF, case_enable_cycles(), "workload lane enable");
 
+    // INVERT on lanes 1 and 3, then CTRL with RUN as release 1.0 software
+    // writes it, which must leave INVERT set
+    write_lanes(4'hA, REG_TX_CTRL, 1);
+    write_lanes(4'hA, REG_CTRL, 1);
+    case_inverted[1] = 1'b1;
+    case_inverted[3] = 1'b1;
+
     for (int lane = 0; lane < 4; lane++) begin
       bit  found;
       int  agree;
@@ -1368,12 +1381,18 @@
         cycles = span_cycles(lane, found_at[lane], window);
         check_window(lane, window, "workload");
         check_distance(lane, "workload", 1'b1);
+        if (case_inverted[lane] && packet_crc_time[lane_packet[lane]] >= bit_time(lane, found_at[lane]))
+          fail($sformatf("workload: CTRL write to lane %0d sent after its playout start", lane));
         if (bit_time(lane, found_at[lane]) > load_start)
           load_start = bit_time(lane, found_at[lane]);
         if (bit_time(lane, found_at[lane] + window - 1) < load_end)
           load_end = bit_time(lane, found_at[lane] + window - 1);
       end
-      note($sformatf("lane %0d: %0d of %0d bits agree over %0.0f clk_dsm cycles", lane, agree, window, cycles));
+      if (case_inverted[lane])
+        note($sformatf("lane %0d: %0d of %0d complemented bits agree over %0.0f clk_dsm cycles", lane, agree, window,
+                       cycles));
+      else
+        note($sformatf("lane %0d: %0d of %0d bits agree over %0.0f clk_dsm cycles", lane, agree, window, cycles));
       if (real'(agree) / cycles < lowest) begin
         lowest = real'(agree) / cycles;
         lowest_lane = lane;
@@ -1540,6 +1559,13 @@
     expect_running(4'hF, case_enable_cycles(), "reset_host lane enable");
     expect_playout(4'hF, 0.0, 1024, 60_000.0, "reset_host first start", 1'b1);
 
+    // INVERT on lanes 1 and 3, which rst_host_n must leave set
+    for (int lane = 0; lane < 4; lane++)
+      stream_origin[lane] = found_at[lane];
+    expect_invert_change(4'hA, 1'b1, SOURCE_CASE, "reset_host: INVERT set before rst_host_n");
+    case_inverted[1] = 1'b1;
+    case_inverted[3] = 1'b1;
+
     // reset in mid-traffic, host_sof in the first cycle after it
     wait_frames(random_range(1, 4));
     replay_after_host_reset("reset_host", random_real(RESET_MIN_NS, 2.0 * RESET_MIN_NS), released, ignored);
@@ -1557,16 +1583,24 @@
       fail($sformatf("reset_host: lane clocks %b after rst_host_n; LANE_EN was lost or the first-cycle frame was taken",
                      running_mask));
 
-    // running lanes keep RUN and send zero-input bits until playout restarts
-    for (int lane = 0; lane < 3; lane++)
-      if (ones_between(lane, bit_at(lane, released), bit_at(lane, witness_sent)) == 0)
-        fail($sformatf("reset_host: lane %0d sends only zeros after rst_host_n; RUN was lost", lane));
+    // Running lanes keep RUN and INVERT and send zero-input bits until
+    // playout restarts. Lane 3 at RUN 0 with INVERT kept sends only ones.
+    for (int lane = 0; lane < 3; lane++) begin
+      int from = bit_at(lane, released);
+      int to = bit_at(lane, witness_sent);
+      int ones = ones_between(lane, from, to);
+      if (ones == (case_inverted[lane] ? to - from : 0))
+        fail($sformatf("reset_host: lane %0d sends only %0ds after rst_host_n; RUN was lost", lane,
+                       case_inverted[lane]));
+    end
     begin
       int from = bit_at(3, witness_sent + 2.0 * FRAME_CYCLES * dsm_period);
+      int zeros = (capture_count[3] - from) - ones_between(3, from, capture_count[3]);
       if (capture_count[3] - from < 3 * FRAME_CYCLES)
         fail("reset_host: lane 3 clock stopped after rst_host_n");
-      else if (ones_between(3, from, capture_count[3]) != 0)
-        fail("reset_host: the CTRL write after rst_host_n did not land on lane 3");
+      else if (zeros != 0)
+        fail($sformatf("reset_host: lane 3 sends %0d zeros in %0d bits at RUN 0 after rst_host_n; INVERT was lost or the CTRL write did not land",
+                       zeros, capture_count[3] - from));
     end
 
     expect_playout(4'h7, released, 1024, 60_000.0, "reset_host restart", 1'b0);
@@ -1908,6 +1942,276 @@
   endtask
 
   // ===========================================================================
+  // Transmit polarity
+  // ===========================================================================
+
+  // A change of INVERT is judged against the bits that the lane would send
+  // without it: 0 while RUN is 0, the zero-input stream of the reset codes,
+  // or the lane's expected case stream. A stream is indexed from its first
+  // bit, the origin, which lies on the lane's sample grid.
+  localparam int  SOURCE_LOW    = 0;
+  localparam int  SOURCE_ZERO   = 1;
+  localparam int  SOURCE_CASE   = 2;
+  localparam int  INVERT_OFFSET = LANE_LATENCY - 2;
+  localparam int  INVERT_WINDOW = 256;
+  localparam int  APPLY_CYCLES  = 16;
+  localparam int  LOAD_CYCLES   = 4;
+
+  int          lane_packet [4];
+  int          stream_origin [4];
+  int          invert_change [4];
+  realtime     invert_first [4];
+  realtime     invert_last [4];
+  int          low_straddled = 0;
+  int          low_between = 0;
+  realtime     dsm_rise = 0.0;
+
+  always @(posedge clk_dsm)
+    dsm_rise = $realtime;
+
+  function automatic realtime dsm_rise_after(realtime when);
+    return dsm_rise + dsm_period * ($floor((when - dsm_rise) / dsm_period + 0.001) + 1.0);
+  endfunction
+
+  function automatic realtime dsm_rise_before(realtime when);
+    return dsm_rise + dsm_period * $floor((when - dsm_rise) / dsm_period - 0.001);
+  endfunction
+
+  function automatic bit source_bit(int lane, int source, int index);
+    case (source)
+      SOURCE_ZERO: return zero_bit[0][index];
+      SOURCE_CASE: return expect_bit[lane][found_candidate[lane]][index];
+      default:     return 1'b0;
+    endcase
+  endfunction
+
+  function automatic int source_length(int lane, int source);
+    case (source)
+      SOURCE_ZERO: return ZERO_BITS;
+      SOURCE_CASE: return expect_length[lane][found_candidate[lane]];
+      default:     return CAPTURE_BITS;
+    endcase
+  endfunction
+
+  // first bit in first to last that differs from the source, complemented
+  // where inverted is set, or -1
+  function automatic int polarity_miss(int lane, int source, int first, int last, bit inverted);
+    for (int index = first; index < last; index++)
+      if (capture_bit[lane][index] != (source_bit(lane, source, index - stream_origin[lane]) ^ inverted))
+        return index;
+    return -1;
+  endfunction
+
+  // Latest time at which a lane write can be applied. The queue is empty
+  // before each gap, and a bench packet shares its gap with at most one
+  // other, so a write reaches the head at its CRC word or when the packet
+  // ahead of it in the gap is applied, and is applied 16 clk_host cycles
+  // after that at most.
+  function automatic realtime write_applied_by(int packet);
+    realtime sent = packet_crc_time[packet];
+    realtime head = sent;
+    for (int other = 0; other < next_packet_id; other++) begin
+      realtime ahead = packet_crc_time[other];
+      if (other == packet || ahead < 0.0 || ahead >= sent || ahead < sent - real'(FRAME_SLOTS) * host_period)
+        continue;
+      if (packet_broken[other] != BROKEN_NONE || packet_header[other][11:8] == 4'(TARGET_HOST))
+        continue;
+      if (ahead + real'(APPLY_CYCLES) * host_period > head)
+        head = ahead + real'(APPLY_CYCLES) * host_period;
+    end
+    return head + real'(APPLY_CYCLES) * host_period;
+  endfunction
+
+  // The next sample boundary hands INVERT to tx_pack, so the first bit that
+  // the write changes leaves a sample period and a few cycles after that.
+  function automatic realtime invert_latest(int packet);
+    return write_applied_by(packet) + real'(FRAME_CYCLES + LOAD_CYCLES) * dsm_period;
+  endfunction
+
+  // The lane's input register takes a write at a clk_dsm edge after its CRC
+  // word and no later than its delivery bound
+  function automatic void write_edges(int packet, output realtime first, output realtime last);
+    first = dsm_rise_after(packet_crc_time[packet]);
+    last = dsm_rise_before(write_applied_by(packet));
+  endfunction
+
+  // A write that the lane's input register takes at edge w reaches the
+  // shadow at w + 1, so it loads at the first boundary that the lane's input
+  // register takes at w + 1 or later. The output registers take b[64k - 105]
+  // of that boundary two edges after it, and the capture times each bit one
+  // cycle after the output registers take it. The change is therefore the
+  // first b[64k - 105] timed LOAD_CYCLES or more cycles after w.
+  function automatic int invert_expected(int lane, realtime taken);
+    int index = bit_index(lane, taken + (real'(LOAD_CYCLES) - 0.5) * dsm_period);
+    int phase = (index - stream_origin[lane] + INVERT_OFFSET) % FRAME_CYCLES;
+    if (phase < 0)
+      phase += FRAME_CYCLES;
+    return (phase == 0) ? index : index + FRAME_CYCLES - phase;
+  endfunction
+
+  // The change must come at the b[64k - 105] of a boundary that a write
+  // taken at some edge from first to last can load. That window spans 32 to
+  // 58 clk_dsm cycles, so it can contain one edge after which the write
+  // would load at the next boundary. Then both k are accepted, and a lane
+  // that loads one boundary late passes where the earlier k was due.
+  function automatic void check_invert_bit(int lane, int change, realtime first, realtime last, string what);
+    int early = invert_expected(lane, first);
+    int late = invert_expected(lane, last);
+    int boundary = (change - stream_origin[lane] + INVERT_OFFSET) / FRAME_CYCLES;
+    int cycles = int'((bit_time(lane, change) - first) / dsm_period);
+    if (late > early + FRAME_CYCLES)
+      fail($sformatf("%s: lane %0d write window spans %0d boundaries", what, lane, (late - early) / FRAME_CYCLES + 1));
+    else if (change != early && change != late)
+      fail($sformatf("%s: lane %0d changes polarity at b[%0d], %0d cycles after the write's first possible edge, not at %s",
+                     what, lane, change - stream_origin[lane], cycles,
+                     (early == late) ? $sformatf("b[%0d]", early - stream_origin[lane])
+                                     : $sformatf("b[%0d] or b[%0d]", early - stream_origin[lane],
+                                                 late - stream_origin[lane])));
+    else
+      note($sformatf("%s: lane %0d changes polarity at b[%0d], k = %0d, the %s", what, lane,
+                     change - stream_origin[lane], boundary,
+                     (early == late) ? "only k that the write window allows"
+                                     : (change == early) ? "earlier of two k that the write window allows"
+                                                         : "later of two k that the write window allows"));
+  endfunction
+
+  // one register written on each lane of a mask, in lane order
+  task automatic write_lanes(logic [3:0] lanes, int address, int value);
+    int last = -1;
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane]) begin
+        lane_packet[lane] = send(lane, address, value);
+        last = lane_packet[lane];
+      end
+    if (last >= 0)
+      wait_packet_sent(last);
+  endtask
+
+  task automatic wait_bits(int lane, int count, string what, output bit reached);
+    realtime deadline = $realtime + real'(count - capture_count[lane] + 4 * FRAME_CYCLES) * dsm_period;
+    while (capture_count[lane] < count && $realtime < deadline)
+      wait_dsm(FRAME_CYCLES / 2);
+    reached = (capture_count[lane] >= count);
+    if (!reached)
+      fail($sformatf("%s: lane %0d stopped sending", what, lane));
+  endtask
+
+  // INVERT written on the lanes of a mask. Each lane must follow the source
+  // with the old polarity up to one bit and with the new one from that bit
+  // on. Where the origin is known, that bit must be one that the write's
+  // delivery window allows. An enable mask is written to LANE_EN
+  // in the gap of the first write, which then waits for that lane to be
+  // ready.
+  task automatic expect_invert_change(logic [3:0] lanes, bit value, int source, string what,
+                                     logic [3:0] enable = 4'h0);
+    int first [4];
+    for (int lane = 0; lane < 4; lane++)
+      first[lane] = capture_count[lane];
+    if (enable != 4'h0)
+      void'(send(TARGET_SPINE, REG_LANE_EN, enable));
+    write_lanes(lanes, REG_TX_CTRL, value);
+    for (int lane = 0; lane < 4; lane++) begin
+      realtime sent;
+      realtime latest;
+      int      last;
+      int      change;
+      int      miss;
+      bit      reached;
+      string   position;
+      if (!lanes[lane])
+        continue;
+      invert_change[lane] = -1;
+      sent = packet_crc_time[lane_packet[lane]];
+      latest = invert_latest(lane_packet[lane]);
+      wait_until(latest);
+      write_edges(lane_packet[lane], invert_first[lane], invert_last[lane]);
+      last = bit_at(lane, latest) + INVERT_WINDOW;
+      if (source != SOURCE_LOW && last - stream_origin[lane] > source_length(lane, source)) begin
+        fail($sformatf("%s: lane %0d is past the end of its reference stream", what, lane));
+        continue;
+      end
+      wait_bits(lane, last, what, reached);
+      if (!reached)
+        continue;
+      change = polarity_miss(lane, source, first[lane], last, !value);
+      if (change < 0) begin
+        fail($sformatf("%s: lane %0d pins never follow INVERT = %0d written at %0.1f ns", what, lane, value, sent));
+        continue;
+      end
+      invert_change[lane] = change;
+      miss = polarity_miss(lane, source, change, last, value);
+      position = (change % 2 != 0) ? "later" : "earlier";
+      note($sformatf("%s: lane %0d follows INVERT = %0d from bit %0d, the %s bit of its pair, %0.1f ns after the write",
+                     what, lane, value, change, position, bit_time(lane, change) - sent));
+      if (miss >= 0)
+        fail($sformatf("%s: lane %0d follows INVERT = %0d from bit %0d, then leaves it at bit %0d",
+                       what, lane, value, change, miss));
+      if (source == SOURCE_LOW && change % 2 != 0)
+        low_straddled++;
+      else if (source == SOURCE_LOW)
+        low_between++;
+      if (stream_origin[lane] >= 0)
+        check_invert_bit(lane, change, invert_first[lane], invert_last[lane], what);
+    end
+  endtask
+
+  // RUN set on the lanes of a mask. Each must start the zero-input stream
+  // afresh, complemented where inverted is set, from its first bit. That bit
+  // is the lane's new origin and lies on the grid of any earlier one.
+  task automatic expect_run_stream(logic [3:0] lanes, bit inverted, string what);
+    int first [4];
+    for (int lane = 0; lane < 4; lane++)
+      first[lane] = capture_count[lane];
+    write_lanes(lanes, REG_CTRL, 1);
+    for (int lane = 0; lane < 4; lane++) begin
+      realtime latest;
+      int      start = -1;
+      int      miss;
+      bit      reached;
+      if (!lanes[lane])
+        continue;
+      latest = invert_latest(lane_packet[lane]) + real'(LANE_LATENCY) * dsm_period;
+      wait_until(latest);
+      wait_bits(lane, bit_at(lane, latest) + 2 * INVERT_WINDOW, what, reached);
+      if (!reached)
+        continue;
+      for (int index = first[lane]; index < capture_count[lane] && start < 0; index++)
+        if (capture_bit[lane][index] != inverted)
+          start = index;
+      if (start < 0 || bit_time(lane, start) > latest) begin
+        fail($sformatf("%s: lane %0d starts no stream after RUN", what, lane));
+        continue;
+      end
+      if (stream_origin[lane] >= 0 && (start - stream_origin[lane]) % FRAME_CYCLES != 0)
+        fail($sformatf("%s: lane %0d starts at bit %0d, off the sample grid of bit %0d", what, lane, start,
+                       stream_origin[lane]));
+      stream_origin[lane] = start;
+      miss = polarity_miss(lane, SOURCE_ZERO, start, start + 2 * INVERT_WINDOW, inverted);
+      if (miss >= 0)
+        fail($sformatf("%s: lane %0d leaves the %szero-input stream at bit %0d of %0d", what, lane,
+                       inverted ? "complemented " : "", miss - start, 2 * INVERT_WINDOW));
+    end
+  endtask
+
+  // count bits at one level on each lane of a mask
+  task automatic expect_pins_level(logic [3:0] lanes, realtime after, int count, bit level, string what);
+    for (int lane = 0; lane < 4; lane++) begin
+      int from = bit_at(lane, after);
+      int ones;
+      bit reached;
+      if (!lanes[lane])
+        continue;
+      wait_bits(lane, from + count, what, reached);
+      if (!reached)
+        continue;
+      ones = ones_between(lane, from, from + count);
+      if (ones != (level ? count : 0))
+        fail($sformatf("%s: lane %0d sends %0d ones in %0d bits, expected %0d", what, lane, ones, count,
+                       level ? count : 0));
+    end
+  endtask
+
+  // ===========================================================================
   // Run: writes to disabled lanes, enable, and writes right after ready
   // ===========================================================================
 
@@ -1963,6 +2267,7 @@
       void'(send(lane, REG_NS_B + random_range(0, 7), random_range(1, 12'hFFF)));
       void'(send(lane, REG_OVL_LIMIT, random_range(1, 255)));
       void'(send(lane, REG_CARRIER_EN, random_range(0, 15)));
+      void'(send(lane, REG_TX_CTRL, 1));
       void'(send(lane, REG_CTRL, 1));
     end
     last = send(TARGET_SPINE, REG_LANE_EN, 0);
@@ -1985,6 +2290,7 @@
       realtime sent;
       enabled[lane] = 1'b1;
       unsettle_lanes(4'h1 << lane);
+      void'(send(lane, REG_TX_CTRL, 1));
       void'(send(lane, REG_CTRL, 1));
       last = new_packet(TARGET_SPINE, REG_LANE_EN, enabled);
       if (index == 0)
@@ -1994,7 +2300,7 @@
       sent = $realtime;
       expect_running(enabled, 2 * FRAME_CYCLES, $sformatf("disabled_lane: enable lane %0d behind its write", lane));
       wait_frames(3);
-      check_lane_silent(lane, sent, "disabled_lane: write queued before the enable");
+      check_lane_silent(lane, sent, "disabled_lane: CTRL and TX_CTRL writes queued before the enable");
     end
 
     // disable, then enable and write RUN in the same gap, so the write
@@ -2035,6 +2341,56 @@
       expect_zero_stream(second, quiet_from, 512, "disabled_lane: second of two packets in a gap");
     end
 
+    // INVERT set and cleared on every lane with RUN at 0 and at 1. The
+    // first change at RUN 0 is placed on the grid once RUN starts a stream.
+    begin
+      int      changed [4];
+      realtime window_first [4];
+      realtime window_last [4];
+      write_lanes(4'hF, REG_CTRL, 0);
+      wait_frames(3);
+      for (int lane = 0; lane < 4; lane++)
+        stream_origin[lane] = -1;
+      expect_invert_change(4'hF, 1'b1, SOURCE_LOW, "disabled_lane: INVERT set with RUN at 0");
+      changed = invert_change;
+      window_first = invert_first;
+      window_last = invert_last;
+      expect_run_stream(4'hF, 1'b1, "disabled_lane: RUN written after INVERT");
+      for (int lane = 0; lane < 4; lane++)
+        if (changed[lane] >= 0)
+          check_invert_bit(lane, changed[lane], window_first[lane], window_last[lane],
+                           "disabled_lane: INVERT set with RUN at 0");
+      expect_invert_change(4'hF, 1'b0, SOURCE_ZERO, "disabled_lane: INVERT cleared with RUN at 1");
+      expect_invert_change(4'hF, 1'b1, SOURCE_ZERO, "disabled_lane: INVERT set with RUN at 1");
+
+      // CTRL written again with RUN at 1 leaves INVERT set
+      begin
+        int first [4];
+        for (int lane = 0; lane < 4; lane++)
+          first[lane] = capture_count[lane];
+        write_lanes(4'hF, REG_CTRL, 1);
+        for (int lane = 0; lane < 4; lane++) begin
+          realtime latest = invert_latest(lane_packet[lane]);
+          int      last;
+          int      miss;
+          bit      reached;
+          wait_until(latest);
+          last = bit_at(lane, latest) + INVERT_WINDOW;
+          wait_bits(lane, last, "disabled_lane: CTRL written with INVERT set", reached);
+          miss = polarity_miss(lane, SOURCE_ZERO, first[lane], last, 1'b1);
+          if (reached && miss >= 0)
+            fail($sformatf("disabled_lane: CTRL written with INVERT set: lane %0d leaves the complemented stream at b[%0d]",
+                           lane, miss - stream_origin[lane]));
+        end
+      end
+
+      // RUN 0 with INVERT set sends 1 on both pins, until INVERT is cleared
+      write_lanes(4'hF, REG_CTRL, 0);
+      wait_frames(3);
+      expect_pins_level(4'hF, $realtime, INVERT_WINDOW, 1'b1, "disabled_lane: RUN at 0 with INVERT set");
+      expect_invert_change(4'hF, 1'b0, SOURCE_LOW, "disabled_lane: INVERT cleared with RUN at 0");
+    end
+
     // OVL_LIMIT = 0 on every lane. With the reset codes and zero input the
     // loop never clamps, so a lane whose overload reset stays off sends
     // stream 0, and one that treats 0 as a limit resets in every cycle.
@@ -2186,6 +2542,73 @@
       expect_zero_stream(lane, quiet_from, 512,
                          $sformatf("disabled_lane: lane %0d written in the enable's gap after rst_dsm_n", lane));
     end
+
+    // rst_dsm_n released an odd number of clk_dsm cycles after its release
+    // at power-up starts the divider in the other phase against clk_host,
+    // and so against the sample grid of every lane enabled after it. A
+    // change of INVERT at RUN 0 then falls inside a pair where the first
+    // ones fell between two, or the other way round. The write to lane 0
+    // shares the gap of the enable and reaches the lane a few cycles before
+    // its first boundary.
+    begin
+      realtime released = dsm_released + $ceil(($realtime + 2.0 * RESET_MIN_NS - dsm_released) / host_period)
+                          * host_period + dsm_period;
+      int      changed [4];
+      realtime window_first [4];
+      realtime window_last [4];
+      schedule_reset(1'b0, 1'b1, released - RESET_MIN_NS, RESET_MIN_NS);
+      wait_until(released);
+      expect_running(4'h0, 2 * FRAME_CYCLES, "disabled_lane: lanes after rst_dsm_n in the other divider phase");
+      for (int lane = 0; lane < 4; lane++)
+        stream_origin[lane] = -1;
+      unsettle_lanes(enabled);
+      expect_invert_change(4'hF, 1'b1, SOURCE_LOW, "disabled_lane: INVERT set at RUN 0 in the other divider phase",
+                           enabled);
+      expect_running(enabled, 2 * FRAME_CYCLES, "disabled_lane: enable in the other divider phase");
+      changed = invert_change;
+      window_first = invert_first;
+      window_last = invert_last;
+      expect_run_stream(4'hF, 1'b1, "disabled_lane: RUN written in the other divider phase");
+      for (int lane = 0; lane < 4; lane++)
+        if (changed[lane] >= 0)
+          check_invert_bit(lane, changed[lane], window_first[lane], window_last[lane],
+                           "disabled_lane: INVERT set at RUN 0 in the other divider phase");
+      if (low_straddled == 0 || low_between == 0)
+        fail($sformatf("disabled_lane: of the changes at RUN 0, %0d fell inside a pair and %0d between two; both are needed",
+                       low_straddled, low_between));
+    end
+
+    // INVERT kept at RUN 0 on every lane, then every lane disabled and
+    // enabled again, which must clear it
+    begin
+      realtime stopped;
+      realtime quiet_from;
+      write_lanes(4'hF, REG_CTRL, 0);
+      wait_frames(3);
+      expect_pins_level(4'hF, $realtime, INVERT_WINDOW, 1'b1, "disabled_lane: INVERT set before a disable");
+      enabled = 4'h0;
+      unsettle_lanes(4'hF);
+      last = send(TARGET_SPINE, REG_LANE_EN, enabled);
+      wait_packet_sent(last);
+      expect_running(enabled, 2 * FRAME_CYCLES, "disabled_lane: every lane off with INVERT set");
+      for (int lane = 0; lane < 4; lane++)
+        if (tx_data[lane] !== 2'b00 || tx_clk[lane] !== 1'b0)
+          fail($sformatf("disabled_lane: lane %0d pins %b %b while disabled with INVERT set", lane, tx_clk[lane],
+                         tx_data[lane]));
+      stopped = $realtime;
+      enabled = 4'hF;
+      unsettle_lanes(4'hF);
+      last = send(TARGET_SPINE, REG_LANE_EN, enabled);
+      wait_packet_sent(last);
+      expect_running(enabled, 2 * FRAME_CYCLES, "disabled_lane: every lane on again");
+      wait_frames(2);
+      for (int lane = 0; lane < 4; lane++)
+        check_lane_silent(lane, stopped, "disabled_lane: INVERT after a disable and enable");
+      quiet_from = $realtime;
+      write_lanes(4'hF, REG_CTRL, 1);
+      for (int lane = 0; lane < 4; lane++)
+        expect_zero_stream(lane, quiet_from, 512, "disabled_lane: RUN after a disable and enable that clear INVERT");
+    end
   endtask
 
   // ===========================================================================
@@ -2207,12 +2630,26 @@
     expect_running(4'hF, case_enable_cycles(), "lane_restart lane enable");
     expect_playout(4'hF, 0.0, 1024, 60_000.0, "lane_restart first start", 1'b1);
 
-    // lane 2 off while it plays
+    // INVERT set while lane 2 plays
+    stream_origin[lane] = found_at[lane];
+    expect_invert_change(4'h4, 1'b1, SOURCE_CASE, "lane_restart: INVERT set while lane 2 plays");
+
+    // lane 2 off while it plays, with its pins low
     unsettle_lanes(4'h4);
     write = send(TARGET_SPINE, REG_LANE_EN, others);
     wait_packet_sent(write);
     expect_running(others, 2 * FRAME_CYCLES, "lane_restart disable");
-    wait_frames(random_range(2, 6));
+    begin
+      int frames = random_range(2, 6);
+      int high = 0;
+      repeat (frames * FRAME_SLOTS) begin
+        @(posedge clk_host);
+        high += (tx_data[lane] !== 2'b00 || tx_clk[lane] !== 1'b0);
+      end
+      if (high != 0)
+        fail($sformatf("lane_restart: lane 2 pins not low in %0d clk_host cycles while disabled with INVERT set",
+                       high));
+    end
 
     // again from the LANE_EN frame, lane 2's own packets only
     @(host_drive_event);
@@ -2225,6 +2662,20 @@
     enable_sent = $realtime;
     expect_running(4'hF, 2 * FRAME_CYCLES, "lane_restart enable");
 
+    // INVERT cleared by the enable. A stream that RUN starts reaches the
+    // pins LANE_LATENCY cycles after its boundary, so every bit before that
+    // is 0.
+    begin
+      int from = bit_at(lane, enable_sent);
+      int ones;
+      bit reached;
+      wait_bits(lane, from + LANE_LATENCY, "lane_restart enable", reached);
+      ones = ones_between(lane, from, from + LANE_LATENCY);
+      if (reached && ones != 0)
+        fail($sformatf("lane_restart: lane 2 sends %0d ones in the first %0d bits after its enable, so INVERT was kept",
+                       ones, LANE_LATENCY));
+    end
+
     // zeros until RUN, then the zero-input stream until playout
     expect_playout(4'h4, enable_sent, 1024, 60_000.0, "lane_restart restart", 1'b0);
     begin
@@ -2705,8 +3156,10 @@
       plan_zero[id] = 0;
       built_zero[id] = 0;
     end
-    for (int lane = 0; lane < 4; lane++)
+    for (int lane = 0; lane < 4; lane++) begin
       reference_latency[lane] = 0.0;
+      case_inverted[lane] = 1'b0;
+    end
     $display("%s: seed %0d, clk_dsm %0.3f ns, clk_host %0.3f ns, clk_host phase %0.3f ns",
              test_name, seed, dsm_period, host_period, host_phase);
     if (crc16(16'hA500, 16'h0001) != 16'hC2D2)
