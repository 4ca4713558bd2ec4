// Noumea chip testbench
`timescale 1ns / 1ps

module noumea_tb;
  import noumea_tb_pkg::*;

  localparam int WIDTH = 320;
  localparam int HEIGHT = 256;
  localparam int MIN_FRAME_BLANK = 1334;
  localparam int MIN_LINE_BLANK = 4;
  localparam int BURST_BLANK = 96;
  localparam int COMMAND_RESET_READY = 48;
  localparam real CUT_FILL_NS = 12000.0;
  localparam real PIX_PERIOD = 16.667;
  localparam real HOST_PERIOD = 40.0;
  localparam real PIX_LAUNCH = 4.0;
  localparam real HOST_LAUNCH = 10.0;
  localparam real CHIP_RESET_NS = 400.0;
  localparam int EXPECTED_WORDS = 16384;
  localparam int MAX_PRINTED_ERRORS = 25;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_MODEL_CFG = 8'h03;
  localparam logic [7:0] REG_DRIFT_CFG = 8'h04;
  localparam logic [7:0] REG_REGION_CFG = 8'h05;
  localparam logic [7:0] REG_GLINT_CFG = 8'h06;
  localparam logic [7:0] REG_HORIZON = 8'h10;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h40;
  localparam logic [7:0] REG_DRIFT_OFFSET = 8'h41;
  localparam logic [7:0] REG_PIXELS_TAKEN = 8'h42;
  localparam logic [7:0] REG_WAIT_CYCLES = 8'h43;
  localparam logic [7:0] REG_DROP_PIXELS = 8'h44;
  localparam logic [7:0] REG_DROP_FRAMES = 8'h45;
  localparam logic [7:0] REG_HOST_ERRORS = 8'h46;
  localparam logic [7:0] REG_BIST_RESULT = 8'h47;
  localparam logic [7:0] REG_GLINT_STATUS = 8'h48;
  localparam logic [7:0] REG_BACKGROUND_COUNT = 8'h49;

  localparam logic [31:0] CHIP_ID = 32'h4E54_4245;
  localparam logic [31:0] MODEL_CFG_RESET = 32'h0008_8233;
  localparam logic [31:0] DRIFT_CFG_RESET = 32'h6400_5000;
  localparam logic [31:0] REGION_CFG_RESET = 32'h0004_1010;
  localparam logic [31:0] GLINT_CFG_RESET = 32'h0002_F000;

  // pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic pix_clk = 1'b0;
  logic pix_fval = 1'b0;
  logic pix_lval = 1'b0;
  logic [15:0] pix_data = 16'd0;
  logic host_clk = 1'b0;
  logic host_valid = 1'b0;
  logic [3:0] host_data = 4'd0;
  wire res_clk;
  wire res_valid;
  wire [7:0] res_data;
  wire bist_done;
  wire bist_fail;
  wire alarm;

  noumea dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pix_clk(pix_clk),
    .pix_fval(pix_fval),
    .pix_lval(pix_lval),
    .pix_data(pix_data),
    .host_clk(host_clk),
    .host_valid(host_valid),
    .host_data(host_data),
    .res_clk(res_clk),
    .res_valid(res_valid),
    .res_data(res_data),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .alarm(alarm)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period = 11.111;
  int unsigned random_state;
  int errors = 0;
  longint unsigned cycle = 0;
  bit host_clock_stopped = 1'b0;
  bit pix_clock_stopped = 1'b0;
  real pix_period = PIX_PERIOD;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_PRINTED_ERRORS)
      $display("ERROR %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f us] %s", $realtime / 1000.0, message);
  endfunction

  // clocks, with start phases from the seed
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    fork
      begin
        #(0.001 * ((seed * 7919) % 11000) + 0.1);
        forever begin
          clk = 1'b1;
          #(clk_period / 2.0);
          clk = 1'b0;
          #(clk_period / 2.0);
        end
      end
      begin
        #(0.001 * ((seed * 6037) % 16000) + 0.3);
        forever begin
          pix_clk = !pix_clock_stopped;
          #(pix_period / 2.0);
          pix_clk = 1'b0;
          #(pix_period / 2.0);
        end
      end
      begin
        #(0.001 * ((seed * 4451) % 39000) + 0.7);
        forever begin
          host_clk = !host_clock_stopped;
          #(HOST_PERIOD / 2.0);
          host_clk = 1'b0;
          #(HOST_PERIOD / 2.0);
        end
      end
    join
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  function automatic int cycles_between(input realtime start, input realtime stop);
    return int'($ceil((stop - start) / clk_period - 0.01));
  endfunction

  realtime reset_assert_time = 0.0;
  bit powered_up = 1'b0;

  // watchdog
  real watchdog_us = 2000.0;

  initial begin
    forever begin
      #1us;
      if ($realtime / 1000.0 > watchdog_us) begin
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    end
  end

  // ------------------------------------------------------------------
  // expected result stream
  logic [31:0] expected [0:EXPECTED_WORDS-1];
  int expected_index = 0;
  int expected_frame = -1;
  int lines_checked = 0;
  int labels_scored = 0;
  int cut_lines_seen = 0;
  realtime last_cut_time = 0.0;

  function automatic logic [7:0] expected_tag();
    return expected[expected_index][31:24];
  endfunction

  function automatic bit expected_optional();
    if (expected_tag() == RECORD_CUT_LINE)
      return 1'b1;
    return expected_tag() == RECORD_LINE && expected[expected_index][23];
  endfunction

  function automatic int record_length(input int index);
    case (expected[index][31:24])
      RECORD_LINE: return 2;
      RECORD_CUT_LINE: return 41;
      RECORD_END_OF_FRAME: return 13;
      RECORD_REGISTER: return 3;
      default: return 1;
    endcase
  endfunction

  function automatic void skip_frame_markers();
    while (expected_tag() == RECORD_FRAME) begin
      expected_frame = int'(expected[expected_index][15:0]);
      expected_index++;
    end
  endfunction

  function automatic string describe_expected();
    case (expected_tag())
      RECORD_LINE: return $sformatf("line %0d of frame %0d", expected[expected_index][7:0], expected_frame);
      RECORD_CUT_LINE: return $sformatf("cut line %0d of frame %0d", expected[expected_index][7:0], expected_frame);
      RECORD_END_OF_FRAME: return $sformatf("end of frame %0d", expected_frame);
      RECORD_REGISTER: return $sformatf("register check 0x%02x", expected[expected_index][7:0]);
      RECORD_FRAME: return $sformatf("start of frame %0d", expected[expected_index][15:0]);
      RECORD_END: return "end of the run";
      RECORD_CHECKPOINT_END: return "the end of a checkpoint";
      default: return $sformatf("record 0x%08x", expected[expected_index]);
    endcase
  endfunction

  // Frames of an initializing model that the bench adds after the last record of the run.
  // Every pixel they score is labelled 6.
  int append_index = -1;

  function automatic void append_record(input logic [31:0] word);
    if (append_index < 0) begin
      append_index = expected_index;
      while (expected[append_index][31:24] != RECORD_END)
        append_index += record_length(append_index);
    end
    expected[append_index] = word;
    append_index++;
    expected[append_index] = 32'hFFFF_FFFF;
  endfunction

  // one whole line, then the end of an incomplete frame
  function automatic void expect_initializing_line(input int number, input logic [7:0] frame_count);
    logic [31:0] checksum;
    logic [7:0] end_bytes [0:47];

    checksum = fnv1a_step(fnv1a_step(32'h811C_9DC5, 8'h4C), 8'h00);
    for (int i = 0; i < 160; i++)
      checksum = fnv1a_step(checksum, 8'h66);
    append_record({RECORD_FRAME, 8'h00, 16'(number)});
    append_record({RECORD_LINE, 24'h0});
    append_record(checksum);

    foreach (end_bytes[i])
      end_bytes[i] = 8'h00;
    end_bytes[0] = 8'h45;
    end_bytes[1] = frame_count;
    append_record({RECORD_END_OF_FRAME, 24'h0});
    for (int i = 0; i < 48; i += 4)
      append_record({end_bytes[i], end_bytes[i + 1], end_bytes[i + 2], end_bytes[i + 3]});
  endfunction

  // line 0 cut by a lost entry: labels 6 up to the code-7 fill, and no end-of-frame packet
  function automatic void expect_initializing_cut_line(input int number);
    append_record({RECORD_FRAME, 8'h00, 16'(number)});
    append_record({RECORD_CUT_LINE, 24'h80_0000});
    for (int i = 0; i < 40; i++)
      append_record(32'h6666_6666);
  endfunction

  // ------------------------------------------------------------------
  // result link receiver
  // While test_mode is high, res_data[3:0] carry the scan outputs of chains 0 to 3 (scan-out
  // muxes that only the netlist has), so a byte taken then keeps res_data[7:4] alone. Its hidden
  // bits are stored as 0 and are 0 in packet_masks.
  logic [7:0] packet_bytes [0:161];
  logic [7:0] packet_masks [0:161];
  int packet_count = 0;
  int packet_length = 0;
  bit receiver_abort = 1'b0;
  realtime receiver_from = 0.0;
  int line_packets = 0;
  int end_packets = 0;
  int readback_packets = 0;
  int readbacks_since_line = 0;
  int capture_bytes = 0;
  bit lines_open = 1'b0;
  int most_readbacks_between_lines = 0;
  logic [7:0] readback_addresses [$];
  logic [31:0] readback_values [$];

  // frame-end latency
  bit measure_frame_end = 1'b0;
  realtime last_pixel_time = 0.0;
  int frame_end_cycles = 0;

  // status pins: expected levels, and how long a pin may still be changing
  localparam real STATUS_SETTLE_NS = 1000.0;
  localparam real FRAME_END_WINDOW_NS = 30000.0;
  bit alarm_expected = 1'b0;
  realtime alarm_settle_until = 0.0;
  bit frame_end_open = 1'b0;
  realtime frame_end_deadline = 0.0;
  bit bist_done_expected = 1'b0;
  bit bist_run_open = 1'b0;
  realtime bist_settle_until = 0.0;
  realtime bist_done_time = 0.0;
  longint unsigned bist_done_cycle = 0;
  bit bist_fail_expected = 1'b0;
  bit bist_run_fails = 1'b0;
  bit alarm_wrong = 1'b0;
  bit bist_done_wrong = 1'b0;
  bit bist_fail_wrong = 1'b0;
  longint unsigned status_samples = 0;

  // let the status pins change for a while; with bist also bist_done and bist_fail
  function automatic void settle_status_pins(input real nanoseconds, input bit bist);
    if ($realtime + nanoseconds > alarm_settle_until)
      alarm_settle_until = $realtime + nanoseconds;
    if (bist && $realtime + nanoseconds > bist_settle_until)
      bist_settle_until = $realtime + nanoseconds;
  endfunction

  // a hidden low nibble prints as ?
  function automatic string show_byte(input logic [7:0] value, input logic [7:0] mask);
    if (mask == 8'hFF)
      return $sformatf("%02x", value);
    return $sformatf("%1x?", value[7:4]);
  endfunction

  function automatic void dump_packet(input int length);
    string text;
    for (int row = 0; row < length; row += 32) begin
      text = "";
      for (int i = row; i < row + 32 && i < length; i++)
        text = {text, show_byte(packet_bytes[i], packet_masks[i]), " "};
      $display("    received %3d: %s", row, text);
    end
  endfunction

  // byte i of the packet against an expected value, on the bits seen
  function automatic bit byte_matches(input int i, input logic [7:0] value);
    return (value & packet_masks[i]) == packet_bytes[i];
  endfunction

  function automatic int hidden_bytes(input int length);
    int count = 0;
    for (int i = 0; i < length; i++)
      if (packet_masks[i] != 8'hFF)
        count++;
    return count;
  endfunction

  // find a later record for line y, in this frame or, for line 0, in the next one
  function automatic int find_line_record(input int y);
    int index;
    index = expected_index;
    while (expected[index][31:24] != RECORD_REGISTER && expected[index][31:24] != RECORD_END) begin
      if (expected[index][31:24] == RECORD_FRAME && y != 0)
        return -1;
      if ((expected[index][31:24] == RECORD_LINE || expected[index][31:24] == RECORD_CUT_LINE) && byte_matches(1, expected[index][7:0]))
        return index;
      index += record_length(index);
    end
    return -1;
  endfunction

  function automatic void check_line_packet();
    logic [31:0] checksum;
    int y;
    int fill_from;
    int resync;
    logic [7:0] expected_byte;
    bit matched;

    y = int'(packet_bytes[1]);
    checksum = 32'h811C_9DC5;
    for (int i = 0; i < 162; i++)
      checksum = fnv1a_step(checksum, packet_bytes[i]);

    // count labelled pixels, code 7 and hidden labels aside
    for (int i = 2; i < 162; i++) begin
      if (packet_masks[i][0] && packet_bytes[i][2:0] != 3'd7)
        labels_scored++;
      if (packet_bytes[i][6:4] != 3'd7)
        labels_scored++;
    end
    line_packets++;
    if (lines_open && readbacks_since_line > most_readbacks_between_lines)
      most_readbacks_between_lines = readbacks_since_line;
    readbacks_since_line = 0;
    lines_open = 1'b1;

    forever begin
      skip_frame_markers();
      case (expected_tag())
        RECORD_LINE: begin
          if (byte_matches(1, expected[expected_index][7:0])) begin
            if (hidden_bytes(162) != 0) begin
              fail($sformatf("line packet y=%0d of frame %0d sent in capture mode, where its checksum cannot be checked",
                             y, expected_frame));
              if (errors <= MAX_PRINTED_ERRORS)
                dump_packet(162);
            end else if (expected[expected_index + 1] != checksum) begin
              fail($sformatf("line packet y=%0d of frame %0d: checksum 0x%08x, expected 0x%08x (bytes: python3 model/generate_cases.py --dump %s %0d %0d)",
                             y, expected_frame, checksum, expected[expected_index + 1], test_name, expected_frame, y));
              if (errors <= MAX_PRINTED_ERRORS)
                dump_packet(162);
            end
            lines_checked++;
            expected_index += 2;
            return;
          end
          if (!expected[expected_index][23]) begin
            resync = find_line_record(y);
            fail($sformatf("line packet y=%0d received, expected %s%s", y, describe_expected(),
                           resync < 0 ? "" : "; the packets between are missing"));
            if (resync < 0)
              return;
            while (expected_index < resync) begin
              if (expected_tag() == RECORD_FRAME)
                expected_frame = int'(expected[expected_index][15:0]);
              expected_index += record_length(expected_index);
            end
            continue;
          end
          expected_index += 2;
        end
        RECORD_CUT_LINE: begin
          if (byte_matches(1, expected[expected_index][7:0])) begin
            // labels match the model up to the cut, code 7 after it
            fill_from = 160;
            for (int i = 0; i < 160; i += 2)
              if (byte_matches(2 + i, 8'h77) && byte_matches(3 + i, 8'h77) && fill_from == 160)
                fill_from = i;
            matched = 1'b1;
            for (int i = 0; i < 160; i++) begin
              expected_byte = expected[expected_index + 1 + i / 4][31 - 8 * (i % 4) -: 8];
              if (i < fill_from && !byte_matches(2 + i, expected_byte))
                matched = 1'b0;
              if (i >= fill_from && !byte_matches(2 + i, 8'h77))
                matched = 1'b0;
            end
            if (!matched) begin
              fail($sformatf("cut line packet y=%0d of frame %0d: labels differ from the model before the code-7 fill at byte %0d",
                             y, expected_frame, fill_from));
              if (errors <= MAX_PRINTED_ERRORS)
                dump_packet(162);
            end
            note($sformatf("cut line %0d of frame %0d: code-7 fill from pixel %0d%s", y, expected_frame, 2 * fill_from,
                           hidden_bytes(162) == 0 ? "" :
                           $sformatf(", %0d bytes sent in capture mode checked on res_data[7:4]", hidden_bytes(162))));
            cut_lines_seen++;
            last_cut_time = $realtime;
            lines_checked++;
            expected_index += 41;
            return;
          end
          expected_index += 41;
        end
        default: begin
          fail($sformatf("line packet y=%0d received, expected %s", y, describe_expected()));
          if (errors <= MAX_PRINTED_ERRORS)
            dump_packet(162);
          return;
        end
      endcase
    end
  endfunction

  function automatic void check_end_packet();
    logic [7:0] expected_byte;
    logic [7:0] status;
    int mismatches;
    string text;

    end_packets++;
    lines_open = 1'b0;
    forever begin
      skip_frame_markers();
      if (expected_optional()) begin
        expected_index += record_length(expected_index);
      end else begin
        break;
      end
    end

    if (expected_tag() != RECORD_END_OF_FRAME) begin
      fail($sformatf("end-of-frame packet (frame number 0x%s) received, expected %s", show_byte(packet_bytes[1], packet_masks[1]),
                     describe_expected()));
      dump_packet(45);
      return;
    end

    mismatches = 0;
    text = "";
    for (int i = 0; i < 45; i++) begin
      expected_byte = expected[expected_index + 1 + i / 4][31 - 8 * (i % 4) -: 8];
      if (!byte_matches(i, expected_byte)) begin
        mismatches++;
        text = {text, $sformatf(" byte %0d: 0x%s expected 0x%02x;", i, show_byte(packet_bytes[i], packet_masks[i]),
                                expected_byte)};
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("end-of-frame packet of frame %0d differs in %0d bytes:%s", expected_frame, mismatches, text));
      dump_packet(45);
    end
    note($sformatf("end of frame %0d: frame number %0d, status 0x%02x, offset %0d%s",
                   expected_frame, packet_bytes[1], packet_bytes[2], $signed({packet_bytes[3], packet_bytes[4]}),
                   hidden_bytes(45) == 0 ? "" : ", sent in capture mode with low nibbles read as 0"));

    // alarm pin follows a complete frame's packet, from the model's status where it is hidden
    status = packet_masks[2] == 8'hFF ? packet_bytes[2] : expected[expected_index + 1][15:8];
    if (status[0])
      alarm_expected = status[3];
    expected_index += 13;
    frame_end_open = 1'b0;
    settle_status_pins(STATUS_SETTLE_NS, 1'b0);

    if (measure_frame_end) begin
      if (cycles_between(last_pixel_time, $realtime) > frame_end_cycles)
        frame_end_cycles = cycles_between(last_pixel_time, $realtime);
    end
  endfunction

  // labels and end-of-frame fields of each frame, for runs that judge them from the packets
  localparam int TRACKED_FRAMES = 16;
  bit track_frames = 1'b0;
  int quiet_labels = 0;
  int frame_quiet_labels [TRACKED_FRAMES];
  logic [7:0] frame_status [TRACKED_FRAMES];
  logic signed [15:0] frame_offset [TRACKED_FRAMES];
  bit frame_ended [TRACKED_FRAMES];

  // count the labels 0 and 1 of a line packet
  function automatic void count_quiet_labels();
    for (int i = 2; i < 162; i++) begin
      if (packet_bytes[i][2:0] <= 3'd1)
        quiet_labels++;
      if (packet_bytes[i][6:4] <= 3'd1)
        quiet_labels++;
    end
  endfunction

  // close the frame named by an end-of-frame packet
  function automatic void close_frame_labels();
    int number;
    logic signed [15:0] offset;

    number = int'(packet_bytes[1]);
    offset = $signed({packet_bytes[3], packet_bytes[4]});
    if (number < TRACKED_FRAMES) begin
      frame_quiet_labels[number] = quiet_labels;
      frame_status[number] = packet_bytes[2];
      frame_offset[number] = offset;
      frame_ended[number] = 1'b1;
    end
    note($sformatf("frame %0d: %0.2f%% labelled 0 or 1 (%0d of %0d), status 0x%02x, offset %0d", number,
                   100.0 * quiet_labels / (WIDTH * HEIGHT), quiet_labels, WIDTH * HEIGHT, packet_bytes[2], offset));
    quiet_labels = 0;
  endfunction

  // Phases that judge their own packets keep them here, away from the expected stream.
  bit own_packets = 1'b0;
  realtime packet_start_time = 0.0;
  realtime readback_start_time = 0.0;
  int line_packets_started = 0;
  int own_line_y [$];
  int own_line_fills [$];
  logic [44:0][7:0] own_end_bytes [$];
  realtime own_end_starts [$];
  realtime own_end_times [$];
  int own_labels = 0;

  function automatic void clear_own_packets();
    own_line_y.delete();
    own_line_fills.delete();
    own_end_bytes.delete();
    own_end_starts.delete();
    own_end_times.delete();
  endfunction

  function automatic void keep_own_packet();
    int labels;
    int fills;
    logic [44:0][7:0] bytes;

    if (packet_length == 162) begin
      labels = 0;
      fills = 0;
      for (int i = 2; i < 162; i++) begin
        for (int half = 0; half < 2; half++) begin
          if (packet_bytes[i][4 * half +: 3] == 3'd7)
            fills++;
          else
            labels++;
        end
      end
      own_line_y.push_back(int'(packet_bytes[1]));
      own_line_fills.push_back(fills);
      own_labels += labels;
      line_packets++;
      return;
    end

    for (int i = 0; i < 45; i++)
      bytes[i] = packet_bytes[i];
    own_end_bytes.push_back(bytes);
    own_end_starts.push_back(packet_start_time);
    own_end_times.push_back($realtime);
    end_packets++;
    frame_end_open = 1'b0;
    if (packet_bytes[2][0])
      alarm_expected = packet_bytes[2][3];
    settle_status_pins(STATUS_SETTLE_NS, 1'b0);
    note($sformatf("end-of-frame packet: frame number %0d, status 0x%02x, offset %0d", packet_bytes[1], packet_bytes[2],
                   $signed({packet_bytes[3], packet_bytes[4]})));
  endfunction

  function automatic void handle_packet();
    if (own_packets && packet_length != 6) begin
      keep_own_packet();
      return;
    end
    case (packet_length)
      162: begin
        if (track_frames)
          count_quiet_labels();
        check_line_packet();
      end
      45: begin
        check_end_packet();
        if (track_frames)
          close_frame_labels();
      end
      6: begin
        readback_start_time = packet_start_time;
        readback_packets++;
        readbacks_since_line++;
        if (hidden_bytes(6) != 0)
          fail($sformatf("read-back of register 0x%s sent in capture mode, where its value cannot be checked",
                         show_byte(packet_bytes[1], packet_masks[1])));
        readback_addresses.push_back(packet_bytes[1]);
        readback_values.push_back({packet_bytes[2], packet_bytes[3], packet_bytes[4], packet_bytes[5]});
      end
      default: ;
    endcase
  endfunction

  // In capture mode 0x4? starts an end-of-frame packet if the expected stream names one next,
  // else a line packet. A wrong choice fails the packet's own check.
  function automatic int packet_start_length(input logic [7:0] value, input logic [7:0] mask);
    int index;

    if (mask == 8'hFF) begin
      case (value)
        8'h4C: return 162;
        8'h45: return 45;
        8'h52: return 6;
        default: return 0;
      endcase
    end

    index = expected_index;
    while (expected[index][31:24] == RECORD_FRAME)
      index++;
    case (value[7:4])
      4'h4: return expected[index][31:24] == RECORD_END_OF_FRAME ? 45 : 162;
      4'h5: return 6;
      default: return 0;
    endcase
  endfunction

  always @(posedge res_clk) begin
    logic [7:0] mask;

    if (receiver_abort) begin
      if (packet_count != 0)
        note($sformatf("receiver drops %0d bytes of a packet cut by a reset", packet_count));
      packet_count = 0;
      receiver_abort = 1'b0;
    end
    if (rst_n && res_valid && $realtime >= receiver_from) begin
      mask = test_mode ? 8'hF0 : 8'hFF;
      if (test_mode)
        capture_bytes++;
      if (packet_count == 0) begin
        packet_length = packet_start_length(res_data, mask);
        packet_start_time = $realtime;
        if (packet_length == 162)
          line_packets_started++;
        if (packet_length == 0)
          fail($sformatf("result byte 0x%s does not start a packet (expected %s)", show_byte(res_data, mask),
                         describe_expected()));
      end
      if (packet_length != 0) begin
        packet_bytes[packet_count] = res_data & mask;
        packet_masks[packet_count] = mask;
        packet_count++;
        if (packet_count == packet_length) begin
          handle_packet();
          packet_count = 0;
        end
      end
    end
  end

  // result pins: data changes a quarter period away from res_clk
  realtime result_change_time = 0.0;
  realtime result_rise_time = 0.0;
  realtime result_check_from = 0.0;
  bit result_changed = 1'b0;
  int result_timing_errors = 0;
  int result_rises_checked = 0;
  int result_changes_checked = 0;

  function automatic bit result_check_active();
    return rst_n && powered_up && $realtime >= result_check_from;
  endfunction

  function automatic void quiet_result_checks(input real nanoseconds);
    if ($realtime + nanoseconds > result_check_from)
      result_check_from = $realtime + nanoseconds;
  endfunction

  always @(res_data or res_valid) begin
    if (result_check_active() && $realtime - result_rise_time < 2.0 && result_timing_errors < 5) begin
      result_timing_errors++;
      fail($sformatf("res_data/res_valid changed %0.3f ns after the res_clk rise (hold window 2 ns)",
                     $realtime - result_rise_time));
    end
    result_change_time = $realtime;
    result_changed = 1'b1;
  end

  always @(posedge res_clk) begin
    if (result_check_active()) begin
      result_rises_checked++;
      if (result_changed)
        result_changes_checked++;
    end
    if (result_check_active() && result_timing_errors < 5) begin
      if ($realtime - result_change_time < 2.0) begin
        result_timing_errors++;
        fail($sformatf("res_data/res_valid changed %0.3f ns before the res_clk rise (setup window 2 ns)",
                       $realtime - result_change_time));
      end else if (result_changed && ($realtime - result_change_time > 1.5 * clk_period + 0.05
                                      || $realtime - result_change_time < 1.5 * clk_period - 0.05)) begin
        result_timing_errors++;
        fail($sformatf("res_clk rose %0.3f ns after the data change, expected %0.3f ns",
                       $realtime - result_change_time, 1.5 * clk_period));
      end
    end
    result_changed = 1'b0;
    result_rise_time = $realtime;
  end

  // outputs held while a reset after power-up is asserted
  always @(posedge clk) begin
    if (!rst_n && powered_up && $realtime - reset_assert_time > 2.0) begin
      if (res_valid !== 1'b0)
        fail("res_valid is not low while rst_n is asserted");
      if (alarm !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 1'b0)
        fail($sformatf("status pins alarm %b bist_done %b bist_fail %b while rst_n is asserted", alarm, bist_done, bist_fail));
    end
  end

  // the alarm pin is low after an engine reset or a memory test
  function automatic void expect_alarm_low();
    alarm_expected = 1'b0;
    settle_status_pins(STATUS_SETTLE_NS + 28 * clk_period, 1'b0);
  endfunction

  // a memory test request clears bist_done; its rise ends the run
  function automatic void bist_requested(input real settle_ns, input bit fails = 1'b0);
    bist_done_expected = 1'b0;
    bist_fail_expected = 1'b0;
    bist_run_fails = fails;
    bist_run_open = 1'b1;
    settle_status_pins(settle_ns, 1'b1);
  endfunction

  // status pin levels in every clk cycle, once the last event has settled
  always @(posedge clk) begin
    if (powered_up && rst_n) begin
      status_samples++;
      if (frame_end_open && $realtime > frame_end_deadline)
        frame_end_open = 1'b0;

      if (bist_run_open && $realtime >= bist_settle_until && bist_done === 1'b1) begin
        bist_run_open = 1'b0;
        bist_done_expected = 1'b1;
        bist_fail_expected = bist_run_fails;
        bist_done_time = $realtime;
        bist_done_cycle = cycle;
        alarm_expected = 1'b0;
        settle_status_pins(STATUS_SETTLE_NS, 1'b0);
      end

      if ($realtime >= bist_settle_until) begin
        if (bist_done !== bist_done_expected && !bist_done_wrong)
          fail($sformatf("bist_done pin %b, expected %b", bist_done, bist_done_expected));
        bist_done_wrong = bist_done !== bist_done_expected;
        if (bist_fail !== bist_fail_expected && !bist_fail_wrong)
          fail($sformatf("bist_fail pin %b, expected %b", bist_fail, bist_fail_expected));
        bist_fail_wrong = bist_fail !== bist_fail_expected;
      end

      if (!frame_end_open && !bist_run_open && $realtime >= alarm_settle_until) begin
        if (alarm !== alarm_expected && !alarm_wrong)
          fail($sformatf("alarm pin %b, expected %b (frame %0d)", alarm, alarm_expected, expected_frame));
        alarm_wrong = alarm !== alarm_expected;
      end
    end
  end

  // ------------------------------------------------------------------
  // host link driver
  bit host_busy = 1'b0;
  bit host_cut = 1'b0;
  bit host_last_pending = 1'b0;
  realtime host_last_nibble_time = 0.0;
  longint unsigned host_last_nibble_cycle = 0;

  task automatic host_claim();
    while (host_busy)
      @(posedge host_clk);
    host_busy = 1'b1;
  endtask

  task automatic host_release();
    host_busy = 1'b0;
  endtask

  // drive one nibble after the next rising host_clk edge
  task automatic host_nibble(input logic valid, input logic [3:0] data);
    @(posedge host_clk);
    if (host_last_pending) begin
      host_last_nibble_time = $realtime;
      host_last_nibble_cycle = cycle;
      host_last_pending = 1'b0;
    end
    #(HOST_LAUNCH);
    host_valid = valid & rst_n;
    host_data = data;
  endtask

  // send nibbles of a packet; with keep_valid the next packet follows without a gap
  task automatic host_send(input logic [47:0] packet, input int nibbles = 12, input bit keep_valid = 1'b0);
    host_cut = 1'b0;
    for (int i = 0; i < nibbles; i++) begin
      if (!rst_n) begin
        host_cut = 1'b1;
        break;
      end
      host_nibble(1'b1, packet[47 - 4 * i -: 4]);
    end
    host_last_pending = 1'b1;
    if (!keep_valid || host_cut)
      host_nibble(1'b0, 4'd0);
  endtask

  task automatic host_idle(input int host_cycles);
    repeat (host_cycles)
      host_nibble(1'b0, 4'd0);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    host_claim();
    host_send(host_packet(OP_WRITE, address, value));
    host_release();
    #(14 * clk_period);
  endtask

  task automatic command(input logic [31:0] bits);
    host_claim();
    host_send(host_packet(OP_COMMAND, 8'h00, bits));
    host_release();
  endtask

  // send a command whose last nibble is sampled at most one host_clk period before target
  task automatic command_at(input logic [31:0] bits, input realtime target);
    while ($realtime < target - 13 * HOST_PERIOD)
      #1ns;
    command(bits);
  endtask

  task automatic take_readback(input logic [7:0] address, output logic [31:0] value, input real timeout_us = 100.0);
    realtime start;
    start = $realtime;
    while (readback_addresses.size() == 0 && $realtime - start < timeout_us * 1000.0)
      #50ns;
    if (readback_addresses.size() == 0) begin
      fail($sformatf("no read-back of register 0x%02x within %0.0f us", address, timeout_us));
      value = 32'hDEAD_BEEF;
      return;
    end
    if (readback_addresses[0] != address)
      fail($sformatf("read-back of register 0x%02x received, expected 0x%02x", readback_addresses[0], address));
    value = readback_values.pop_front();
    void'(readback_addresses.pop_front());
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    host_claim();
    host_send(host_packet(OP_READ, address, 32'd0));
    host_release();
    take_readback(address, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what = "");
    logic [31:0] actual;
    read_register(address, actual);
    if (actual !== value)
      fail($sformatf("register 0x%02x %s reads 0x%08x, expected 0x%08x", address, what, actual, value));
  endtask

  // ------------------------------------------------------------------
  // sensor driver
  int sensor_y = -1;
  int sensor_x = -1;
  int sensor_low_cycles = 0;
  int frame_blank_cycles = 0;
  bit burst_line [0:HEIGHT];
  event burst_event;

  always @(posedge pix_clk) begin
    if (pix_fval)
      sensor_low_cycles <= 0;
    else
      sensor_low_cycles <= sensor_low_cycles + 1;
  end

  task automatic pix_cycle();
    @(posedge pix_clk);
    #(PIX_LAUNCH);
  endtask

  // drive one frame; returns after the frame blanking has begun
  task automatic send_frame(input int number, input int features, input int drift, input int stimulus_seed,
                            input int lines = HEIGHT, input int long_line = -1, input int short_line = -1,
                            input int short_length = 0, input int blank = MIN_FRAME_BLANK,
                            input realtime start_after = 0.0, input int tail_lines = 0,
                            input int tail_length = 1, input bit word_pixels = 1'b0,
                            input logic [63:0] model_word = '0, input int marked_words = WIDTH / 4);
    int length;
    int gap;

    // frame blanking; the edge after this drive samples pix_fval high
    do
      pix_cycle();
    while (sensor_low_cycles < blank || $realtime - PIX_LAUNCH + pix_period < start_after);
    if (burst_line[0]) begin
      ->burst_event;
      repeat (BURST_BLANK - 1)
        pix_cycle();
    end
    frame_blank_cycles = sensor_low_cycles;
    pix_fval = 1'b1;
    pix_lval = 1'b0;

    for (int y = 0; y < lines + tail_lines; y++) begin
      length = (y >= lines) ? tail_length : (y == long_line) ? WIDTH + 1 : (y == short_line) ? short_length : WIDTH;
      gap = (y == 0) ? 1 : ((y <= HEIGHT && burst_line[y]) ? BURST_BLANK : MIN_LINE_BLANK);
      for (int i = 0; i < gap; i++) begin
        pix_cycle();
        if (i == 0 && y > 0 && y <= HEIGHT && burst_line[y])
          ->burst_event;
        pix_lval = 1'b0;
      end
      for (int x = 0; x < length; x++) begin
        pix_cycle();
        pix_lval = 1'b1;
        pix_data = pixel(x, y, number, features, drift, stimulus_seed);

        // With word_pixels, an initializing frame writes the means of model_word into the first
        // marked_words words of each line, and means of 4095 after them.
        if (word_pixels)
          pix_data = (x / 4 < marked_words) ? {model_word[16 * (x % 4) +: 12], 4'h0} : 16'hFFF0;
        sensor_y = y;
        sensor_x = x;
      end
    end

    // line and frame valid fall one cycle apart
    pix_cycle();
    last_pixel_time = $realtime - PIX_LAUNCH;
    pix_lval = 1'b0;
    pix_cycle();
    pix_fval = 1'b0;
    pix_data = 16'd0;
    sensor_y = -1;
    sensor_x = -1;
    frame_end_open = 1'b1;
    frame_end_deadline = $realtime + FRAME_END_WINDOW_NS;
  endtask

  // release HOLD a quarter of a microsecond after a burst line starts, so the FIFO fills without overflow
  bit burst_enable = 1'b0;
  int bursts_done = 0;

  initial begin
    realtime start;
    forever begin
      @(burst_event);
      if (burst_enable) begin
        start = $realtime;
        write_register(REG_CONTROL, 32'd1);
        while ($realtime < start + BURST_BLANK * PIX_PERIOD + 250.0 - 12 * HOST_PERIOD - HOST_PERIOD)
          #1ns;
        host_claim();
        host_send(host_packet(OP_WRITE, REG_CONTROL, 32'd0));
        host_release();
        bursts_done++;
      end
    end
  end

  // ------------------------------------------------------------------
  // resets
  task automatic chip_reset(input real low_ns = CHIP_RESET_NS);
    reset_assert_time = $realtime;
    rst_n = 1'b0;
    alarm_expected = 1'b0;
    bist_done_expected = 1'b0;
    bist_fail_expected = 1'b0;
    bist_run_open = 1'b0;
    receiver_abort = 1'b1;
    #(low_ns);
    rst_n = 1'b1;
    quiet_result_checks(10 * clk_period);
    settle_status_pins(STATUS_SETTLE_NS, 1'b1);
  endtask

  // res_valid stays low from a result link reset until the sensor starts another line
  bit link_quiet_armed = 1'b0;
  realtime link_quiet_from = 0.0;
  realtime link_quiet_until = 0.0;
  int link_quiet_y = 0;
  int link_quiet_checks = 0;

  always @(posedge res_clk) begin
    if (link_quiet_armed) begin
      if (sensor_y != link_quiet_y || $realtime > link_quiet_until) begin
        link_quiet_armed = 1'b0;
      end else if ($realtime >= link_quiet_from) begin
        link_quiet_checks++;
        if (res_valid !== 1'b0) begin
          fail($sformatf("res_valid %b after a result link reset, before the sensor starts another line", res_valid));
          link_quiet_armed = 1'b0;
        end
      end
    end
  end

  // after a command, wait past the reset and clear the receiver
  task automatic after_command_reset(input logic [31:0] bits);
    if ((bits & RESET_RESULT) != 0)
      quiet_result_checks(40 * clk_period);

    // a line that starts at the pins within the command's action time may be sent, so check only away from one
    if ((bits & RESET_RESULT) != 0 && (sensor_y < 0 || sensor_x <= WIDTH - 40)) begin
      link_quiet_y = sensor_y;
      link_quiet_from = host_last_nibble_time + 14 * clk_period;
      link_quiet_until = host_last_nibble_time + 100000.0;
      link_quiet_armed = 1'b1;
    end
    if ((bits & RESET_ENGINE) != 0)
      expect_alarm_low();
    #(32 * clk_period);
    if ((bits & RESET_RESULT) != 0) begin
      @(posedge res_clk);
      receiver_abort = 1'b1;
      @(posedge res_clk);
    end
  endtask

  task automatic reset_command(input logic [31:0] bits);
    int cuts;
    bit frame_open;
    quiet_result_checks(60 * clk_period);
    cuts = cut_lines_seen;
    frame_open = sensor_y >= 0;
    command(bits);
    after_command_reset(bits);

    // check that the code-7 fill of the line in progress follows the reset
    if (frame_open && (bits & (RESET_SENSOR | RESET_ENGINE)) != 0 && (bits & RESET_RESULT) == 0) begin
      while (cut_lines_seen == cuts && $realtime < host_last_nibble_time + CUT_FILL_NS)
        #100ns;
      if (cut_lines_seen == cuts)
        fail($sformatf("no code-7 fill of the line in progress within %0.0f us of reset command 0x%0x",
                       CUT_FILL_NS / 1000.0, bits));
      else
        note($sformatf("code-7 fill %0.2f us after the reset command", (last_cut_time - host_last_nibble_time) / 1000.0));
    end
  endtask

  // ------------------------------------------------------------------
  // checkpoints of the expected stream

  // wait until every packet before the next frame or checkpoint has arrived
  task automatic await_packets(input real timeout_us = 200.0, input real settle_us = 30.0);
    realtime start;
    start = $realtime;
    forever begin
      skip_frame_markers();
      if (expected_tag() == RECORD_REGISTER || expected_tag() == RECORD_END || expected_tag() == RECORD_FRAME)
        return;
      if (expected_optional() && $realtime - start > settle_us * 1000.0) begin
        note($sformatf("%s did not arrive; it may be lost to the reset", describe_expected()));
        expected_index += record_length(expected_index);
        continue;
      end
      if ($realtime - start > timeout_us * 1000.0) begin
        fail($sformatf("timed out waiting for %s", describe_expected()));

        // skip the rest of the frame so that later frames are still compared
        while (expected_tag() != RECORD_REGISTER && expected_tag() != RECORD_END && expected_tag() != RECORD_FRAME)
          expected_index += record_length(expected_index);
        return;
      end
      #200ns;
    end
  endtask

  task automatic checkpoint();
    logic [31:0] value;
    logic [7:0] address;
    await_packets();
    skip_frame_markers();
    while (expected_tag() == RECORD_REGISTER) begin
      address = expected[expected_index][7:0];
      read_register(address, value);
      if ((value & expected[expected_index + 1]) !== (expected[expected_index + 2] & expected[expected_index + 1]))
        fail($sformatf("register 0x%02x reads 0x%08x, the model gives 0x%08x (frame %0d)",
                       address, value, expected[expected_index + 2], expected_frame));
      else
        note($sformatf("register 0x%02x = 0x%08x as the model", address, value));
      expected_index += 3;
    end
    if (expected_tag() == RECORD_CHECKPOINT_END)
      expected_index++;
    else
      fail($sformatf("checkpoint ends at %s", describe_expected()));
  endtask

  // ------------------------------------------------------------------
  // run control
  task automatic finish_run();
    if (expected_tag() != RECORD_END)
      fail($sformatf("run ended while expecting %s", describe_expected()));
    if (packet_count != 0)
      fail($sformatf("run ended inside a packet of %0d bytes", packet_count));
    if (readback_addresses.size() != 0)
      fail($sformatf("%0d read-backs that no request asked for, the first of register 0x%02x",
                     readback_addresses.size(), readback_addresses[0]));
    $display("SUMMARY test=%s seed=%0d: %0d line packets (%0d checked, %0d cut), %0d end-of-frame packets, %0d read-backs, %0d errors",
             test_name, seed, line_packets, lines_checked, cut_lines_seen, end_packets, readback_packets, errors);
    $display("SUMMARY result pins: %0d res_clk rises checked, %0d of them after a data change, %0d quiet after a result link reset",
             result_rises_checked, result_changes_checked, link_quiet_checks);
    $display("SUMMARY result bytes in capture mode: %0d, checked on res_data[7:4]", capture_bytes);
    $display("SUMMARY status pins: checked in %0d clk cycles", status_samples);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // the clk_res registers get no clock edge during the power-up reset, so from a random
  // start the result pins are judged only once that clock has run a few cycles
  function automatic void after_power_up();
    quiet_result_checks(10 * clk_period);
    receiver_from = $realtime + 10 * clk_period;
    settle_status_pins(STATUS_SETTLE_NS, 1'b1);
  endfunction

  task automatic power_up();
    rst_n = 1'b0;
    reset_assert_time = $realtime;
    #(CHIP_RESET_NS + 100.0 + 0.37 * (seed % 97));
    rst_n = 1'b1;
    powered_up = 1'b1;
    after_power_up();
    repeat (4)
      @(posedge host_clk);
  endtask

  task automatic write_horizon();
    for (int column = 0; column < 20; column++)
      write_register(REG_HORIZON + 8'(column), 32'(40 + 8 * (column % 5)));
  endtask

  task automatic wait_sensor(input int y, input int x);
    wait (sensor_y > y || (sensor_y == y && sensor_x >= x));
  endtask

  task automatic wait_bist_done(output realtime done_time, input real timeout_us = 400.0);
    realtime start;
    start = $realtime;
    while (bist_run_open && $realtime - start < timeout_us * 1000.0)
      @(posedge clk);
    done_time = bist_done_time;
    if (bist_run_open) begin
      fail($sformatf("bist_done did not rise within %0.0f us", timeout_us));
      done_time = $realtime;
    end
  endtask

  task automatic check_bist_pins(input realtime request_time, input realtime done_time, output int bist_cycles);
    bist_cycles = cycles_between(request_time, done_time);
    note($sformatf("bist_done %0d clk cycles after the request", bist_cycles));
    if (bist_cycles > 25000)
      fail($sformatf("memory test took %0d clk cycles, more than 25,000", bist_cycles));
    if (bist_cycles < 20480)
      fail($sformatf("memory test took %0d clk cycles, fewer than the 20,480 of March C- on a model macro", bist_cycles));
    expect_alarm_low();
    #1.2us;
    if (bist_done !== 1'b1 || bist_fail !== 1'b0)
      fail($sformatf("after the memory test bist_done %b bist_fail %b, expected 1 0", bist_done, bist_fail));
  endtask

  // write far-off settings in mid-frame; the engine must keep the copies taken at the start of frame
  task automatic scramble_settings();
    note("settings scrambled in mid-frame");
    write_register(REG_MODEL_CFG, 32'h0001_0F71);
    write_register(REG_DRIFT_CFG, 32'h0001_FFFF);
    write_register(REG_REGION_CFG, 32'h00FF_3FFF);
    write_register(REG_GLINT_CFG, 32'h0000_FFFF);
    write_register(REG_HORIZON + 8'd5, 32'd256);
    write_register(REG_HORIZON + 8'd14, 32'd0);
  endtask

  // put back the workload's settings of frames 3 and 4 before the next frame starts
  task automatic restore_settings();
    write_register(REG_MODEL_CFG, 32'h0008_8223);
    write_register(REG_DRIFT_CFG, 32'h0100_5000);
    write_register(REG_REGION_CFG, 32'h0002_2018);
    write_register(REG_GLINT_CFG, 32'h0003_F100);
    write_register(REG_HORIZON + 8'd5, 32'd40);
    write_register(REG_HORIZON + 8'd14, 32'd72);
  endtask

  // ------------------------------------------------------------------
  // workload: full frames at 60 MHz with the least blanking
  task automatic test_workload();
    int drift [5] = '{0, 0, 24, 48, 72};
    logic [31:0] taken;
    logic [31:0] waited;

    watchdog_us = 7800.0;
    power_up();
    write_horizon();
    measure_frame_end = 1'b1;
    for (int frame = 0; frame < 5; frame++) begin
      note($sformatf("frame %0d", frame));
      if (frame < 3) begin
        send_frame(frame, FEATURES_SCENE | FEATURE_GLINT_ROW, drift[frame], 11, .blank(frame == 0 ? 16 : MIN_FRAME_BLANK));
      end else begin
        fork
          send_frame(frame, FEATURES_SCENE | FEATURE_GLINT_ROW, drift[frame], 11);
          begin
            wait_sensor(100, 0);
            scramble_settings();
          end
        join
        restore_settings();
      end

      // new settings during the frame-end work, for the next frame
      case (frame)
        1: write_register(REG_MODEL_CFG, 32'h0004_8102);
        2: begin
          write_register(REG_REGION_CFG, 32'h0002_2018);
          write_register(REG_GLINT_CFG, 32'h0003_F100);
          write_register(REG_DRIFT_CFG, 32'h0100_5000);
        end
        3: write_register(REG_MODEL_CFG, 32'h0008_8223);
        default: ;
      endcase
    end
    checkpoint();
    read_register(REG_PIXELS_TAKEN, taken);
    read_register(REG_WAIT_CYCLES, waited);
    note($sformatf("PIXELS_TAKEN %0d, WAIT_CYCLES %0d", taken, waited));
    if (waited == 0)
      fail("WAIT_CYCLES reads 0");
    else
      $display("FIGURE pixels_per_kcycle %0d", (64'(taken) * 1000) / 64'(waited));
    $display("FIGURE frame_end_cycles %0d", frame_end_cycles);
    if (frame_end_cycles > 2000)
      fail($sformatf("end-of-frame packet %0d clk cycles after the last pixel, more than 2,000", frame_end_cycles));
  endtask

  // memory test from a packet or from the pins, in mid-frame
  task automatic test_bist(input bit from_pins);
    realtime request_time;
    realtime done_time;
    int bist_cycles;
    int pin_cycles;
    int first_frame;

    watchdog_us = from_pins ? 6600.0 : 8600.0;
    power_up();
    if (bist_done !== 1'b0 || bist_fail !== 1'b0 || alarm !== 1'b0)
      fail("status pins not low after power-up");
    write_horizon();

    // from a packet, the run follows a frame with tile alarms
    send_frame(0, FEATURES_SCENE, 0, from_pins ? 13 : 12, .blank(16));
    if (!from_pins) begin
      send_frame(1, FEATURES_SCENE, 0, 12);
      send_frame(2, FEATURES_SCENE, 0, 12);
      checkpoint();
    end
    first_frame = from_pins ? 1 : 3;

    fork
      send_frame(first_frame, FEATURES_SCENE, 0, from_pins ? 13 : 12, .lines(100));
      begin
        wait_sensor(from_pins ? 30 : 40, 60);
        if (from_pins) begin
          scan_en = 1'b1;
          request_time = $realtime;
          bist_requested(STATUS_SETTLE_NS);
          note("BIST requested on scan_en");
          #2us;
          command(START_BIST);
          note("a BIST command during the run must be ignored");
        end else begin
          command(START_BIST);
          request_time = host_last_nibble_time;
          bist_requested(STATUS_SETTLE_NS + 12 * clk_period);
          note("BIST requested by a command packet");
        end
        wait_bist_done(done_time);
        check_bist_pins(request_time, done_time, bist_cycles);
        $display("FIGURE bist_cycles %0d", bist_cycles);
        pin_cycles = bist_cycles;
        scan_en = 1'b0;
      end
    join
    checkpoint();

    // a second run between frames, from a packet
    if (from_pins) begin
      command(START_BIST);
      request_time = host_last_nibble_time;
      bist_requested(STATUS_SETTLE_NS + 12 * clk_period);
      #1.2us;
      if (bist_done !== 1'b0)
        fail("bist_done still high 1 us after a new request");
      expect_register(REG_STATUS, 32'h0000_0004, "while the memory test runs");
      expect_register(REG_BIST_RESULT, 32'h0002_0000, "while the memory test runs");
      wait_bist_done(done_time);
      check_bist_pins(request_time, done_time, bist_cycles);

      // a command 2 us into the pin-started run would have restarted it about 180 cycles later
      if (pin_cycles > bist_cycles + 100)
        fail($sformatf("pin-started run took %0d cycles against %0d from a packet: the command during it was not ignored",
                       pin_cycles, bist_cycles));
    end

    send_frame(first_frame + 1, FEATURES_SCENE, 0, from_pins ? 13 : 12);
    send_frame(first_frame + 2, FEATURES_SCENE, 0, from_pins ? 13 : 12);
    checkpoint();

    // scan_en held high through rst_n starts one run after the reset
    if (from_pins) begin
      scan_en = 1'b1;
      note("chip reset with scan_en high");
      chip_reset();
      request_time = $realtime;
      bist_requested(STATUS_SETTLE_NS);
      wait_bist_done(done_time);
      check_bist_pins(request_time, done_time, bist_cycles);
      scan_en = 1'b0;
      checkpoint();
    end
  endtask

  // engine reset with a drift offset, first frame cut by a sensor reset, result link reset
  task automatic test_resets_engine();
    watchdog_us = 8500.0;
    power_up();
    write_horizon();

    // first frame cut short by a sensor reset
    fork
      send_frame(0, FEATURES_SCENE, 0, 14, .lines(120), .blank(16));
      begin
        wait_sensor(60, random_range(40, 200));
        note("sensor path reset in line 60 of the first frame");
        reset_command(RESET_SENSOR);
      end
    join
    send_frame(1, FEATURES_SCENE, 0, 14);

    // result link reset in mid-line
    fork
      send_frame(2, FEATURES_SCENE, 40, 14);
      begin
        wait_sensor(128, random_range(60, 200));
        note("result link reset in line 128");
        reset_command(RESET_RESULT);
      end
    join
    checkpoint();

    // engine reset with a non-zero offset
    fork
      send_frame(3, FEATURES_SCENE, 40, 14, .lines(80));
      begin
        wait_sensor(50, random_range(40, 200));
        note("engine reset in line 50");
        reset_command(RESET_ENGINE);
      end
    join
    checkpoint();

    send_frame(4, FEATURES_SCENE, 40, 14);
    send_frame(5, FEATURES_SCENE, 40, 14);
    checkpoint();

    first_pixel_reset_phase();
    result_cut_phase();
    count_reset_phase();
  endtask

  // one reset command in mid-line, then again so the next frame starts at the first ready cycle
  task automatic reset_pair(input int frame, input logic [31:0] bits);
    realtime ready;
    fork
      send_frame(frame, 0, 0, 15, .lines(6));
      begin
        wait_sensor(2, random_range(20, 300));
        note($sformatf("reset command 0x%0x in line 2 of frame %0d", bits, frame));
        reset_command(bits);
      end
    join
    while (sensor_low_cycles < MIN_FRAME_BLANK)
      @(posedge pix_clk);
    quiet_result_checks(60 * clk_period);
    command(bits);
    ready = host_last_nibble_time + COMMAND_RESET_READY * clk_period;
    if ((bits & RESET_SENSOR) != 0)
      ready = ready + 4 * PIX_PERIOD;
    fork
      after_command_reset(bits);
      send_frame(frame + 1, 0, 0, 15, .lines(4), .start_after(ready));
    join
  endtask

  task automatic test_resets_sweep();
    logic [31:0] value;
    logic [31:0] saved [3];
    real offset;
    int points;

    watchdog_us = 3000.0;

    // first access after power-up: the packet's first nibble on the third host_clk edge, and
    // pix_fval low on the third pix_clk edge and high on the fourth, since a frame needs a rise
    // Hold host_valid high through the reset and the two edges before the ready point, which the
    // receiver must ignore, so that the packet follows without a gap.
    rst_n = 1'b0;
    host_valid = 1'b1;
    host_data = 4'hA;
    #(CHIP_RESET_NS + 0.61 * (seed % 50));
    rst_n = 1'b1;
    powered_up = 1'b1;
    after_power_up();
    fork
      begin
        @(posedge host_clk);
        host_claim();
        host_send(host_packet(OP_WRITE, REG_HORIZON, 32'd5));
        host_release();
      end
      begin
        repeat (2)
          @(posedge pix_clk);
        send_frame(0, 0, 0, 15, .lines(4), .blank(0));
      end
    join
    checkpoint();

    // chip reset asserted in each clk cycle of a packet and its crossing
    points = 62;
    for (int point = 0; point < points; point++) begin
      value = 32'h0011_0100 + 32'(point);
      offset = point * clk_period + (next_random() % 1000) * 0.001 * clk_period;
      fork
        begin
          host_claim();
          host_send(host_packet(OP_WRITE, REG_MODEL_CFG, value));
          host_release();
        end
        begin
          @(posedge host_clk);
          #(HOST_LAUNCH + offset);
          chip_reset();
        end
      join
      @(posedge host_clk);
      if (point % 8 == 0)
        note($sformatf("chip reset %0.1f ns into a packet", offset));
      expect_register(REG_MODEL_CFG, MODEL_CFG_RESET, "after a chip reset during its write");
      expect_register(REG_HOST_ERRORS, 32'd0, "after a chip reset");
    end

    // registers of random values survive the command resets
    saved[0] = next_random() & 32'h00FF_FF77;
    saved[1] = next_random() & 32'h00FF_3FFF;
    saved[2] = next_random() & 32'h000F_FFFF;
    write_register(REG_MODEL_CFG, saved[0]);
    write_register(REG_REGION_CFG, saved[1]);
    write_register(REG_GLINT_CFG, saved[2]);

    reset_pair(1, RESET_SENSOR);
    reset_pair(3, RESET_ENGINE);
    reset_pair(5, RESET_RESULT);
    reset_pair(7, RESET_SENSOR | RESET_ENGINE | RESET_RESULT);
    checkpoint();
    expect_register(REG_MODEL_CFG, saved[0], "after the command resets");
    expect_register(REG_REGION_CFG, saved[1], "after the command resets");
    expect_register(REG_GLINT_CFG, saved[2], "after the command resets");

    // chip reset in mid-frame: the rest of the frame, whose pix_fval is already high, is ignored
    fork
      send_frame(9, 0, 0, 15, .lines(6));
      begin
        wait_sensor(2, random_range(20, 300));
        note("chip reset in line 2 of frame 9");
        chip_reset();
        @(posedge host_clk);
        host_claim();
        host_send(host_packet(OP_WRITE, REG_HORIZON + 8'd1, 32'd7));
        host_release();
      end
    join
    send_frame(10, 0, 0, 15, .lines(4));
    checkpoint();
  endtask

  // In capture (test_mode 1, scan_en 0) every domain runs from clk at 25 MHz and every macro
  // enable is held low. Switch test_mode only while clk and host_clk are low, so no mux adds a
  // rising edge there. The host link is claimed and host_clk stopped for the whole stay.
  real functional_period = 11.111;

  task automatic stop_host_clock();
    host_claim();
    host_clock_stopped = 1'b1;
    #(2 * HOST_PERIOD);
  endtask

  task automatic start_host_clock();
    host_clock_stopped = 1'b0;
    repeat (4)
      @(posedge host_clk);
    host_release();
  endtask

  // With first_edge, test_mode is high from that rising clk edge on, as cycle counts them.
  task automatic capture_on(input real stay_ns, input longint unsigned first_edge = 0);
    quiet_result_checks(stay_ns + 2000.0);
    functional_period = clk_period;

    // slow clk to 25 MHz first
    @(negedge clk);
    clk_period = 40.0;
    repeat (4)
      @(negedge clk);
    while (cycle + 1 < first_edge)
      @(negedge clk);
    if (first_edge != 0 && cycle + 1 > first_edge)
      fail($sformatf("capture mode from clk edge %0d, planned from %0d", cycle + 1, first_edge));
    #1;
    test_mode = 1'b1;
  endtask

  // With last_edge, test_mode falls after that rising clk edge.
  task automatic capture_off(input longint unsigned last_edge = 0);
    do
      @(negedge clk);
    while (cycle < last_edge);
    if (last_edge != 0 && cycle > last_edge)
      fail($sformatf("capture mode until clk edge %0d, planned until %0d", cycle, last_edge));
    #1;
    test_mode = 1'b0;
    clk_period = functional_period;
    quiet_result_checks(2000.0);
    repeat (8)
      @(posedge clk);
  endtask

  task automatic enter_capture_mode(input real stay_ns);
    stop_host_clock();
    capture_on(stay_ns);
  endtask

  task automatic leave_capture_mode();
    capture_off();
    start_host_clock();
  endtask

  // a packet clocked by clk in capture mode is taken with host_clk stopped, and the register
  // keeps it after test_mode falls
  task automatic capture_mode_write(input logic [7:0] address, input logic [31:0] value,
                                    input int stay_cycles = 40);
    logic [47:0] packet;

    packet = host_packet(OP_WRITE, address, value);
    enter_capture_mode((stay_cycles + 110) * 40.0);
    repeat (4)
      @(posedge clk);

    // send the packet on clk
    for (int i = 0; i < 12; i++) begin
      @(posedge clk);
      #(HOST_LAUNCH);
      host_valid = 1'b1;
      host_data = packet[47 - 4 * i -: 4];
    end
    @(posedge clk);
    #(HOST_LAUNCH);
    host_valid = 1'b0;
    host_data = 4'd0;
    repeat (stay_cycles)
      @(posedge clk);
    leave_capture_mode();
  endtask

  // host packet errors
  task automatic test_host_errors();
    logic [31:0] value;
    logic [47:0] packet;
    int host_errors;
    int requests;
    int received;
    logic [31:0] after;

    watchdog_us = 1500.0;
    power_up();
    host_errors = 0;

    // identifier, reset values and unknown addresses
    expect_register(REG_ID, CHIP_ID, "ID");
    expect_register(REG_CONTROL, 32'd0, "CONTROL");
    expect_register(REG_MODEL_CFG, MODEL_CFG_RESET, "MODEL_CFG");
    expect_register(REG_DRIFT_CFG, DRIFT_CFG_RESET, "DRIFT_CFG");
    expect_register(REG_REGION_CFG, REGION_CFG_RESET, "REGION_CFG");
    expect_register(REG_GLINT_CFG, GLINT_CFG_RESET, "GLINT_CFG");
    expect_register(REG_HORIZON + 8'd19, 32'd0, "HORIZON[19]");
    for (int address = 'h40; address <= 'h49; address++)
      if (address != int'(REG_WAIT_CYCLES))
        expect_register(8'(address), 32'd0, "counter after reset");
    expect_register(8'h07, 32'd0, "unknown address");
    expect_register(8'h24, 32'd0, "unknown address");
    expect_register(8'h4A, 32'd0, "unknown address");
    expect_register(8'hFF, 32'd0, "unknown address");

    // unused bits read 0, read-only and unknown addresses ignore writes
    note("register write masks");
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    write_register(REG_MODEL_CFG, 32'hFFFF_FFFF);
    write_register(REG_DRIFT_CFG, 32'hFFFF_FFFF);
    write_register(REG_REGION_CFG, 32'hFFFF_FFFF);
    write_register(REG_GLINT_CFG, 32'hFFFF_FFFF);
    write_register(REG_HORIZON + 8'd7, 32'hFFFF_FFFF);
    write_register(REG_ID, 32'h1234_5678);
    write_register(REG_FRAME_COUNT, 32'h1234_5678);
    write_register(REG_HOST_ERRORS, 32'h1234_5678);
    write_register(8'h07, 32'h1234_5678);
    expect_register(REG_CONTROL, 32'd0, "write mask");
    expect_register(REG_MODEL_CFG, 32'h00FF_FF77, "write mask");
    expect_register(REG_DRIFT_CFG, 32'hFFF1_FFFF, "write mask");
    expect_register(REG_REGION_CFG, 32'h00FF_3FFF, "write mask");
    expect_register(REG_GLINT_CFG, 32'h000F_FFFF, "write mask");
    expect_register(REG_HORIZON + 8'd7, 32'h0000_01FF, "write mask");
    expect_register(REG_ID, CHIP_ID, "after a write to a read-only register");
    expect_register(REG_FRAME_COUNT, 32'd0, "after a write to a read-only register");
    expect_register(REG_HOST_ERRORS, 32'd0, "after a write to a read-only register");
    expect_register(8'h07, 32'd0, "after a write to an unknown address");
    write_register(REG_MODEL_CFG, MODEL_CFG_RESET);
    write_register(REG_DRIFT_CFG, DRIFT_CFG_RESET);
    write_register(REG_REGION_CFG, REGION_CFG_RESET);
    write_register(REG_GLINT_CFG, GLINT_CFG_RESET);

    // truncated packets, each followed by a good one after one idle cycle
    note("truncated packets");
    for (int nibbles = 1; nibbles <= 11; nibbles++) begin
      host_claim();
      host_send(host_packet(OP_WRITE, REG_HORIZON, 32'h100 + 32'(nibbles)), nibbles);
      host_send(host_packet(OP_WRITE, REG_HORIZON + 8'(nibbles % 4) + 8'd1, 32'(nibbles)));
      host_release();
      host_errors++;
      #(14 * clk_period);
      expect_register(REG_HORIZON + 8'(nibbles % 4) + 8'd1, 32'(nibbles), "written right after a truncated packet");
      expect_register(REG_HORIZON, 32'd0, "target of a truncated packet");
    end
    expect_register(REG_HOST_ERRORS, 32'(host_errors), "after truncated packets");

    // wrong check nibble and unknown opcodes
    note("bad check nibbles and unknown opcodes");
    packet = host_packet(OP_WRITE, REG_HORIZON + 8'd8, 32'h55);
    host_claim();
    host_send(packet ^ 48'h1);
    host_release();
    host_errors++;
    packet = host_packet(OP_WRITE, REG_HORIZON + 8'd8, 32'h55);
    host_claim();
    host_send(packet ^ 48'h8);
    host_release();
    host_errors++;
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= 1 && opcode <= 3)
        continue;
      host_claim();
      host_send(host_packet(4'(opcode), REG_HORIZON + 8'd8, 32'h66));
      host_release();
      host_errors++;
    end
    #(14 * clk_period);
    expect_register(REG_HORIZON + 8'd8, 32'd0, "after dropped packets");
    expect_register(REG_HOST_ERRORS, 32'(host_errors), "after bad check nibbles and unknown opcodes");

    // packets followed by long idles show no replay
    note("long idles after one, two and three packets");
    for (int count = 1; count <= 3; count++) begin
      for (int i = 1; i <= count; i++)
        write_register(REG_HORIZON + 8'd9, 32'(16 * count + i));
      #(20us);
      expect_register(REG_HORIZON + 8'd9, 32'(16 * count + count), "after a long idle");
      #(20us);
      expect_register(REG_HORIZON + 8'd9, 32'(16 * count + count), "after a long idle and a read");
      expect_register(REG_HOST_ERRORS, 32'(host_errors), "after a long idle");
    end

    // idle gaps of every length between packets
    note("idle gaps of 1 to 16 host cycles");
    host_claim();
    for (int gap = 1; gap <= 16; gap++) begin
      host_send(host_packet(OP_WRITE, REG_HORIZON + 8'(gap % 4) + 8'd10, 32'(gap)));
      if (gap > 1)
        host_idle(gap - 1);
    end
    host_release();
    #(14 * clk_period);
    for (int column = 10; column < 14; column++)
      expect_register(8'(REG_HORIZON + column), 32'(((column - 10) == 0) ? 16 : (12 + column - 10)), "after gaps");

    // back-to-back packets: write then read, and read then write, on one address
    note("back-to-back packets");
    host_claim();
    host_send(host_packet(OP_WRITE, REG_HORIZON + 8'd14, 32'h0AA), 12, 1'b1);
    host_send(host_packet(OP_READ, REG_HORIZON + 8'd14, 32'd0), 12, 1'b1);
    host_send(host_packet(OP_READ, REG_HORIZON + 8'd15, 32'd0), 12, 1'b1);
    host_send(host_packet(OP_WRITE, REG_HORIZON + 8'd15, 32'h0BB), 12, 1'b1);
    host_send(host_packet(OP_WRITE, REG_HORIZON + 8'd16, 32'h0CC));
    host_release();
    take_readback(REG_HORIZON + 8'd14, value);
    if (value != 32'h0AA)
      fail($sformatf("read right after a write shows 0x%08x, expected the written 0x000000aa", value));
    take_readback(REG_HORIZON + 8'd15, value);
    if (value != 32'h0)
      fail($sformatf("read right before a write shows 0x%08x, expected the old value 0", value));
    expect_register(REG_HORIZON + 8'd15, 32'h0BB, "written back to back");
    expect_register(REG_HORIZON + 8'd16, 32'h0CC, "written back to back");

    // a write in capture mode, with host_clk stopped
    note("write packet in capture mode, clocked by clk");
    capture_mode_write(REG_HORIZON + 8'd17, 32'h0123);
    expect_register(REG_HORIZON + 8'd17, 32'h0123, "written in capture mode");
    expect_register(REG_HOST_ERRORS, 32'(host_errors), "after capture mode");

    // read-back queue overflow while line packets are sent
    note("read-back queue overflow during a frame");
    requests = 14;
    fork
      send_frame(0, 0, 0, 16, .lines(20), .blank(16));
      begin
        wait_sensor(2, 10);
        host_claim();
        for (int i = 0; i < requests; i++)
          host_send(host_packet(OP_READ, REG_ID, 32'd0), 12, i < requests - 1);
        host_release();
      end
    join
    #(30us);
    received = readback_addresses.size();
    while (readback_addresses.size() != 0) begin
      if (readback_addresses[0] != REG_ID || readback_values[0] != CHIP_ID)
        fail($sformatf("read-back 0x%02x = 0x%08x during the overflow, expected ID", readback_addresses[0], readback_values[0]));
      void'(readback_addresses.pop_front());
      void'(readback_values.pop_front());
    end
    read_register(REG_HOST_ERRORS, after);
    note($sformatf("%0d of %0d read requests answered, HOST_ERRORS %0d -> %0d, at most %0d read-backs between line packets",
                   received, requests, host_errors, after, most_readbacks_between_lines));
    if (received < 8 || received + int'(after) - host_errors != requests || int'(after) == host_errors)
      fail($sformatf("read-back queue: %0d answered and %0d dropped of %0d requests", received, int'(after) - host_errors, requests));
    if (most_readbacks_between_lines > 2)
      fail($sformatf("%0d read-backs between two line packets", most_readbacks_between_lines));
    checkpoint();

    host_clock_stop_phase();
  endtask

  // sensor limits
  task automatic test_sensor_limits();
    logic [31:0] drops_before;
    logic [31:0] drops_after;

    watchdog_us = 9500.0;
    power_up();

    // Run the line count past 511, so a counter that wraps instead of saturating takes lines again
    note("frame of 257 whole lines with a line of 321 pixels, then 259 lines of 3 pixels");
    send_frame(0, FEATURE_BLOB, 0, 17, .lines(257), .long_line(7), .blank(16), .tail_lines(259), .tail_length(3));
    send_frame(1, FEATURE_BLOB, 0, 17);
    note("frame during the frame-end work of a scored frame, dropped whole");
    send_frame(2, FEATURE_BLOB, 0, 17, .lines(4), .blank(16));
    checkpoint();

    // the frame-end work ends well before the least blanking, so a frame one pixel clock short of it is taken
    send_frame(3, FEATURE_BLOB, 0, 17);
    send_frame(4, FEATURE_BLOB, 0, 17, .blank(MIN_FRAME_BLANK - 1));
    note($sformatf("frame 4 after %0d pix_clk cycles of blanking, one short of the least", frame_blank_cycles));
    if (frame_blank_cycles != MIN_FRAME_BLANK - 1)
      fail($sformatf("frame 4 blanking %0d pix_clk cycles, meant %0d", frame_blank_cycles, MIN_FRAME_BLANK - 1));
    checkpoint();

    // the rest of the frame is dropped at one entry a cycle while the fill is sent, so the FIFO never overflows
    note("short line 100 of 201 pixels abandons the frame");
    send_frame(5, FEATURE_BLOB, 0, 17, .short_line(100), .short_length(201));
    checkpoint();

    note("short frame of 40 whole lines");
    send_frame(6, FEATURE_BLOB, 0, 17, .lines(40));
    checkpoint();

    note("short last line, ended by the end of the frame");
    send_frame(7, FEATURE_BLOB, 0, 17, .lines(4), .short_line(3), .short_length(77));

    // the overflow abandons the frame, and the next one is taken as usual
    note("FIFO overflow under HOLD");
    read_register(REG_DROP_PIXELS, drops_before);
    fork
      send_frame(8, FEATURE_BLOB, 0, 17, .lines(12));
      begin
        wait_sensor(4, 10);
        write_register(REG_CONTROL, 32'd1);
        wait_sensor(6, 10);
        write_register(REG_CONTROL, 32'd0);
      end
    join
    send_frame(9, FEATURE_BLOB, 0, 17, .lines(4));
    checkpoint();
    read_register(REG_DROP_PIXELS, drops_after);
    note($sformatf("DROP_PIXELS %0d -> %0d", drops_before, drops_after));
    if (drops_after <= drops_before)
      fail("DROP_PIXELS did not count the FIFO overflow");

    pix_clock_stop_phase(2);
    fval_pulse_phase();
  endtask

  // FIFO bursts under HOLD, uniform contrast and threshold probe
  task automatic test_burst();
    int bursts [7] = '{0, 1, 17, 64, 130, 200, 255};

    watchdog_us = 6200.0;
    power_up();
    send_frame(0, BASE_FLAT, 0, 18, .blank(16));
    foreach (bursts[i])
      burst_line[bursts[i]] = 1'b1;
    burst_enable = 1'b1;
    send_frame(1, BASE_FLAT, 0, 18);
    send_frame(2, BASE_FLAT | CONTRAST_UNIFORM, 0, 18);
    send_frame(3, BASE_FLAT | CONTRAST_PROBE, 0, 18);
    note($sformatf("%0d HOLD bursts", bursts_done));
    if (bursts_done != 3 * 7)
      fail($sformatf("%0d HOLD bursts, expected 21", bursts_done));
    checkpoint();
  endtask

  // Memory test with faults made from the pins: a capture-mode stay holds every macro enable
  // low while the March runs on, so the macros miss the writes and reads of those cycles.
  // clk cycles from a command's last nibble to the first March operation: the command's action
  // time, then the idle cycles before and after the test enables rise
  localparam int MARCH_LEAD = 20;
  localparam int CAPTURE_ENTRY_CYCLES = 12;
  localparam int LAST_ELEMENT_START = 18432;
  localparam logic [31:0] BIST_RESULT_PASS = 32'h0001_0000;
  localparam logic [31:0] BIST_RESULT_ALL_FAIL = 32'h0001_0FFF;

  task automatic bist_with_capture(input int march_cycle, input int capture_cycles, input bit fails,
                                   input string what);
    longint unsigned request_cycle;
    longint unsigned entry_cycle;
    realtime done_time;
    int bist_cycles;

    note($sformatf("memory test with %0d capture cycles from March cycle %0d: %s", capture_cycles, march_cycle, what));
    command(START_BIST);
    request_cycle = host_last_nibble_cycle;
    bist_requested(STATUS_SETTLE_NS + 12 * clk_period, fails);

    // the request clears the last run's outcome
    #1.2us;
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("1 us after a request bist_done %b bist_fail %b, expected 0 0", bist_done, bist_fail));
    expect_register(REG_BIST_RESULT, 32'h0002_0000, "while the memory test runs");
    expect_register(REG_STATUS, 32'h0000_0004, "while the memory test runs");

    // stay in capture mode over the chosen March cycles
    while (cycle < request_cycle + MARCH_LEAD + march_cycle - CAPTURE_ENTRY_CYCLES)
      @(posedge clk);
    entry_cycle = cycle;
    enter_capture_mode(capture_cycles * 40.0);
    note($sformatf("test_mode high %0d clk cycles after the request (March cycle %0d planned)",
                   cycle - request_cycle, march_cycle));
    if (cycle - entry_cycle > CAPTURE_ENTRY_CYCLES + 4)
      fail($sformatf("capture mode entered %0d clk cycles after its start, more than planned", cycle - entry_cycle));
    repeat (capture_cycles)
      @(posedge clk);
    leave_capture_mode();

    wait_bist_done(done_time);
    bist_cycles = int'(bist_done_cycle - request_cycle);
    note($sformatf("bist_done %0d clk cycles after the request", bist_cycles));
    if (bist_cycles > 25000 || bist_cycles < 20480)
      fail($sformatf("memory test took %0d clk cycles, expected 20,480 to 25,000", bist_cycles));
    #1.2us;
    if (bist_done !== 1'b1 || bist_fail !== fails)
      fail($sformatf("after the memory test bist_done %b bist_fail %b, expected 1 %b", bist_done, bist_fail, fails));
    expect_register(REG_BIST_RESULT, fails ? BIST_RESULT_ALL_FAIL : BIST_RESULT_PASS, what);
    expect_register(REG_STATUS, fails ? 32'h0000_0018 : 32'h0000_0008, what);
  endtask

  // Memory test requested on a rise of scan_en just after a clk edge, with capture stays over
  // the March cycles first_a to last_a and, unless first_b is negative, first_b to last_b. March
  // cycle 0 is the clk edge at which the bank macros take the first write, PIN_MARCH_LEAD edges
  // after the one before the rise, and bist_done follows PIN_RUN_CYCLES edges after that one.
  localparam int PIN_MARCH_LEAD = 16;
  localparam int PIN_RUN_CYCLES = 20506;
  localparam int FAULT_ROWS = 4;
  localparam logic [63:0] ONE_ZERO_WORD = 64'hFFFF_FFBF_FFFF_FFFF;

  task automatic bist_with_stays(input int first_a, input int last_a, input int first_b, input int last_b,
                                 input bit fails, input logic [31:0] result, input string what);
    longint request_edge;
    longint march_edge;
    realtime done_time;
    int bist_cycles;

    note($sformatf("memory test from scan_en, capture over March cycles %0d to %0d%s: %s", first_a, last_a,
                   first_b < 0 ? "" : $sformatf(" and %0d to %0d", first_b, last_b), what));
    stop_host_clock();

    // request, and lower scan_en again before test_mode rises
    @(posedge clk);
    #1;
    scan_en = 1'b1;
    request_edge = cycle;
    march_edge = request_edge + PIN_MARCH_LEAD;
    bist_requested(STATUS_SETTLE_NS, fails);
    repeat (3)
      @(posedge clk);
    #1;
    scan_en = 1'b0;

    capture_on((last_a - first_a + 8) * 40.0, march_edge + first_a);
    capture_off(march_edge + last_a);
    if (first_b >= 0) begin
      while (cycle + 12 < march_edge + first_b)
        @(posedge clk);
      capture_on((last_b - first_b + 8) * 40.0, march_edge + first_b);
      capture_off(march_edge + last_b);
    end
    start_host_clock();

    // the run length confirms the March timing that the stays were placed by
    wait_bist_done(done_time);
    bist_cycles = int'(bist_done_cycle - request_edge);
    note($sformatf("bist_done %0d clk cycles after the scan_en rise", bist_cycles));
    if (bist_cycles != PIN_RUN_CYCLES)
      fail($sformatf("memory test took %0d clk cycles from scan_en, expected %0d", bist_cycles, PIN_RUN_CYCLES));
    #1.2us;
    if (bist_done !== 1'b1 || bist_fail !== fails)
      fail($sformatf("after the memory test bist_done %b bist_fail %b, expected 1 %b", bist_done, bist_fail, fails));
    expect_register(REG_BIST_RESULT, result, what);
    expect_register(REG_STATUS, fails ? 32'h0000_0018 : 32'h0000_0008, what);
  endtask

  task automatic test_bist_faults();
    logic [31:0] frames;
    int cuts;

    watchdog_us = 2000.0;
    power_up();

    // The model macros run March C- in lockstep, and both tile macros run port A, then port B,
    // in lockstep. Cycle 3072 falls in the models' up (r0, w1) and the tiles' down (r0, w1) of
    // port A; cycle 7168 in the models' up (r1, w0) and the tiles' up (r1, w0) of port B. The
    // next element reads every missed write, so all twelve macros fail.
    bist_with_capture(3072, 16, 1'b1, "missed writes of ones");
    bist_with_capture(7168, 16, 1'b1, "missed writes of zeros");

    // From 80 cycles before the last element to 160 into it, the rows whose last write of zeros
    // is missed are read only while the enables are low, so no read returns a wrong word and the
    // run passes. A compare of a read that the macro never made would fail it.
    bist_with_capture(LAST_ELEMENT_START - 80, 240, 1'b0, "missed writes that are never read");
    checkpoint();

    send_frame(0, FEATURES_SCENE, 0, 19, .lines(4), .blank(16));
    checkpoint();

    // Single-bit fault under the ones background. The third run left ones in rows 0 to 39 of
    // every model macro. One line of an initializing frame (VAR_INIT 15) now writes rows 0 to 3
    // of bank 0 with a word whose bit 38 alone is 0 (every mean 4095 but 4031 in lane 2), and
    // rows 4 to 79 with ones. The run skips the E0 and E1 operations of rows 0 to 3, so E2
    // reads that word there and bank 0 is the only model macro that fails. Both tile macros
    // fail as well, because the second stay covers their own E2 operations of port A on rows
    // 256 to 259.
    write_register(REG_MODEL_CFG, 32'h0008_F233);
    read_register(REG_FRAME_COUNT, frames);
    expect_initializing_line(1, frames[7:0]);
    send_frame(1, 0, 0, 19, .lines(1), .word_pixels(1'b1), .model_word(ONE_ZERO_WORD),
               .marked_words(FAULT_ROWS));
    await_packets();
    bist_with_stays(-7, FAULT_ROWS - 1, 2048, 2048 + 2 * FAULT_ROWS - 1, 1'b1, 32'h0001_0C01,
                    "bit 38 low in bank 0 rows 0 to 3");

    // Write-backs in capture mode. One line writes zero words (VAR_INIT 0, means 0) into rows 0
    // to 79 of bank 0. Under HOLD the first pixels of the next frame's line wait in the full
    // sensor FIFO, and they are taken in a capture-mode stay, where the macro enables are held
    // low, so rows 0 to 7 keep those zeros. A run that skips the E0 writes of rows 0 to 300 then
    // reads the zeros that the engine wrote in E1 and passes. The line's packet leaves in the
    // same stay and is checked on res_data[7:4], which carry the odd pixels' labels and the fill.
    write_register(REG_MODEL_CFG, 32'h0008_0233);
    read_register(REG_FRAME_COUNT, frames);
    expect_initializing_line(2, frames[7:0]);
    send_frame(2, 0, 0, 19, .lines(1), .word_pixels(1'b1), .model_word(64'd0));
    await_packets();
    write_register(REG_CONTROL, 32'd1);
    expect_initializing_cut_line(3);
    cuts = cut_lines_seen;
    send_frame(3, 0, 0, 19, .lines(1), .word_pixels(1'b1), .model_word(ONE_ZERO_WORD));
    note("HOLD released in capture mode");
    capture_mode_write(REG_CONTROL, 32'd0, 400);
    await_packets();
    if (cut_lines_seen != cuts + 1)
      fail("no code-7 fill of the line taken in capture mode");
    bist_with_stays(-7, 300, -1, -1, 1'b0, BIST_RESULT_PASS, "write-backs in capture mode lost");
  endtask

`ifdef BENCH_CELL_FAULTS
  // Memory test with one cell of one macro's simulation model stuck for the whole run, so the
  // March writes to it are lost. The simulator cannot force an element of arrays this large, so
  // the cell is written back after every falling clk edge, between the macros' rising-edge
  // accesses. Each case starts from a chip reset and a command packet.
  // The run reaches into the RTL's SRAM models, so it is built only with BENCH_CELL_FAULTS
  // (make bench-cell-faults) and is not one of design.json's bench runs.
  localparam logic [31:0] BIST_RESULT_BANK3 = 32'h0001_0008;
  localparam logic [31:0] BIST_RESULT_TILE1 = 32'h0001_0800;
  int stuck_macro = -1;

  always @(negedge clk) begin
    if (stuck_macro == 3)
      dut.u_core.u_bank3.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[100][5] = 1'b0;
    if (stuck_macro == 11)
      dut.u_core.u_region.u_tile1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[77][9] = 1'b1;
  end

  task automatic bist_with_cell_fault(input int macro, input logic [31:0] result, input string what);
    realtime request_time;
    realtime done_time;
    int bist_cycles;
    logic [31:0] value;

    chip_reset();
    #2us;
    note($sformatf("memory test with %s", what));
    stuck_macro = macro;
    command(START_BIST);
    request_time = host_last_nibble_time;
    bist_requested(STATUS_SETTLE_NS + 12 * clk_period, 1'b1);
    wait_bist_done(done_time);
    bist_cycles = cycles_between(request_time, done_time);
    note($sformatf("bist_done %0d clk cycles after the request", bist_cycles));
    if (bist_cycles > 25000 || bist_cycles < 20480)
      fail($sformatf("memory test took %0d clk cycles, expected 20,480 to 25,000", bist_cycles));
    #1.2us;
    if (bist_done !== 1'b1 || bist_fail !== 1'b1)
      fail($sformatf("after the memory test bist_done %b bist_fail %b, expected 1 1", bist_done, bist_fail));
    read_register(REG_BIST_RESULT, value);
    note($sformatf("BIST_RESULT 0x%08x, fail bits %012b", value, value[11:0]));
    if (value !== result)
      fail($sformatf("BIST_RESULT 0x%08x with %s, expected 0x%08x", value, what, result));
    expect_register(REG_STATUS, 32'h0000_0018, what);
    stuck_macro = -1;
  endtask

  task automatic test_bist_cell_faults();
    watchdog_us = 800.0;
    power_up();
    bist_with_cell_fault(3, BIST_RESULT_BANK3, "bank 3 row 100 bit 5 stuck at 0");
    bist_with_cell_fault(11, BIST_RESULT_TILE1, "tile macro 1 word 77 bit 9 stuck at 1");
  endtask
`endif

  // A frame whose first pixel meets a full FIFO has lost its start of frame, so every later
  // entry of it is dropped: positions never slip after an overflow.
  localparam int FRAME_ENDS = 3;

  task automatic test_overflow_start();
    logic [31:0] taken;
    logic [31:0] dropped;
    int dropped_entries;
    int lost_flags;
    int release_x;
    int release_y;

    watchdog_us = 1500.0;
    power_up();

    note("HOLD in line 10 of frame 0, kept over its end and into frame 1");
    fork
      send_frame(0, 0, 0, 20, .lines(12), .blank(16));
      begin
        wait_sensor(10, 40);
        write_register(REG_CONTROL, 32'd1);
      end
    join
    fork
      send_frame(1, 0, 0, 20, .lines(12));
      begin
        wait_sensor(0, 200);
        write_register(REG_CONTROL, 32'd0);
        release_y = sensor_y;
        release_x = sensor_x;
        note($sformatf("HOLD released in line 0 of frame 1, sensor at x %0d of line %0d", release_x, release_y));
      end
    join
    send_frame(2, 0, 0, 20, .lines(4));
    checkpoint();

    // Every entry taken is a scored pixel, a dropped pixel or a frame end, and DROP_PIXELS
    // adds one for each lost flag. Frame 0's end waits in the full FIFO and carries the flag
    // of the pixels lost under HOLD. The FIFO frees in mid-line, where the pixel that meets
    // the waiting end is lost too, so its successor carries a second flag.
    read_register(REG_PIXELS_TAKEN, taken);
    read_register(REG_DROP_PIXELS, dropped);
    dropped_entries = int'(taken) - labels_scored - FRAME_ENDS;
    lost_flags = int'(dropped) - dropped_entries;
    note($sformatf("PIXELS_TAKEN %0d, DROP_PIXELS %0d, %0d labelled pixels: %0d lost flags",
                   taken, dropped, labels_scored, lost_flags));
    if (release_y != 0 || release_x < 200 || release_x > WIDTH - 24)
      fail($sformatf("HOLD released at x %0d of line %0d, not in mid-line as planned", release_x, release_y));
    if (lost_flags != 2)
      fail($sformatf("%0d lost flags counted, expected 2: one on frame 0's end and one after the pixel that met it",
                     lost_flags));
  endtask

  // uniform sensor step, then a warm cover over 80% of the frame
  localparam int STEP_COUNTS = -200;
  localparam int RECOVERED_PERCENT = 99;
  int recovery_misses = 0;

  // Print every miss past the cap on printed errors, because a drift tracker that does not
  // recover also fails most line checksums before these checks run.
  function automatic void recovery_miss(input string message);
    errors++;
    recovery_misses++;
    $display("ERROR %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void expect_recovered(input int number);
    if (!frame_ended[number])
      recovery_miss($sformatf("no end-of-frame packet of frame %0d", number));
    else if (100 * frame_quiet_labels[number] < RECOVERED_PERCENT * WIDTH * HEIGHT)
      recovery_miss($sformatf("frame %0d has %0d of %0d pixels labelled 0 or 1, fewer than %0d%%", number,
                              frame_quiet_labels[number], WIDTH * HEIGHT, RECOVERED_PERCENT));
  endfunction

  // with a reference frame, the offset must also stay where that frame left it
  function automatic void expect_held(input int number, input int reference = -1);
    if (!frame_ended[number]) begin
      recovery_miss($sformatf("no end-of-frame packet of frame %0d", number));
      return;
    end
    if (!frame_status[number][4])
      recovery_miss($sformatf("frame %0d status 0x%02x, drift offset not held", number, frame_status[number]));
    if (reference < 0)
      return;
    if (!frame_ended[reference])
      recovery_miss($sformatf("no end-of-frame packet of frame %0d", reference));
    else if (frame_offset[number] != frame_offset[reference])
      recovery_miss($sformatf("frame %0d offset %0d, frame %0d left it at %0d", number, frame_offset[number],
                              reference, frame_offset[reference]));
  endfunction

  task automatic test_drift_recovery();
    realtime start;

    watchdog_us = 14000.0;
    power_up();
    track_frames = 1'b1;
    write_register(REG_MODEL_CFG, 32'h0008_2233);

    // initialize, then step every pixel
    send_frame(0, 0, 0, 14, .blank(16));
    for (int frame = 1; frame <= 5; frame++)
      send_frame(frame, 0, STEP_COUNTS, 14);
    checkpoint();

    // cover 80% of the frame for two frames, then take it away
    for (int frame = 6; frame <= 7; frame++)
      send_frame(frame, FEATURE_COVER, STEP_COUNTS, 14);
    send_frame(8, 0, STEP_COUNTS, 14);
    checkpoint();

    // wait for the last end-of-frame packet
    start = $realtime;
    while (!frame_ended[8] && $realtime - start < 100000.0)
      #200ns;

    // judge the labels and end-of-frame fields
    expect_held(1);
    expect_recovered(5);
    expect_held(6, 5);
    expect_held(7, 5);
    expect_recovered(8);
    note($sformatf("drift recovery checks: %0d missed", recovery_misses));

    end_packet_reset_phase(0, STEP_COUNTS);
  endtask

  // ------------------------------------------------------------------
  // pin-level phases that judge their own packets

  // Like wait_sensor, returning just after the drive of pixel x of line y. Each wait on the
  // sensor position adds a trigger that every simulation step evaluates, so the phases poll.
  task automatic poll_sensor(input int y, input int x);
    while (!(sensor_y > y || (sensor_y == y && sensor_x >= x))) begin
      @(posedge pix_clk);
      #(PIX_LAUNCH + 0.01);
    end
  endtask

  // Noumea-TBE interface and behaviour, Host link
  localparam int HOST_ACTION_CYCLES = 12;
  localparam int READBACK_LEAVE_CYCLES = 40;
  localparam real HOST_STOP_NS = 3000.0;
  // Noumea-TBE interface and behaviour, Memory test
  localparam int BIST_RUN_CYCLES = 25000;

  // send a packet, then stop host_clk low after the edge that samples its last nibble
  task automatic host_send_then_stop(input logic [47:0] packet);
    host_claim();
    for (int i = 0; i < 12; i++)
      host_nibble(1'b1, packet[47 - 4 * i -: 4]);
    @(posedge host_clk);
    host_clock_stopped = 1'b1;
    host_last_nibble_time = $realtime;
    host_last_nibble_cycle = cycle;
    #(HOST_LAUNCH);
    host_valid = 1'b0;
    host_data = 4'd0;
  endtask

  task automatic restart_host_clock();
    host_clock_stopped = 1'b0;
    repeat (2)
      @(posedge host_clk);
    host_release();
  endtask

  task automatic host_clock_stop_phase();
    logic [31:0] value;
    realtime sampled;
    realtime done_time;
    int cycles;

    // read of ID
    note("read of ID, host_clk stopped low after the edge that samples the last nibble");
    host_send_then_stop(host_packet(OP_READ, REG_ID, 32'd0));
    sampled = host_last_nibble_time;
    while (readback_addresses.size() == 0 && $realtime - sampled < HOST_STOP_NS)
      @(posedge res_clk);
    if (readback_addresses.size() == 0) begin
      fail($sformatf("host link: no read-back of ID within %0d clk of the edge that samples the read's last nibble, host_clk stopped since; the read must act within %0d clk and its read-back leave within %0d clk more",
                     cycles_between(sampled, $realtime), HOST_ACTION_CYCLES, READBACK_LEAVE_CYCLES));
    end else begin
      cycles = cycles_between(sampled, readback_start_time);
      note($sformatf("read-back of ID leaves %0d clk after the last nibble, host_clk stopped", cycles));
      if (cycles > HOST_ACTION_CYCLES + READBACK_LEAVE_CYCLES)
        fail($sformatf("host link: read-back of ID leaves %0d clk after the edge that samples the read's last nibble, host_clk stopped, more than %0d + %0d",
                       cycles, HOST_ACTION_CYCLES, READBACK_LEAVE_CYCLES));
    end
    restart_host_clock();
    take_readback(REG_ID, value);
    if (value !== CHIP_ID)
      fail($sformatf("read-back of ID with host_clk stopped shows 0x%08x, expected 0x%08x", value, CHIP_ID));

    // memory test command
    note("memory test command, host_clk stopped low after the edge that samples the last nibble");
    host_send_then_stop(host_packet(OP_COMMAND, 8'h00, START_BIST));
    sampled = host_last_nibble_time;
    bist_requested(STATUS_SETTLE_NS + HOST_ACTION_CYCLES * clk_period);
    while (bist_run_open && cycles_between(sampled, $realtime) <= HOST_ACTION_CYCLES + BIST_RUN_CYCLES)
      @(posedge clk);
    if (bist_run_open)
      fail($sformatf("host link: no bist_done within %0d clk of the edge that samples a memory test command's last nibble, host_clk stopped since; the command must act within %0d clk and the run end within %0d clk",
                     cycles_between(sampled, $realtime), HOST_ACTION_CYCLES, BIST_RUN_CYCLES));
    else
      note($sformatf("bist_done %0d clk after the command's last nibble, host_clk stopped", cycles_between(sampled, bist_done_time)));
    restart_host_clock();
    wait_bist_done(done_time);
    #1.2us;
  endtask

  // Noumea-TBE interface and behaviour, Throughput and latency
  localparam int FRAME_END_CYCLES = 2000;
  localparam real PIX_STOP_NS = 30000.0;
  localparam int PIX_STOP_FRAMES = 2;
  localparam int RESTART_BLANK = 4;

  // frames whose pix_clk stops low after the edge that samples pix_fval at 0
  task automatic pix_clock_stop_phase(input int lines);
    logic [31:0] frames_before;
    logic [31:0] frames_after;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    realtime stop_time;
    int ends;
    int cycles;

    own_packets = 1'b1;
    clear_own_packets();
    read_register(REG_FRAME_COUNT, frames_before);
    read_register(REG_DROP_FRAMES, dropped_before);
    for (int frame = 0; frame < PIX_STOP_FRAMES; frame++) begin
      note($sformatf("frame of %0d lines, pix_clk then stopped for %0.0f us", lines, PIX_STOP_NS / 1000.0));
      send_frame(30 + frame, BASE_FLAT, 0, 21, .lines(lines), .blank(frame == 0 ? MIN_FRAME_BLANK : RESTART_BLANK));
      ends = own_end_times.size();
      @(posedge pix_clk);
      pix_clock_stopped = 1'b1;
      stop_time = $realtime;

      // wait out the stop, and judge the end-of-frame packet by its last byte
      while ($realtime - stop_time < PIX_STOP_NS)
        @(posedge clk);
      if (own_end_times.size() == ends) begin
        fail($sformatf("frame end: no end-of-frame packet within %0d clk of the frame's last pixel, pix_clk stopped after the edge that samples pix_fval at 0; the packet must end within %0d clk",
                       cycles_between(last_pixel_time, $realtime), FRAME_END_CYCLES));
      end else begin
        cycles = cycles_between(last_pixel_time, own_end_times[ends]);
        note($sformatf("end-of-frame packet ends %0d clk after the last pixel", cycles));
        if (cycles > FRAME_END_CYCLES)
          fail($sformatf("frame end: end-of-frame packet ends %0d clk after the frame's last pixel, more than %0d",
                         cycles, FRAME_END_CYCLES));
      end
      pix_clock_stopped = 1'b0;
    end

    // a late frame end of the last frame shows up here
    #(10us);
    read_register(REG_FRAME_COUNT, frames_after);
    read_register(REG_DROP_FRAMES, dropped_after);
    note($sformatf("FRAME_COUNT %0d -> %0d, DROP_FRAMES %0d -> %0d", frames_before, frames_after, dropped_before, dropped_after));
    if (dropped_after != dropped_before)
      fail($sformatf("frame end: DROP_FRAMES %0d -> %0d over %0d frames that each had %0.0f us of blanking, more than the least",
                     dropped_before, dropped_after, PIX_STOP_FRAMES, PIX_STOP_NS / 1000.0));
    if (frames_after - frames_before != PIX_STOP_FRAMES)
      fail($sformatf("frame end: %0d end-of-frame packets for %0d frames", frames_after - frames_before, PIX_STOP_FRAMES));
    own_packets = 1'b0;
  endtask

  // Noumea-TBE interface and behaviour, Sensor input: a pix_fval pulse with no pixel starts no
  // frame and gets no packet, and its end-of-frame entry is taken and dropped. Nothing sets a
  // shortest pulse, so pulses of one and two samples are sent.
  localparam int PULSE_SAMPLES [2] = '{1, 2};

  task automatic fval_pulse_phase();
    logic [31:0] taken_before;
    logic [31:0] taken_after;

    own_packets = 1'b1;
    clear_own_packets();
    foreach (PULSE_SAMPLES[i]) begin
      // least frame blanking before and after, so the engine is idle at each reading
      do
        pix_cycle();
      while (sensor_low_cycles < MIN_FRAME_BLANK);
      read_register(REG_PIXELS_TAKEN, taken_before);
      do
        pix_cycle();
      while (sensor_low_cycles < MIN_FRAME_BLANK);

      // the next PULSE_SAMPLES[i] rising pix_clk edges sample pix_fval at 1, with pix_lval low
      pix_fval = 1'b1;
      repeat (PULSE_SAMPLES[i])
        pix_cycle();
      pix_fval = 1'b0;
      do
        pix_cycle();
      while (sensor_low_cycles < MIN_FRAME_BLANK);
      read_register(REG_PIXELS_TAKEN, taken_after);
      note($sformatf("pix_fval pulse of %0d samples with no pixel: PIXELS_TAKEN %0d -> %0d",
                     PULSE_SAMPLES[i], taken_before, taken_after));
      if (taken_after - taken_before != 1)
        fail($sformatf("sensor input: PIXELS_TAKEN +%0d over a pix_fval pulse of %0d samples with no pixel, where its end-of-frame entry makes 1",
                       taken_after - taken_before, PULSE_SAMPLES[i]));
    end
    #(10us);
    if (own_line_y.size() != 0 || own_end_bytes.size() != 0)
      fail($sformatf("sensor input: %0d line and %0d end-of-frame packets for pix_fval pulses with no pixel, where none is due",
                     own_line_y.size(), own_end_bytes.size()));
    own_packets = 1'b0;
  endtask

  // Noumea-TBE interface and behaviour, Result link: every field is the value after the frame's own end-of-frame work
  localparam int END_RESET_LINES = 2;
  // The engine reset acts some 10 clk after its last nibble, so the nibble is placed ahead of the
  // packet's first byte to catch the offset bytes.
  localparam int END_RESET_CYCLES = -3;

  // frame end as the pins see it, when the sensor driver is at pixel x of the last line
  function automatic realtime frame_end_ahead(input int x);
    return $realtime - PIX_LAUNCH + (WIDTH - 1 - x + 3) * pix_period;
  endfunction

  // Engine reset while an incomplete frame's end-of-frame packet is on the link. A frame of the
  // same kind just before gives the fields and the packet's delay after the frame end.
  task automatic end_packet_reset_phase(input int features, input int drift);
    logic [44:0][7:0] reference;
    logic [44:0][7:0] received;
    logic [7:0] expected_byte;
    realtime frame_end;
    realtime delay;
    int reset_cycles;
    int mismatches;
    string text;

    own_packets = 1'b1;
    clear_own_packets();
    note("engine reset during the end-of-frame packet of an incomplete frame");
    fork
      send_frame(90, features, drift, 22, .lines(END_RESET_LINES), .blank(MIN_FRAME_BLANK));
      begin
        poll_sensor(END_RESET_LINES - 1, WIDTH - 41);
        frame_end = frame_end_ahead(WIDTH - 41);
      end
    join
    while (own_end_bytes.size() == 0 && $realtime - frame_end < 20000.0)
      #100ns;
    if (own_end_bytes.size() == 0) begin
      fail("result link: no end-of-frame packet for an incomplete frame");
      own_packets = 1'b0;
      return;
    end
    reference = own_end_bytes[0];
    delay = own_end_starts[0] - frame_end;
    note($sformatf("reference packet: status 0x%02x, offset %0d, first byte %0d clk after the frame end", reference[2],
                   $signed({reference[3], reference[4]}), cycles_between(frame_end, own_end_starts[0])));

    fork
      send_frame(91, features, drift, 22, .lines(END_RESET_LINES));
      begin
        poll_sensor(END_RESET_LINES - 1, WIDTH - 41);
        frame_end = frame_end_ahead(WIDTH - 41);
        command_at(RESET_ENGINE, frame_end + delay + END_RESET_CYCLES * clk_period);
        after_command_reset(RESET_ENGINE);
      end
    join
    while (own_end_bytes.size() < 2 && $realtime - frame_end < 20000.0)
      #100ns;
    expect_alarm_low();
    if (own_end_bytes.size() < 2) begin
      fail("result link: no end-of-frame packet for the frame whose packet met the engine reset");
      own_packets = 1'b0;
      return;
    end
    received = own_end_bytes[1];
    reset_cycles = int'($floor((host_last_nibble_time - own_end_starts[1]) / clk_period + 0.5));
    note($sformatf("engine reset's last nibble %0d clk from the end-of-frame packet's first byte", reset_cycles));

    // every field as the frame end left it, the frame number one on
    mismatches = 0;
    text = "";
    for (int i = 0; i < 45; i++) begin
      expected_byte = (i == 1) ? reference[1] + 8'd1 : reference[i];
      if (received[i] !== expected_byte) begin
        mismatches++;
        text = {text, $sformatf(" byte %0d 0x%02x expected 0x%02x;", i, received[i], expected_byte)};
      end
    end
    if (mismatches != 0)
      fail($sformatf("result link: end-of-frame packet with an engine reset whose last nibble lands %0d clk from its first byte differs from the frame's end-of-frame work in %0d bytes:%s",
                     reset_cycles, mismatches, text));
    else
      note("end-of-frame packet whole after the engine reset");
    own_packets = 1'b0;
  endtask

  // Noumea-TBE interface and behaviour, Resets
  localparam real SLOW_PIX_PERIOD = 200.0;
  localparam int FIRST_PIXEL_RESET_FROM = 8;
  localparam int FIRST_PIXEL_RESET_TO = 25;

  // sample time of the first pixel of each line, as the pins see it
  realtime line_first_pixel_time = 0.0;
  int line_first_pixel_y = -1;
  bit lval_sampled = 1'b0;

  always @(posedge pix_clk) begin
    if (pix_fval && pix_lval && !lval_sampled) begin
      line_first_pixel_time = $realtime;
      line_first_pixel_y = sensor_y;
    end
    lval_sampled = pix_fval && pix_lval;
  end

  // engine reset 8 to 25 clk after a line's first pixel, at 5 MHz
  task automatic first_pixel_reset_round(input int frame, input int lines, input int line, input int lead_cycles);
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    realtime first_pixel;
    int lines_before;
    int ends_before;
    int reset_cycles;
    int dropped;
    int taken;
    int taken_limit;
    int fills;
    bit line_sent;
    bit whole;
    string seen;

    read_register(REG_DROP_PIXELS, dropped_before);
    lines_before = own_line_y.size();
    ends_before = own_end_bytes.size();
    fork
      send_frame(frame, BASE_FLAT, 0, 23, .lines(lines));
      begin
        // Slow pix_clk to 5 MHz just before the line and back after its fourth pixel, to keep the
        // run short. The first pixel of line 0 is sampled two edges after the one that samples
        // pix_fval high, and that of a later line six edges after the last pixel of the line before
        // is driven.
        if (line == 0) begin
          while (sensor_low_cycles < MIN_FRAME_BLANK - 2)
            @(posedge pix_clk);
          pix_period = SLOW_PIX_PERIOD;
          do
            @(posedge pix_clk);
          while (!pix_fval);
          first_pixel = $realtime + 2 * pix_period;
        end else begin
          poll_sensor(line - 1, WIDTH - 4);
          pix_period = SLOW_PIX_PERIOD;
          poll_sensor(line - 1, WIDTH - 1);
          first_pixel = $realtime - PIX_LAUNCH + 6 * pix_period;
        end
        command_at(RESET_ENGINE, first_pixel + lead_cycles * clk_period);
        reset_cycles = cycles_between(line_first_pixel_time, host_last_nibble_time);
        note($sformatf("engine reset %0d clk after the first pixel of line %0d of frame %0d", reset_cycles,
                       line_first_pixel_y, frame));
        if (line_first_pixel_y != line || reset_cycles < FIRST_PIXEL_RESET_FROM || reset_cycles > FIRST_PIXEL_RESET_TO)
          fail($sformatf("engine reset %0d clk after the first pixel of line %0d, planned %0d to %0d clk after that of line %0d",
                         reset_cycles, line_first_pixel_y, FIRST_PIXEL_RESET_FROM, FIRST_PIXEL_RESET_TO, line));
        poll_sensor(line, 3);
        pix_period = PIX_PERIOD;
        after_command_reset(RESET_ENGINE);
      end
    join
    #(10us);
    read_register(REG_DROP_PIXELS, dropped_after);
    dropped = int'(dropped_after - dropped_before);

    // packets of the line that met the reset, and of the frame
    line_sent = 1'b0;
    fills = 0;
    seen = "";
    for (int i = lines_before; i < own_line_y.size(); i++) begin
      seen = {seen, $sformatf(" %0d", own_line_y[i])};
      if (own_line_y[i] == line) begin
        line_sent = 1'b1;
        fills = own_line_fills[i];
      end
    end
    whole = line == 0 && own_line_y.size() - lines_before == lines && own_end_bytes.size() - ends_before == 1;
    note($sformatf("frame %0d: line packets%s, %0d end-of-frame packets, DROP_PIXELS +%0d", frame,
                   seen == "" ? " none" : seen, own_end_bytes.size() - ends_before, dropped));

    // the pixel is either taken and its line filled with code 7, or it comes after the reset
    if (whole) begin
      if (dropped != 0)
        fail($sformatf("resets: frame %0d taken whole after an engine reset at its first pixel, yet DROP_PIXELS +%0d",
                       frame, dropped));
    end else if (line_sent) begin
      // Pixels taken before the reset are discarded with the engine's pipeline and not counted
      // (Noumea-TBE interface and behaviour, Registers), so at least the first pixel is missing
      // from DROP_PIXELS, and at most those sampled until the command acted 12 clk after its nibble.
      taken = (lines - line) * WIDTH - dropped;
      taken_limit = 1 + int'($floor((reset_cycles + 12) * clk_period / SLOW_PIX_PERIOD));
      if (fills != WIDTH || taken < 1 || taken > taken_limit)
        fail($sformatf("resets: code-7 fill of line %0d after an engine reset %0d clk after its first pixel has %0d labels of code 7 and DROP_PIXELS +%0d, expected %0d and +%0d to +%0d",
                       line, reset_cycles, fills, dropped, WIDTH, (lines - line) * WIDTH - taken_limit,
                       (lines - line) * WIDTH - 1));
    end else if (line == 0) begin
      fail($sformatf("resets: engine reset %0d clk after the first pixel of frame %0d gave neither the frame whole nor a code-7 fill of line 0 (line packets:%s, DROP_PIXELS +%0d of %0d pixels)",
                     reset_cycles, frame, seen == "" ? " none" : seen, dropped, lines * WIDTH));
    end else if (dropped != (lines - line) * WIDTH) begin
      fail($sformatf("resets: engine reset %0d clk after the first pixel of line %0d: no packet for the line, and DROP_PIXELS +%0d of its %0d pixels, so a pixel was taken without a code-7 fill",
                     reset_cycles, line, dropped, (lines - line) * WIDTH));
    end
  endtask

  task automatic first_pixel_reset_phase();
    own_packets = 1'b1;
    clear_own_packets();
    note("engine resets at the first pixel of a line, pix_clk at 5 MHz");
    first_pixel_reset_round(50, 3, 0, 12);
    first_pixel_reset_round(51, 3, 2, 16);
    first_pixel_reset_round(52, 3, 0, 19);
    first_pixel_reset_round(53, 3, 2, 24);
    own_packets = 1'b0;
  endtask

  // Result pins against the res_clk rise before them, from rst_n onwards while armed. The check
  // also covers a result link reset, which the pin timing check above leaves out.
  // Noumea-TBE interface and behaviour, Result link: a quarter period after each rising res_clk edge
  localparam real RESULT_CHANGE_TOLERANCE_NS = 0.05;
  bit cut_timing_armed = 1'b0;
  int cut_timing_changes = 0;
  int cut_timing_errors = 0;

  always @(res_data or res_valid) begin
    if (cut_timing_armed && rst_n) begin
      cut_timing_changes++;
      if ($realtime - result_rise_time > clk_period / 2.0 + RESULT_CHANGE_TOLERANCE_NS
          || $realtime - result_rise_time < clk_period / 2.0 - RESULT_CHANGE_TOLERANCE_NS) begin
        cut_timing_errors++;
        if (cut_timing_errors <= 4)
          fail($sformatf("result link: res_valid %b res_data 0x%02x changed %0.3f ns after a rising res_clk edge, %0.3f ns after the last command nibble; expected a quarter period, %0.3f ns",
                         res_valid, res_data, $realtime - result_rise_time, $realtime - host_last_nibble_time,
                         clk_period / 2.0));
      end
    end
  end

  localparam int CUT_RESETS = 8;

  // result link resets, each a little after a line packet's first byte
  task automatic result_cut_phase();
    int resets;
    int started;

    own_packets = 1'b1;
    clear_own_packets();
    note($sformatf("%0d result link resets during line packets, pixels at 60 MHz", CUT_RESETS));
    cut_timing_errors = 0;
    cut_timing_changes = 0;
    resets = 0;
    @(posedge res_clk);
    cut_timing_armed = 1'b1;
    fork
      send_frame(60, BASE_FLAT, 0, 24, .lines(2 * CUT_RESETS + 2), .blank(MIN_FRAME_BLANK));
      begin
        while (resets < CUT_RESETS) begin
          started = line_packets_started;
          while (line_packets_started == started)
            @(posedge res_clk);

          // spread the resets over both clk edges of a clk_res cycle
          repeat (random_range(0, 3))
            @(posedge host_clk);
          command(RESET_RESULT);
          after_command_reset(RESET_RESULT);
          resets++;
          note($sformatf("result link reset %0d in line %0d", resets, sensor_y));
        end
      end
    join
    #(20us);
    cut_timing_armed = 1'b0;
    note($sformatf("%0d result pin changes checked against res_clk, %0d late or early", cut_timing_changes, cut_timing_errors));
    own_packets = 1'b0;
  endtask

  // Noumea-TBE interface and behaviour, Registers: every FIFO entry taken is counted
  int sensor_entries = 0;
  bit fval_sampled = 1'b0;

  always @(posedge pix_clk) begin
    if (rst_n && pix_fval && pix_lval)
      sensor_entries++;
    if (rst_n && fval_sampled && !pix_fval)
      sensor_entries++;
    fval_sampled = pix_fval;
  end

  localparam int COUNT_LINES = 4;

  // engine resets among flowing entries, then PIXELS_TAKEN and DROP_PIXELS once all is idle
  task automatic count_reset_round(input int frame, input int reset_line, input int short_line, input string what);
    logic [31:0] taken_before;
    logic [31:0] taken_after;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int entries;
    int labels;
    int taken;
    int dropped;

    read_register(REG_PIXELS_TAKEN, taken_before);
    read_register(REG_DROP_PIXELS, dropped_before);
    entries = sensor_entries;
    labels = own_labels;
    fork
      send_frame(frame, BASE_FLAT, 0, 25, .lines(COUNT_LINES), .short_line(short_line), .short_length(101));
      begin
        poll_sensor(reset_line, random_range(40, 280));
        note($sformatf("engine reset in line %0d of frame %0d, %s", sensor_y, frame, what));
        command(RESET_ENGINE);
        after_command_reset(RESET_ENGINE);
      end
    join
    send_frame(frame + 1, BASE_FLAT, 0, 25, .lines(COUNT_LINES));
    #(10us);
    read_register(REG_PIXELS_TAKEN, taken_after);
    read_register(REG_DROP_PIXELS, dropped_after);
    entries = sensor_entries - entries;
    labels = own_labels - labels;
    taken = int'(taken_after - taken_before);
    dropped = int'(dropped_after - dropped_before);
    note($sformatf("%0d entries sent, PIXELS_TAKEN +%0d, DROP_PIXELS +%0d, %0d labelled pixels", entries, taken, dropped,
                   labels));
    if (taken != entries)
      fail($sformatf("registers: PIXELS_TAKEN +%0d over two frames with an engine reset %s, where the pins sent %0d FIFO entries",
                     taken, what, entries));
    if (short_line >= 0 && entries - labels - 2 != dropped)
      fail($sformatf("registers: DROP_PIXELS +%0d over two frames with an engine reset %s, where the pins sent %0d FIFO entries, %0d pixels were labelled and 2 entries were frame ends",
                     dropped, what, entries, labels));
  endtask

  task automatic count_reset_phase();
    own_packets = 1'b1;
    clear_own_packets();
    note("engine resets among flowing sensor entries");
    count_reset_round(70, 2, -1, "in mid-line");
    count_reset_round(72, 3, 1, "while the frame cut by a short line is dropped");
    own_packets = 1'b0;
  endtask

  // ------------------------------------------------------------------
  initial begin
    string path;

    // pulse rst_n before the first clock edge, so that asynchronous resets see a falling edge
    #1ps;
    rst_n = 1'b1;
    #1ps;
    rst_n = 1'b0;
    for (int i = 0; i < EXPECTED_WORDS; i++)
      expected[i] = 32'hFFFF_FFFF;
    path = {"tests/cases/", test_name, ".hex"};
`ifdef BENCH_CELL_FAULTS
    // no expected stream file, the run checks BIST_RESULT itself
    if (test_name != "bist_cell_faults")
      $readmemh(path, expected);
`else
    $readmemh(path, expected);
`endif
    note($sformatf("test %s, seed %0d, clk period %0.3f ns, expected stream %s", test_name, seed, clk_period, path));
    case (test_name)
      "workload": test_workload();
      "bist_packet": test_bist(1'b0);
      "bist_pins": test_bist(1'b1);
      "resets_engine": test_resets_engine();
      "resets_sweep": test_resets_sweep();
      "host_errors": test_host_errors();
      "sensor_limits": test_sensor_limits();
      "burst": test_burst();
      "bist_faults": test_bist_faults();
`ifdef BENCH_CELL_FAULTS
      "bist_cell_faults": test_bist_cell_faults();
`endif
      "overflow_start": test_overflow_start();
      "drift_recovery": test_drift_recovery();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
