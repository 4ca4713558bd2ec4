// Region thresholding
module region_threshold
  import noumea_pkg::TILES;
(
  input  logic        clk_core,
  input  logic        engine_rst_n,
  input  logic        core_rst_n,
  input  logic        test_mode,

  input  logic [31:0] region_cfg,
  input  logic        frame_start,

  // threshold lookup
  input  logic        lookup_valid,
  input  logic [8:0]  lookup_tile,
  output logic [11:0] threshold,

  // tile statistics, one word of four pixels at a time
  input  logic        word_valid,
  input  logic [8:0]  word_tile,
  input  logic        word_first_of_segment,
  input  logic        word_last_of_segment,
  input  logic        word_first_line,
  input  logic [9:0]  word_contrast,
  input  logic [2:0]  word_intruders,

  // frame-end work
  input  logic        frame_end_start,
  input  logic        frame_scored,
  output logic        frame_end_done,
  output logic        thresholds_valid,
  output logic        alarm_any,
  input  logic        thresholds_invalidate,

  // alarm bits
  input  logic [5:0]  alarm_index,
  output logic [7:0]  alarm_byte,

  // memory test
  input  logic        tile_bist_start,
  output logic        tile_bist_done,
  output logic [1:0]  tile_fail
);

  localparam logic [8:0] LAST_TILE = 9'(TILES - 1);
  localparam logic [5:0] ALARM_BYTES = 6'(TILES / 8);

  // Frame copy of the configuration

  logic [11:0] threshold_base;
  logic [1:0]  threshold_gain;
  logic [7:0]  alarm_minimum;

  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      threshold_base <= '0;
      threshold_gain <= '0;
      alarm_minimum <= '0;
    end else if (frame_start) begin
      threshold_base <= region_cfg[11:0];
      threshold_gain <= region_cfg[13:12];
      alarm_minimum <= region_cfg[23:16];
    end
  end

  // Segment sums

  logic [11:0] segment_sum;
  logic [3:0]  segment_intruders;
  logic [11:0] word_sum;
  logic [4:0]  word_count;

  // Pending segment, held until its write is formed three cycles later.
  logic [11:0] pending_sum;
  logic [4:0]  pending_intruders;
  logic [8:0]  pending_tile;
  logic        pending_first_line;

  assign word_sum = (word_first_of_segment ? 12'd0 : segment_sum) + 12'(word_contrast);
  assign word_count = (word_first_of_segment ? 5'd0 : 5'(segment_intruders)) + 5'(word_intruders);

  // add the word to its segment
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      segment_sum <= '0;
      segment_intruders <= '0;
      pending_sum <= '0;
      pending_intruders <= '0;
      pending_tile <= '0;
      pending_first_line <= 1'b0;
    end else if (word_valid) begin
      if (word_last_of_segment) begin
        pending_sum <= word_sum;
        pending_intruders <= word_count;
        pending_tile <= word_tile;
        pending_first_line <= word_first_line;
      end else begin
        segment_sum <= word_sum;
        segment_intruders <= word_count[3:0];
      end
    end
  end

  // Frame-end sequencer

  typedef enum logic [2:0] {
    END_IDLE,
    END_DRAIN,
    END_READ,
    END_FLUSH,
    END_FINISH
  } end_state_t;

  end_state_t end_state;
  logic [8:0] end_read_tile;
  logic [8:0] end_write_tile;
  logic       end_alarm_enable;
  logic       end_active;
  logic       end_read;
  logic       alarm_found;

  logic       segment_done;
  logic [2:0] read_stage;
  logic       write_stage;
  logic       tile_alarm;
  logic [TILES-1:0] alarm_bits;

  assign segment_done = word_valid && word_last_of_segment;
  assign end_active = (end_state == END_READ) || (end_state == END_FLUSH);
  assign end_read = end_state == END_READ;
  assign write_stage = read_stage[2];

  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      end_state <= END_IDLE;
      end_read_tile <= '0;
      end_write_tile <= '0;
      end_alarm_enable <= 1'b0;
      frame_end_done <= 1'b0;
    end else begin
      frame_end_done <= 1'b0;
      case (end_state)

        // An unscored frame finishes at once with no alarms.
        END_IDLE: begin
          if (frame_end_start) begin
            if (frame_scored) begin
              end_state <= END_DRAIN;
              end_alarm_enable <= thresholds_valid;
            end else begin
              frame_end_done <= 1'b1;
            end
          end
        end

        // let the last segment update leave the macro ports
        END_DRAIN: begin
          if (read_stage == '0 && !segment_done) begin
            end_state <= END_READ;
            end_read_tile <= '0;
            end_write_tile <= '0;
          end
        end

        // read one tile per cycle
        END_READ: begin
          end_read_tile <= end_read_tile + 9'd1;
          if (end_read_tile == LAST_TILE) begin
            end_state <= END_FLUSH;
          end
        end

        // wait for the last threshold write
        END_FLUSH: begin
          if (write_stage && end_write_tile == LAST_TILE) begin
            end_state <= END_FINISH;
          end
        end

        // the macro takes the last write in this cycle
        END_FINISH: begin
          end_state <= END_IDLE;
          frame_end_done <= 1'b1;
        end

        default: begin
          end_state <= END_IDLE;
        end

      endcase

      // step the write tile
      if (end_active && write_stage) begin
        end_write_tile <= end_write_tile + 9'd1;
      end
    end
  end

  // Roles and state
  //
  // statistics_macro accumulates the frame; the other macro holds the
  // thresholds in use. They swap after each scored complete frame.

  logic statistics_macro;

  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      statistics_macro <= 1'b0;
      thresholds_valid <= 1'b0;
      alarm_any <= 1'b0;
      alarm_found <= 1'b0;
    end else begin

      // swap after a scored frame
      if (end_state == END_FINISH) begin
        statistics_macro <= !statistics_macro;
        alarm_any <= alarm_found;
      end

      // track threshold validity
      if (thresholds_invalidate) begin
        thresholds_valid <= 1'b0;
      end else if (end_state == END_FINISH) begin
        thresholds_valid <= 1'b1;
      end

      // gather tile alarms
      if (end_state == END_DRAIN) begin
        alarm_found <= 1'b0;
      end else if (end_active && write_stage && tile_alarm) begin
        alarm_found <= 1'b1;
      end

      if (thresholds_invalidate) begin
        alarm_any <= 1'b0;
      end
    end
  end

  // Collect the alarm bits
  // The bits stay through the engine reset, because the result link reads
  // them while it sends the end-of-frame packet. Every later packet follows
  // frame-end work of its own, which clears or rewrites all of them.
  // An unscored frame clears the alarm bits but leaves alarm_any, which
  // reports the last complete frame. Unscored complete frames occur
  // only after an invalidate, so alarm_any is already 0 for them.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alarm_bits <= '0;
    end else if (thresholds_invalidate) begin
      alarm_bits <= '0;
    end else if (end_state == END_IDLE && frame_end_start && !frame_scored) begin
      alarm_bits <= '0;
    end else if (end_active && write_stage) begin
      // shift in from the top, so tile t lands in bit t
      alarm_bits <= {tile_alarm, alarm_bits[TILES-1:1]};
    end
  end

  // read an alarm byte
  always_comb begin
    alarm_byte = '0;
    if (alarm_index < ALARM_BYTES) begin
      alarm_byte = alarm_bits[8 * alarm_index +: 8];
    end
  end

  // Macro ports

  logic [1:0]  test_busy;
  logic        bist_busy;
  logic        read_request;
  logic [8:0]  read_tile;

  logic [1:0]  read_enable;
  logic [8:0]  read_address [2];
  logic [1:0]  write_enable;
  logic [8:0]  write_address;
  logic [24:0] write_data;
  logic [31:0] tile_a_dout [2];
  logic [31:0] tile_b_dout [2];
  logic [31:0] port_a_data [2];
  logic [31:0] port_b_data [2];

  assign bist_busy = |test_busy;
  assign read_request = (segment_done && !word_first_line) || end_read;
  assign read_tile = end_read ? end_read_tile : word_tile;

  // follow each statistics read to its write
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[1:0], segment_done || end_read};
    end
  end

  // Hold functional enables low during a run, so the macro sees only the
  // collar around its test enable edges.
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      read_enable <= '0;
      read_address[0] <= '0;
      read_address[1] <= '0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        if (1'(macro) == statistics_macro) begin
          read_enable[macro] <= read_request && !bist_busy;
          read_address[macro] <= read_tile;
        end else begin
          read_enable[macro] <= lookup_valid && !bist_busy;
          read_address[macro] <= lookup_tile;
        end
      end
    end
  end

  // Register the outputs with no reset, so an engine reset cannot disturb
  // a compare of the memory test.
  always_ff @(posedge clk_core) begin
    for (int macro = 0; macro < 2; macro++) begin
      port_a_data[macro] <= tile_a_dout[macro];
      port_b_data[macro] <= tile_b_dout[macro];
    end
  end

  // select the threshold macro
  assign threshold = statistics_macro ? port_a_data[0][11:0] : port_a_data[1][11:0];

  // Statistics and thresholds

  logic [24:0] statistics;
  logic [15:0] old_sum;
  logic [8:0]  old_intruders;
  logic [7:0]  sum_high;
  logic [9:0]  scaled;
  logic [12:0] raw_threshold;
  logic [11:0] new_threshold;

  assign statistics = statistics_macro ? port_a_data[1][24:0] : port_a_data[0][24:0];
  assign old_sum = statistics[15:0];
  assign old_intruders = statistics[24:16];
  assign sum_high = old_sum[15:8];

  // T = min(4095, THR_BASE + (S >> 8) (THR_GAIN + 1))
  always_comb begin
    case (threshold_gain)
      2'd0: scaled = 10'(sum_high);
      2'd1: scaled = {1'b0, sum_high, 1'b0};
      2'd2: scaled = 10'(sum_high) + {1'b0, sum_high, 1'b0};
      default: scaled = {sum_high, 2'b00};
    endcase
  end

  assign raw_threshold = 13'(threshold_base) + 13'(scaled);
  assign new_threshold = raw_threshold[12] ? 12'hFFF : raw_threshold[11:0];

  // alarm when N >= max(ALARM_MIN, 1)
  assign tile_alarm = end_alarm_enable
                      && (old_intruders != '0)
                      && (old_intruders >= 9'(alarm_minimum));

  // form the write
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      write_enable <= '0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_enable[0] <= write_stage && !statistics_macro && !bist_busy;
      write_enable[1] <= write_stage && statistics_macro && !bist_busy;
      if (end_active) begin
        write_address <= end_write_tile;
        write_data <= 25'(new_threshold);
      end else if (pending_first_line) begin
        write_address <= pending_tile;
        write_data <= {4'd0, pending_intruders, 4'd0, pending_sum};
      end else begin
        write_address <= pending_tile;
        write_data[24:16] <= old_intruders + 9'(pending_intruders);
        write_data[15:0] <= old_sum + 16'(pending_sum);
      end
    end
  end

  // Memory test collars

  logic [1:0] test_done;
  logic [1:0] bist_enable_a;
  logic [1:0] bist_enable_b;
  logic [1:0] test_access_a;
  logic [1:0] test_access_b;
  logic [1:0] test_write;
  logic [1:0] test_read;
  logic [8:0] test_address [2];
  logic [1:0] test_data;

  tile_memory_test u_tile_test0 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .start         (tile_bist_start),
    .read_data_a   (port_a_data[0]),
    .read_data_b   (port_b_data[0]),
    .bist_enable_a (bist_enable_a[0]),
    .bist_enable_b (bist_enable_b[0]),
    .access_a      (test_access_a[0]),
    .access_b      (test_access_b[0]),
    .write         (test_write[0]),
    .read          (test_read[0]),
    .address       (test_address[0]),
    .data          (test_data[0]),
    .busy          (test_busy[0]),
    .done          (test_done[0]),
    .fail          (tile_fail[0])
  );

  tile_memory_test u_tile_test1 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .start         (tile_bist_start),
    .read_data_a   (port_a_data[1]),
    .read_data_b   (port_b_data[1]),
    .bist_enable_a (bist_enable_a[1]),
    .bist_enable_b (bist_enable_b[1]),
    .access_a      (test_access_a[1]),
    .access_b      (test_access_b[1]),
    .write         (test_write[1]),
    .read          (test_read[1]),
    .address       (test_address[1]),
    .data          (test_data[1]),
    .busy          (test_busy[1]),
    .done          (test_done[1]),
    .fail          (tile_fail[1])
  );

  assign tile_bist_done = &test_done;

  // Tile macros

  logic        access_allowed;
  logic [1:0]  a_enable;
  logic [1:0]  b_enable;
  logic [1:0]  a_test_enable;
  logic [1:0]  b_test_enable;
  logic [1:0]  a_test_access;
  logic [1:0]  b_test_access;

  // Hold every macro enable low in scan, because shifting would
  // otherwise reach the macros.
  assign access_allowed = !test_mode;
  assign a_enable = read_enable & {2{access_allowed}};
  assign b_enable = write_enable & {2{access_allowed}};
  assign a_test_enable = bist_enable_a & {2{access_allowed}};
  assign b_test_enable = bist_enable_b & {2{access_allowed}};
  assign a_test_access = test_access_a & {2{access_allowed}};
  assign b_test_access = test_access_b & {2{access_allowed}};

  sram_512x32 u_tile0 (
    .A_CLK       (clk_core),
    .A_MEN       (a_enable[0]),
    .A_WEN       (1'b0),
    .A_REN       (a_enable[0]),
    .A_ADDR      (read_address[0]),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (tile_a_dout[0]),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk_core),
    .A_BIST_EN   (a_test_enable[0]),
    .A_BIST_MEN  (a_test_access[0]),
    .A_BIST_WEN  (test_write[0]),
    .A_BIST_REN  (test_read[0]),
    .A_BIST_ADDR (test_address[0]),
    .A_BIST_DIN  ({32{test_data[0]}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk_core),
    .B_MEN       (b_enable[0]),
    .B_WEN       (b_enable[0]),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       ({7'd0, write_data}),
    .B_DLY       (1'b1),
    .B_DOUT      (tile_b_dout[0]),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk_core),
    .B_BIST_EN   (b_test_enable[0]),
    .B_BIST_MEN  (b_test_access[0]),
    .B_BIST_WEN  (test_write[0]),
    .B_BIST_REN  (test_read[0]),
    .B_BIST_ADDR (test_address[0]),
    .B_BIST_DIN  ({32{test_data[0]}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  sram_512x32 u_tile1 (
    .A_CLK       (clk_core),
    .A_MEN       (a_enable[1]),
    .A_WEN       (1'b0),
    .A_REN       (a_enable[1]),
    .A_ADDR      (read_address[1]),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (tile_a_dout[1]),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk_core),
    .A_BIST_EN   (a_test_enable[1]),
    .A_BIST_MEN  (a_test_access[1]),
    .A_BIST_WEN  (test_write[1]),
    .A_BIST_REN  (test_read[1]),
    .A_BIST_ADDR (test_address[1]),
    .A_BIST_DIN  ({32{test_data[1]}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk_core),
    .B_MEN       (b_enable[1]),
    .B_WEN       (b_enable[1]),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       ({7'd0, write_data}),
    .B_DLY       (1'b1),
    .B_DOUT      (tile_b_dout[1]),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk_core),
    .B_BIST_EN   (b_test_enable[1]),
    .B_BIST_MEN  (b_test_access[1]),
    .B_BIST_WEN  (test_write[1]),
    .B_BIST_REN  (test_read[1]),
    .B_BIST_ADDR (test_address[1]),
    .B_BIST_DIN  ({32{test_data[1]}}),
    .B_BIST_BM   ({32{1'b1}})
  );

endmodule
