--- a/tb/chip_tb.sv
+++ b/tb/chip_tb.sv
@@ -2347,6 +2347,312 @@
   endtask
 
   // ===========================================================================
+  // Idle pattern (release 1.5)
+  // ===========================================================================
+
+  // While the active IDLE is 1, every bit that the noise shaper forces to
+  // zero is sent as the idle pattern, 0 on txN_data[0] and 1 on txN_data[1],
+  // complemented while INVERT is 1 (Interface specification, section 6.2).
+  // The checks follow every bit of a lane from one point on against a
+  // schedule of levels: 0, the pattern, or the zero-input stream from an
+  // origin, each complemented where the level says so. Each write is timed
+  // against the lane's grid, as INVERT's are, and adds the change that the
+  // specification gives for it at its exact bit. A captured bit with an
+  // even index was sent on txN_data[0], so the pattern bit is the index's
+  // lowest bit.
+  localparam int  REG_TX_IDLE    = 8'h04;
+  localparam int  LEVEL_LOW      = 0;
+  localparam int  LEVEL_PATTERN  = 1;
+  localparam int  LEVEL_STREAM   = 2;
+  localparam int  LEVEL_INVERTED = 4;
+  localparam int  LEVEL_CODES    = 8;
+  localparam int  PLAYOUT_GAP    = INVERT_OFFSET - 2;
+  localparam int  IDLE_STEPS     = 32;
+  localparam int  IDLE_WRITES    = 16;
+
+  int  idle_from [4];
+  int  idle_steps [4];
+  int  idle_bit [4][IDLE_STEPS];
+  int  idle_level [4][IDLE_STEPS];
+  int  idle_origin [4][IDLE_STEPS];
+  bit  idle_set [4];
+  bit  idle_inverted [4];
+  int  idle_codes [4];
+  int  idle_since [4];
+  int  idle_write_lane [IDLE_WRITES];
+  int  idle_write_address [IDLE_WRITES];
+  int  idle_write_value [IDLE_WRITES];
+  int  idle_write_packet [IDLE_WRITES];
+  int  idle_writes = 0;
+  int  idle_untimed_last = -1;
+  int  stop_last_differs = 0;
+  int  early_select_shows = 0;
+  int  late_select_shows = 0;
+
+  function automatic int ones_in(int which, int count);
+    int total = 0;
+    for (int index = 0; index < count; index++)
+      total += zero_bit[which][index];
+    return total;
+  endfunction
+
+  // A stream level with LEVEL_CODES follows the zero-input stream of the
+  // codes drawn below, held in stream 1, and otherwise that of the reset
+  // codes.
+  function automatic int stream_bits(int level);
+    return ((level & LEVEL_CODES) != 0) ? CODE_BITS : ZERO_BITS;
+  endfunction
+
+  function automatic bit level_bit(int level, int origin, int index);
+    bit value = 1'b0;
+    if ((level & 3) == LEVEL_PATTERN)
+      value = index[0];
+    else if ((level & 3) == LEVEL_STREAM && index >= origin && index - origin < stream_bits(level))
+      value = zero_bit[((level & LEVEL_CODES) != 0) ? 1 : 0][index - origin];
+    return value ^ ((level & LEVEL_INVERTED) != 0);
+  endfunction
+
+  function automatic string level_name(int level);
+    bit inverted = (level & LEVEL_INVERTED) != 0;
+    case (level & 3)
+      LEVEL_PATTERN: return inverted ? "the complemented idle pattern" : "the idle pattern";
+      LEVEL_STREAM:  return $sformatf("the %szero-input stream of the %s codes", inverted ? "complemented " : "",
+                                      ((level & LEVEL_CODES) != 0) ? "drawn" : "reset");
+      default:       return inverted ? "1" : "0";
+    endcase
+  endfunction
+
+  // the level that forced zeros take with the lane's IDLE and INVERT
+  function automatic int forced_level(int lane);
+    return (idle_set[lane] ? LEVEL_PATTERN : LEVEL_LOW) | (idle_inverted[lane] ? LEVEL_INVERTED : 0);
+  endfunction
+
+  // a lane is followed from bit index on at one level
+  function automatic void idle_follow(int lane, int index, int level, int origin);
+    idle_from[lane] = index;
+    idle_steps[lane] = 1;
+    idle_bit[lane][0] = index;
+    idle_level[lane][0] = level;
+    idle_origin[lane][0] = origin;
+  endfunction
+
+  function automatic int idle_level_now(int lane);
+    return idle_level[lane][idle_steps[lane] - 1];
+  endfunction
+
+  function automatic int idle_origin_now(int lane);
+    return idle_origin[lane][idle_steps[lane] - 1];
+  endfunction
+
+  function automatic void idle_change(int lane, int index, int level, int origin, string what);
+    if (idle_steps[lane] >= IDLE_STEPS || index < idle_bit[lane][idle_steps[lane] - 1]) begin
+      fail($sformatf("%s: lane %0d change at bit %0d out of order in the bench's schedule", what, lane, index));
+      return;
+    end
+    idle_bit[lane][idle_steps[lane]] = index;
+    idle_level[lane][idle_steps[lane]] = level;
+    idle_origin[lane][idle_steps[lane]] = origin;
+    idle_steps[lane]++;
+  endfunction
+
+  // first captured bit from first to last that leaves the schedule, or -1
+  function automatic int idle_miss(int lane, int first, int last);
+    int step = 0;
+    for (int index = first; index < last; index++) begin
+      while (step + 1 < idle_steps[lane] && idle_bit[lane][step + 1] <= index)
+        step++;
+      if (capture_bit[lane][index] != level_bit(idle_level[lane][step], idle_origin[lane][step], index))
+        return index;
+    end
+    return -1;
+  endfunction
+
+  function automatic int idle_step_at(int lane, int index);
+    int step = 0;
+    while (step + 1 < idle_steps[lane] && idle_bit[lane][step + 1] <= index)
+      step++;
+    return step;
+  endfunction
+
+  // Every bit from the last compared one up to last must follow the
+  // schedule. The schedule then starts again at last, keeping later changes.
+  task automatic idle_verify(int lane, int last, string what);
+    int miss;
+    int step;
+    int kept;
+    bit reached;
+    wait_bits(lane, last, what, reached);
+    if (!reached)
+      return;
+    miss = idle_miss(lane, idle_from[lane], last);
+    if (miss >= 0) begin
+      step = idle_step_at(lane, miss);
+      if ((idle_level[lane][step] & 3) == LEVEL_STREAM && miss - idle_origin[lane][step] >= stream_bits(idle_level[lane][step]))
+        fail($sformatf("%s: lane %0d is past the end of the zero-input stream at bit %0d", what, lane, miss));
+      else
+        fail($sformatf("%s: lane %0d sends %0d at bit %0d, b[%0d], where %s is due from b[%0d]", what, lane,
+                       capture_bit[lane][miss], miss, miss - stream_origin[lane], level_name(idle_level[lane][step]),
+                       idle_bit[lane][step] - stream_origin[lane]));
+    end
+    step = idle_step_at(lane, last);
+    kept = 0;
+    for (int index = step; index < idle_steps[lane]; index++) begin
+      idle_bit[lane][kept] = (index == step) ? last : idle_bit[lane][index];
+      idle_level[lane][kept] = idle_level[lane][index];
+      idle_origin[lane][kept] = idle_origin[lane][index];
+      kept++;
+    end
+    idle_steps[lane] = kept;
+    idle_from[lane] = last;
+  endtask
+
+  // A register write to one lane, alone in its gap and timed against the
+  // lane's grid, or untimed, two to a gap, where no change is due.
+  function automatic void idle_write(int lane, int address, int value, bit timed = 1'b1);
+    int id = new_packet(lane, address, value);
+    if (timed) begin
+      packet_timed[id] = 1'b1;
+      packet_grid[id] = origin_boundary(lane);
+    end
+    send_packet(id);
+    if (!timed) begin
+      idle_untimed_last = id;
+    end else if (idle_writes < IDLE_WRITES) begin
+      idle_write_lane[idle_writes] = lane;
+      idle_write_address[idle_writes] = address;
+      idle_write_value[idle_writes] = value;
+      idle_write_packet[idle_writes] = id;
+      idle_writes++;
+    end else begin
+      fail("idle pattern: too many writes in one step for the bench");
+    end
+  endfunction
+
+  // b[64k - 105] of the one boundary that edges d + 4 and d + 5 both load
+  function automatic int idle_change_bit(int lane, int packet, string what);
+    realtime edge_d = dsm_rise_after(packet_crc_time[packet] + 4.0 * host_period);
+    int      expected = invert_expected(lane, edge_d + 4.0 * dsm_period);
+    if (invert_expected(lane, edge_d + 5.0 * dsm_period) != expected)
+      fail($sformatf("%s: lane %0d write placed with a sample boundary at edge d + 5", what, lane));
+    return expected;
+  endfunction
+
+  // The change that the specification gives for a timed write. TX_IDLE and
+  // TX_CTRL act from b[64k - 105], where RUN is 0 for IDLE. A RUN stop keeps
+  // b[64k - 105] as the last stream bit and forces b[64k - 104] on, and a
+  // RUN start makes b[64k - 105 + 105] the new stream's b[0], the bits
+  // before it being forced.
+  function automatic void idle_apply(int lane, int address, int value, int packet, string what);
+    int  change = idle_change_bit(lane, packet, what);
+    int  level = idle_level_now(lane);
+    int  origin = idle_origin_now(lane);
+    bit  streaming = (level & 3) == LEVEL_STREAM;
+    note($sformatf("%s: lane %0d register 0x%02h = 0x%04h from b[%0d], k = %0d", what, lane, address, value,
+                   change - stream_origin[lane], (change - stream_origin[lane] + INVERT_OFFSET) / FRAME_CYCLES));
+    case (address)
+      REG_TX_IDLE: begin
+        idle_set[lane] = value[0];
+        idle_since[lane] = value[0] ? change : -1;
+        if (!streaming && forced_level(lane) != level)
+          idle_change(lane, change, forced_level(lane), origin, what);
+      end
+      REG_TX_CTRL: begin
+        idle_inverted[lane] = value[0];
+        if (((level & LEVEL_INVERTED) != 0) != value[0])
+          idle_change(lane, change, level ^ LEVEL_INVERTED, origin, what);
+      end
+      REG_CTRL: begin
+        if (streaming && !value[0]) begin
+          idle_change(lane, change + 1, forced_level(lane), origin, what);
+          if (idle_set[lane]) begin
+            stop_last_differs += (level_bit(level & ~LEVEL_INVERTED, origin, change) != change[0]);
+            early_select_shows += (level_bit(level & ~LEVEL_INVERTED, origin, change) != change[0]);
+            late_select_shows += (change + 1) % 2;
+          end
+        end else if (!streaming && value[0]) begin
+          origin = change + INVERT_OFFSET;
+          level = LEVEL_STREAM | (level & LEVEL_INVERTED) | idle_codes[lane];
+          idle_change(lane, origin, level, origin, what);
+          stream_origin[lane] = origin;
+          if (idle_set[lane]) begin
+            early_select_shows += (origin - 1) % 2;
+            late_select_shows += (level_bit(level & ~LEVEL_INVERTED, origin, origin) != origin[0]);
+          end
+        end
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // The writes queued since the last step are sent; then each lane of a mask
+  // is compared bit for bit up to a window past the last change.
+  task automatic idle_step(logic [3:0] lanes, string what, bit compare = 1'b1);
+    realtime latest = $realtime;
+    if (idle_writes > 0)
+      wait_packet_sent(idle_write_packet[idle_writes - 1]);
+    if (idle_untimed_last >= 0) begin
+      wait_packet_sent(idle_untimed_last);
+      if (invert_latest(idle_untimed_last) > latest)
+        latest = invert_latest(idle_untimed_last);
+      idle_untimed_last = -1;
+    end
+    for (int index = 0; index < idle_writes; index++)
+      if (invert_latest(idle_write_packet[index]) > latest)
+        latest = invert_latest(idle_write_packet[index]);
+    wait_until(latest);
+    for (int index = 0; index < idle_writes; index++)
+      idle_apply(idle_write_lane[index], idle_write_address[index], idle_write_value[index],
+                   idle_write_packet[index], what);
+    idle_writes = 0;
+    if (compare)
+      for (int lane = 0; lane < 4; lane++)
+        if (lanes[lane])
+          idle_verify(lane, bit_at(lane, latest) + INVERT_WINDOW, what);
+  endtask
+
+  // A playout start while a lane streams zero input. The first bit that
+  // leaves the stream lies near b[-103] of the new stream, whose b[0] is on
+  // the lane's grid. The lane must keep its old stream to b[-104], send the
+  // forced level from b[-103] to b[-1], and the zero-input stream afresh
+  // from b[0].
+  task automatic idle_expect_playout(logic [3:0] lanes, int frames, string what);
+    for (int lane = 0; lane < 4; lane++) begin
+      realtime deadline = $realtime + real'(frames * FRAME_CYCLES) * dsm_period;
+      int      miss = -1;
+      int      origin;
+      int      start;
+      int      old;
+      int      level;
+      if (!lanes[lane])
+        continue;
+      origin = idle_origin_now(lane);
+      level = idle_level_now(lane) & ~LEVEL_INVERTED;
+      while (miss < 0 && $realtime < deadline) begin
+        miss = idle_miss(lane, idle_from[lane], capture_count[lane]);
+        if (miss < 0)
+          wait_frames(1);
+      end
+      if (miss < 0) begin
+        fail($sformatf("%s: lane %0d shows no playout start in %0d frames", what, lane, frames));
+        continue;
+      end
+      start = origin + FRAME_CYCLES * int'($floor(real'(miss + PLAYOUT_GAP - origin) / real'(FRAME_CYCLES) + 0.5));
+      note($sformatf("%s: lane %0d leaves its stream at bit %0d, b[%0d] of the playout start at bit %0d", what,
+                     lane, miss, miss - start, start));
+      if (idle_since[lane] < 0 || idle_since[lane] > start - PLAYOUT_GAP)
+        fail($sformatf("%s: lane %0d playout start at bit %0d comes before IDLE took effect at bit %0d", what,
+                       lane, start, idle_since[lane]));
+      old = start - PLAYOUT_GAP - 1;
+      early_select_shows += (level_bit(level, origin, old) != old[0]) || ((start - 1) % 2 != 0);
+      late_select_shows += ((start - PLAYOUT_GAP) % 2 != 0) || (level_bit(level, start, start) != start[0]);
+      idle_change(lane, start - PLAYOUT_GAP, forced_level(lane), origin, what);
+      idle_change(lane, start, level | (idle_inverted[lane] ? LEVEL_INVERTED : 0), start, what);
+      stream_origin[lane] = start;
+      idle_verify(lane, start + 2 * INVERT_WINDOW, what);
+    end
+  endtask
+
+  // ===========================================================================
   // Run: writes to disabled lanes, enable, and writes right after ready
   // ===========================================================================
 
@@ -2393,7 +2699,7 @@
     logic [3:0] enabled = 4'h0;
     int         order [4];
     int         last;
-    start_watchdog(400_000.0);
+    start_watchdog(600_000.0);
     power_up(1'b0);
     wait_frames(2);
     settle_lanes(4'h0);
@@ -2740,6 +3046,173 @@
       for (int lane = 0; lane < 4; lane++)
         expect_zero_stream(lane, quiet_from, 512, "disabled_lane: RUN after a disable and enable that clear INVERT");
     end
+
+    // Release 1.5: the idle pattern on every lane, after the checks above.
+    // Every bit of every lane is compared from here on, against the levels
+    // that the writes give at their exact bits. The lanes stream zero input
+    // from their last RUN, and the read side's playout start, 32 frames
+    // after the enable above, cuts those streams.
+    begin
+      int addresses [22] = '{8'h00, 8'h01, 8'h02, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h10, 8'h11,
+                             8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17, 8'h24, 8'h44, 8'h84};
+      for (int lane = 0; lane < 4; lane++) begin
+        stream_origin[lane] = zero_origin[lane];
+        idle_set[lane] = 1'b0;
+        idle_inverted[lane] = 1'b0;
+        idle_codes[lane] = 0;
+        idle_since[lane] = -1;
+        idle_follow(lane, capture_count[lane], LEVEL_STREAM, zero_origin[lane]);
+      end
+
+      // INVERT on lanes 1 and 3 and IDLE on every lane while they stream;
+      // no stream bit changes but the complement
+      idle_write(1, REG_TX_CTRL, 1);
+      idle_write(3, REG_TX_CTRL, 1);
+      for (int lane = 0; lane < 4; lane++)
+        idle_write(lane, REG_TX_IDLE, 1);
+      idle_step(4'hF, "disabled_lane: IDLE set while streaming", 1'b0);
+      idle_expect_playout(4'hF, 48, "disabled_lane: IDLE at a playout start");
+
+      // RUN stop with IDLE at 1: the last stream bit, then the pattern
+      for (int lane = 0; lane < 4; lane++)
+        idle_write(lane, REG_CTRL, 0);
+      idle_step(4'hF, "disabled_lane: IDLE at a RUN stop");
+
+      // IDLE cleared while idle on lanes 0 and 1; lanes 2 and 3 keep it
+      idle_write(0, REG_TX_IDLE, 0);
+      idle_write(1, REG_TX_IDLE, 0);
+      idle_step(4'hF, "disabled_lane: IDLE cleared while idle, and kept on the lanes not written");
+
+      // Loop codes drawn so that the zero-input stream's b[64k - 105], the
+      // last stream bit at a stop, differs from the pattern bit in its place
+      // at every boundary from k = 8 to 47 on every lane, if a draw of 256
+      // gives that. With the reset codes that bit is the same at every k,
+      // since the stream repeats every 32 bits, and in one of the two phases
+      // of the pairs it equals the pattern bit, where a select one cycle
+      // early would not show at a stop.
+      begin
+        logic [11:0] codes [8];
+        logic [11:0] chosen [8];
+        int          best = -1;
+        codes[0] = NS_B_RESET;
+        for (int draw = 0; draw < 256 && best < 160; draw++) begin
+          int score = 0;
+          int ones = 0;
+          for (int index = 1; index < 8; index++)
+            codes[index] = 12'(random32()) | 12'h020;
+          void'(make_zero_stream(1, codes, 32));
+          for (int index = 0; index < 2048; index++)
+            ones += zero_bit[1][index];
+          if (ones < 512 || ones > 1536)
+            continue;
+          for (int lane = 0; lane < 4; lane++)
+            for (int k = 8; k < 48; k++)
+              score += (zero_bit[1][FRAME_CYCLES * k - INVERT_OFFSET]
+                        != ((stream_origin[lane] + FRAME_CYCLES * k - INVERT_OFFSET) % 2 != 0));
+          if (score > best) begin
+            best = score;
+            chosen = codes;
+          end
+        end
+        if (best < 0)
+          fail("disabled_lane: no drawn codes give a zero-input stream with a quarter to three quarters ones");
+        void'(make_zero_stream(1, chosen, 32));
+        note($sformatf("disabled_lane: codes %h %h %h %h %h %h %h for the idle checks, b[64k - 105] against the pattern bit differs in %0d of 160 places, %0d ones in 2,048 bits",
+                       chosen[1], chosen[2], chosen[3], chosen[4], chosen[5], chosen[6], chosen[7], best,
+                       ones_in(1, 2048)));
+        for (int lane = 0; lane < 4; lane++) begin
+          for (int index = 1; index < 8; index++)
+            idle_write(lane, REG_NS_B + index, chosen[index], 1'b0);
+          idle_codes[lane] = LEVEL_CODES;
+        end
+        idle_step(4'hF, "disabled_lane: IDLE kept through writes of loop codes");
+      end
+
+      // RUN start: 0 or 1 up to b[-1] on lanes 0 and 1, the pattern on lanes
+      // 2 and 3, then the zero-input stream of the drawn codes from b[0]
+      for (int lane = 0; lane < 4; lane++)
+        idle_write(lane, REG_CTRL, 1);
+      idle_step(4'hF, "disabled_lane: IDLE at a RUN start");
+
+      // IDLE set on lane 0 and cleared on lane 2 while they stream, seen at
+      // the next stop
+      idle_write(0, REG_TX_IDLE, 1);
+      idle_write(2, REG_TX_IDLE, 0);
+      idle_step(4'hF, "disabled_lane: IDLE changed while streaming");
+      for (int lane = 0; lane < 4; lane++)
+        idle_write(lane, REG_CTRL, 0);
+      idle_step(4'hF, "disabled_lane: RUN stop after IDLE changed while streaming");
+
+      // IDLE set and cleared again while idle on lane 1, whose INVERT is 1
+      idle_write(1, REG_TX_IDLE, 1);
+      idle_step(4'hF, "disabled_lane: IDLE set while idle");
+      idle_write(1, REG_TX_IDLE, 0);
+      idle_step(4'hF, "disabled_lane: IDLE cleared while idle");
+
+      // TX_CTRL written with 0xFFFF, as release 1.4 software may: INVERT
+      // changes on lanes 0 and 2 at its bit, and IDLE stays on every lane
+      for (int lane = 0; lane < 4; lane++)
+        idle_write(lane, REG_TX_CTRL, 16'hFFFF);
+      idle_step(4'hF, "disabled_lane: TX_CTRL written with 0xFFFF");
+
+      // Every other register, and the addresses one bit away from 0x04,
+      // written with bit 0 the opposite of each lane's IDLE, which must stay.
+      // CTRL is written only where that keeps RUN at 0.
+      foreach (addresses[index])
+        for (int lane = 0; lane < 4; lane++)
+          if (addresses[index] != REG_CTRL || idle_set[lane])
+            idle_write(lane, addresses[index], (random_range(0, 16'hFFFF) & 16'hFFFE) | int'(!idle_set[lane]), 1'b0);
+      idle_step(4'hF, "disabled_lane: IDLE kept through writes of other registers");
+
+      // Lanes 0 and 3, with IDLE at 1, disabled and enabled again: pins low
+      // while off, and 0 at RUN 0 after the enable, since the disable clears
+      // IDLE and INVERT
+      begin
+        realtime stopped;
+        int      high = 0;
+        for (int lane = 0; lane < 4; lane += 3) begin
+          if (!idle_set[lane])
+            fail($sformatf("disabled_lane: lane %0d has IDLE at 0 before the disable", lane));
+          idle_verify(lane, capture_count[lane], "disabled_lane: IDLE before a disable");
+        end
+        enabled = 4'h6;
+        unsettle_lanes(4'h9);
+        last = send(TARGET_SPINE, REG_LANE_EN, enabled);
+        wait_packet_sent(last);
+        expect_running(enabled, 2 * FRAME_CYCLES, "disabled_lane: lanes 0 and 3 off with IDLE set");
+        repeat (2 * FRAME_SLOTS) begin
+          @(posedge clk_host);
+          for (int lane = 0; lane < 4; lane += 3)
+            high += (tx_data[lane] !== 2'b00 || tx_clk[lane] !== 1'b0);
+        end
+        if (high != 0)
+          fail($sformatf("disabled_lane: lanes 0 and 3 pins not low in %0d clk_host cycles while disabled with IDLE set",
+                         high));
+        stopped = $realtime;
+        enabled = 4'hF;
+        unsettle_lanes(4'h9);
+        last = send(TARGET_SPINE, REG_LANE_EN, enabled);
+        wait_packet_sent(last);
+        expect_running(enabled, 2 * FRAME_CYCLES, "disabled_lane: lanes 0 and 3 on again");
+        for (int lane = 0; lane < 4; lane += 3) begin
+          int from = bit_at(lane, stopped);
+          int ones;
+          bit reached;
+          wait_bits(lane, from + INVERT_WINDOW, "disabled_lane: IDLE after a disable and enable", reached);
+          ones = ones_between(lane, from, from + INVERT_WINDOW);
+          if (reached && ones != 0)
+            fail($sformatf("disabled_lane: IDLE after a disable and enable: lane %0d sends %0d ones in %0d bits at RUN 0, so IDLE was kept",
+                           lane, ones, INVERT_WINDOW));
+        end
+        for (int lane = 1; lane < 3; lane++)
+          idle_verify(lane, capture_count[lane], "disabled_lane: IDLE on lanes 1 and 2 while lanes 0 and 3 restart");
+      end
+
+      note($sformatf("disabled_lane: idle checks: %0d stops whose last stream bit differs from its pattern bit, %0d places where a select one cycle early shows, %0d where one a cycle late shows",
+                     stop_last_differs, early_select_shows, late_select_shows));
+      if (stop_last_differs == 0 || early_select_shows == 0 || late_select_shows == 0)
+        fail("disabled_lane: the idle checks met no bit where a select one cycle early or late would show");
+    end
   endtask
 
   // ===========================================================================
