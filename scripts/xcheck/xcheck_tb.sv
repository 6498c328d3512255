// =============================================================================
// xcheck_tb.sv   Four-state check of the chip outputs after reset
// =============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // ===========================================================================
  // Settings
  // ===========================================================================

  localparam real DSM_PERIOD_NS  = 6.510;
  localparam real HOST_PERIOD_NS = 13.020;
  localparam real RESET_NS       = 200.0;
  localparam real TIME_LIMIT_NS  = 200_000.0;

  // The host clock is offset so that its edges never coincide with those of
  // clk_dsm.
  localparam real HOST_OFFSET_NS = 2.9;

  localparam int  IDLE_CYCLES    = 400;
  localparam int  ENABLED_FRAMES = 8;
  localparam int  RUNNING_FRAMES = 48;
  localparam int  FRAME_SLOTS    = 32;
  localparam int  SAMPLE_SLOTS   = 24;
  localparam int  GAP_FIRST      = 25;
  localparam int  REPORT_LIMIT   = 20;

  localparam logic [3:0] TARGET_SPINE = 4'd5;
  localparam logic [7:0] REG_LANE_EN  = 8'h00;
  localparam logic [7:0] REG_CTRL     = 8'h00;

  localparam int  PHASE_RESET    = 0;
  localparam int  PHASE_IDLE     = 1;
  localparam int  PHASE_ENABLED  = 2;
  localparam int  PHASE_RUNNING  = 3;
  localparam int  PHASES         = 4;

  // ===========================================================================
  // Chip
  // ===========================================================================

  logic        clk_dsm = 1'b0;
  logic        clk_host = 1'b0;
  logic        rst_dsm_n = 1'b0;
  logic        rst_host_n = 1'b0;
  logic [15:0] host_data = 16'h0000;
  logic        host_sof = 1'b0;
  logic        host_valid = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;

  logic [1:0]  tx0_data;
  logic [1:0]  tx1_data;
  logic [1:0]  tx2_data;
  logic [1:0]  tx3_data;
  logic        tx0_clk;
  logic        tx1_clk;
  logic        tx2_clk;
  logic        tx3_clk;

  hawksbill_chip u_chip (
    .host_data  (host_data),
    .host_sof   (host_sof),
    .host_valid (host_valid),
    .clk_host   (clk_host),
    .rst_host_n (rst_host_n),
    .clk_dsm    (clk_dsm),
    .rst_dsm_n  (rst_dsm_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .tx0_data   (tx0_data),
    .tx0_clk    (tx0_clk),
    .tx1_data   (tx1_data),
    .tx1_clk    (tx1_clk),
    .tx2_data   (tx2_data),
    .tx2_clk    (tx2_clk),
    .tx3_data   (tx3_data),
    .tx3_clk    (tx3_clk)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  always #(DSM_PERIOD_NS / 2.0) clk_dsm = !clk_dsm;

  initial begin
    #(HOST_OFFSET_NS);
    forever #(HOST_PERIOD_NS / 2.0) clk_host = !clk_host;
  end

  // ===========================================================================
  // Output check
  // ===========================================================================

  logic [2:0] tx_pins [4];

  assign tx_pins[0] = {tx0_clk, tx0_data};
  assign tx_pins[1] = {tx1_clk, tx1_data};
  assign tx_pins[2] = {tx2_clk, tx2_data};
  assign tx_pins[3] = {tx3_clk, tx3_data};

  int phase = PHASE_RESET;
  int checked [PHASES];
  int unknown [PHASES];
  int clock_rises [PHASES][4];
  int data_ones [PHASES][4];
  int reports = 0;

  logic [3:0] clock_before = 4'b0000;

  function automatic string pin_name(int lane, int bit_index);
    if (bit_index == 2)
      return $sformatf("tx%0d_clk", lane);
    return $sformatf("tx%0d_data[%0d]", lane, bit_index);
  endfunction

  function automatic string phase_name(int index);
    case (index)
      PHASE_RESET:   return "reset";
      PHASE_IDLE:    return "idle";
      PHASE_ENABLED: return "enabled";
      default:       return "running";
    endcase
  endfunction

  // Outputs settle after the rising edge, so they are sampled mid-cycle.
  always @(negedge clk_dsm) begin
    if (phase != PHASE_RESET) begin
      checked[phase]++;
      for (int lane = 0; lane < 4; lane++) begin
        for (int bit_index = 0; bit_index < 3; bit_index++) begin
          if ($isunknown(tx_pins[lane][bit_index])) begin
            unknown[phase]++;
            if (reports < REPORT_LIMIT) begin
              reports++;
              $error("XCHECK UNKNOWN %s = %b at %0.3f ns in phase %s",
                     pin_name(lane, bit_index), tx_pins[lane][bit_index], $realtime, phase_name(phase));
            end
          end
        end
        if (tx_pins[lane][2] === 1'b1 && clock_before[lane] === 1'b0)
          clock_rises[phase][lane]++;
        if (tx_pins[lane][0] === 1'b1)
          data_ones[phase][lane]++;
        if (tx_pins[lane][1] === 1'b1)
          data_ones[phase][lane]++;
        clock_before[lane] = tx_pins[lane][2];
      end
    end
  end

  // ===========================================================================
  // Host link
  // ===========================================================================

  // CRC-16/CCITT-FALSE over header and data, most significant bit first
  function automatic logic [15:0] packet_crc(logic [15:0] header, logic [15:0] value);
    logic [31:0] message;
    logic [15:0] crc;
    logic        feedback;
    message = {header, value};
    crc = 16'hFFFF;
    for (int index = 31; index >= 0; index--) begin
      feedback = message[index] ^ crc[15];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // words are presented on the falling edge, half a period before sampling
  task automatic send_word(logic [15:0] word, logic sof, logic valid);
    @(negedge clk_host);
    host_data = word;
    host_sof = sof;
    host_valid = valid;
  endtask

  // A frame holds a header, 24 sample words and up to two packets in the
  // gap. A packet whose target is above 5 is left out.
  task automatic send_frame(int frame, logic [3:0] target [2], logic [7:0] address [2],
                            logic [15:0] value [2]);
    logic [15:0] gap_word [FRAME_SLOTS - GAP_FIRST];
    logic        gap_valid [FRAME_SLOTS - GAP_FIRST];
    logic [15:0] header;
    int          position;

    for (int slot = 0; slot < FRAME_SLOTS - GAP_FIRST; slot++) begin
      gap_word[slot] = 16'h0000;
      gap_valid[slot] = 1'b0;
    end
    position = 0;
    for (int packet = 0; packet < 2; packet++) begin
      if (target[packet] <= TARGET_SPINE) begin
        header = {4'hA, target[packet], address[packet]};
        gap_word[position] = header;
        gap_word[position + 1] = value[packet];
        gap_word[position + 2] = packet_crc(header, value[packet]);
        gap_valid[position] = 1'b1;
        gap_valid[position + 1] = 1'b1;
        gap_valid[position + 2] = 1'b1;
        position += 3;
      end
    end

    send_word(16'h0000, 1'b1, 1'b1);

    // fixed sample pattern
    for (int slot = 1; slot <= SAMPLE_SLOTS; slot++)
      send_word(16'((frame * 389 + slot * 1237) & 16'h7FF7), 1'b0, 1'b1);
    for (int slot = GAP_FIRST; slot < FRAME_SLOTS; slot++)
      send_word(gap_word[slot - GAP_FIRST], 1'b0, gap_valid[slot - GAP_FIRST]);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  logic [3:0]  target [2];
  logic [7:0]  address [2];
  logic [15:0] value [2];

  function automatic void clear_packets();
    for (int packet = 0; packet < 2; packet++) begin
      target[packet] = 4'hF;
      address[packet] = 8'h00;
      value[packet] = 16'h0000;
    end
  endfunction

  initial begin
    for (int index = 0; index < PHASES; index++) begin
      checked[index] = 0;
      unknown[index] = 0;
      for (int lane = 0; lane < 4; lane++) begin
        clock_rises[index][lane] = 0;
        data_ones[index][lane] = 0;
      end
    end

    // both resets held for their minimum length with both clocks running
    #(RESET_NS);
    rst_dsm_n = 1'b1;
    rst_host_n = 1'b1;
    phase = PHASE_IDLE;

    // no traffic
    repeat (IDLE_CYCLES) @(posedge clk_dsm);

    // all lanes enabled, RUN still 0
    phase = PHASE_ENABLED;
    clear_packets();
    target[0] = TARGET_SPINE;
    address[0] = REG_LANE_EN;
    value[0] = 16'h000F;
    send_frame(0, target, address, value);
    clear_packets();
    for (int frame = 1; frame < ENABLED_FRAMES; frame++)
      send_frame(frame, target, address, value);

    // RUN set on every lane, frames until well past the playout start
    phase = PHASE_RUNNING;
    for (int pair = 0; pair < 2; pair++) begin
      for (int packet = 0; packet < 2; packet++) begin
        target[packet] = 4'(2 * pair + packet);
        address[packet] = REG_CTRL;
        value[packet] = 16'h0001;
      end
      send_frame(ENABLED_FRAMES + pair, target, address, value);
    end
    clear_packets();
    for (int frame = 2; frame < RUNNING_FRAMES; frame++)
      send_frame(ENABLED_FRAMES + frame, target, address, value);
    repeat (4) @(posedge clk_dsm);

    finish_check();
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  // A phase in which a lane's clock never rose would check nothing useful,
  // so an enabled lane without clock edges fails the run as well.
  task automatic finish_check();
    int total_unknown;
    int silent_lanes;
    total_unknown = 0;
    silent_lanes = 0;
    for (int index = PHASE_IDLE; index < PHASES; index++) begin
      total_unknown += unknown[index];
      $display("XCHECK PHASE %s cycles %0d unknown %0d clock rises %0d %0d %0d %0d data ones %0d %0d %0d %0d",
               phase_name(index), checked[index], unknown[index],
               clock_rises[index][0], clock_rises[index][1], clock_rises[index][2], clock_rises[index][3],
               data_ones[index][0], data_ones[index][1], data_ones[index][2], data_ones[index][3]);
    end
    for (int index = PHASE_ENABLED; index < PHASES; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (clock_rises[index][lane] == 0) begin
          silent_lanes++;
          $error("XCHECK SILENT tx%0d_clk never rose in phase %s", lane, phase_name(index));
        end
      end
    end
    $display("XCHECK DONE unknown %0d silent %0d", total_unknown, silent_lanes);
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    $fatal(1, "XCHECK TIMEOUT at %0.1f ns", $realtime);
  end

endmodule
