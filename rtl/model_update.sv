// Model update pipeline
module model_update
  import noumea_pkg::*;
(
  input  logic                            clk_core,
  input  logic                            engine_rst_n,
  input  logic                            core_rst_n,

  // configuration, live
  input  logic [31:0]                     model_cfg,

  // pixel events from the drift tracker
  input  logic                            event_valid,
  input  logic                            event_close_line,
  input  logic                            event_frame_start,
  input  logic                            event_line_start,
  input  logic                            event_pixel,
  input  logic                            event_frame_end,
  input  logic [8:0]                      event_x,
  input  logic [7:0]                      event_y,
  input  logic [15:0]                     event_corrected,
  output logic                            event_take,
  input  logic                            line_begin,
  input  logic [7:0]                      line_begin_y,
  input  logic                            stream_flush,

  // frame control with the drift tracker
  output logic                            frame_start,
  output logic                            drift_start,
  output logic                            frame_end_finish,
  input  logic                            frame_complete,
  input  logic                            frame_end_busy,
  input  logic                            drift_done,
  input  logic                            drift_held,
  input  logic [8:0]                      rate_limit,
  output logic                            residual_valid,
  output logic [13:0]                     residual_sum,
  output logic [2:0]                      residual_count,
  output logic [3:0][11:0]                residual_lanes,
  output logic [3:0]                      counted_lanes,
  output logic [3:0]                      scene_lanes,

  // model banks
  output logic [MODEL_BANKS-1:0]          bank_enable,
  output logic                            bank_write,
  output logic [ROW_BITS-1:0]             bank_row,
  output logic [WORD_BITS-1:0]            bank_wdata,
  input  logic [MODEL_BANKS-1:0][WORD_BITS-1:0] bank_rdata,

  // clutter classifier
  output logic                            pixel_valid,
  output logic [8:0]                      pixel_x,
  output logic [7:0]                      pixel_y,
  output logic [15:0]                     pixel_corrected,
  output logic                            frame_end,
  output logic                            gather_enable,
  output logic                            blobs_clear,
  input  logic                            pixel_sky,
  input  logic                            pixel_glint,

  // region thresholding
  output logic                            lookup_valid,
  output logic [TILE_BITS-1:0]            lookup_tile,
  input  logic [11:0]                     threshold,
  output logic                            word_valid,
  output logic [TILE_BITS-1:0]            word_tile,
  output logic                            word_first_of_segment,
  output logic                            word_last_of_segment,
  output logic                            word_first_line,
  output logic [9:0]                      word_contrast,
  output logic [2:0]                      word_intruders,
  output logic                            frame_end_start,
  output logic                            frame_scored,
  input  logic                            frame_end_done,
  input  logic                            thresholds_valid,
  input  logic                            alarm_any,
  output logic                            thresholds_invalidate,

  // memory test
  input  logic                            bist_finished,
  output logic                            pipeline_idle,

  // result stream
  output logic                            item_valid,
  output logic [1:0]                      item_kind,
  output logic [15:0]                     item_data,
  input  logic                            item_ready,

  output logic                            model_valid
);

  localparam int unsigned QUEUE_DEPTH = 4;
  localparam int unsigned STAGES = 6;
  localparam logic [1:0] ITEM_NONE = 2'd3;
  localparam logic [15:0] FILL_WORD = {4{1'b0, LABEL_NONE}};
  localparam logic [6:0] LAST_WORD = 7'(WORDS_PER_LINE - 1);

  // Locate a word and its tile
  function automatic logic [14:0] word_index(input logic [7:0] line, input logic [6:0] word);
    word_index = {1'b0, line, 6'b000000} + {3'b000, line, 4'b0000} + {8'd0, word};
  endfunction

  function automatic logic [MODEL_BANKS-1:0] bank_select(input logic [3:0] bank_number);
    for (int bank = 0; bank < MODEL_BANKS; bank++) begin
      bank_select[bank] = bank_number == 4'(bank);
    end
  endfunction

  function automatic logic [TILE_BITS-1:0] tile_index(input logic [3:0] tile_row, input logic [4:0] tile_column);
    tile_index = {1'b0, tile_row, 4'b0000} + {3'b000, tile_row, 2'b00} + {4'b0000, tile_column};
  endfunction

  // Frame copies
  logic [2:0]  k_sigma;
  logic [2:0]  alpha;
  logic [3:0]  var_min;
  logic [3:0]  var_init;
  logic        frame_model_valid;
  logic        frame_thresholds_valid;

  // Read parity, high in cycles whose closing edge may launch a read
  logic issue_phase;

  // Gather slots, two words deep
  logic [1:0][3:0][15:0] slot_pixels;
  logic [1:0][6:0]       slot_word;
  logic [1:0][7:0]       slot_line;
  logic                  gather_slot;
  logic                  word_pending;
  logic                  line_open;

  // Tokens of U0 to U5
  logic [STAGES-1:0] token_valid;
  logic [STAGES-1:0] token_line;
  logic [STAGES-1:0] token_slot;
  logic [STAGES-1:0] token_first;

  // Output queue and credits
  logic [QUEUE_DEPTH-1:0][17:0] queue;
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic [2:0] credit_used;
  logic [7:0] line_count;

  // Frame-end sequence
  typedef enum logic [1:0] {
    END_IDLE,
    END_DRAIN,
    END_WORK,
    END_ITEM
  } end_state_t;

  end_state_t end_state;
  logic       region_finished;
  logic       drift_finished;

  // Check for an empty pipeline
  logic drained;
  logic credit_free;

  assign drained = token_valid == '0 && !word_pending && !word_valid && !residual_valid;
  assign credit_free = credit_used != 3'(QUEUE_DEPTH);

  // Accept an event
  logic event_control;
  logic event_ready;
  logic accept_pixel;
  logic word_complete;
  logic [1:0] lane;

  assign event_control = event_close_line || event_frame_start || event_line_start || event_frame_end;
  assign event_ready = credit_free && end_state == END_IDLE && !(event_control && word_pending) && !(event_frame_start && !drained);
  assign event_take = event_valid && event_ready;
  assign lane = event_x[1:0];
  assign accept_pixel = event_take && event_pixel;
  assign word_complete = accept_pixel && lane == 2'd3;

  // Pick the word to issue
  logic       issue_now;
  logic       issue_slot;
  logic [6:0] issue_word;
  logic [7:0] issue_line;
  logic [14:0] issue_index;

  assign issue_now = word_pending || (word_complete && issue_phase);
  assign issue_slot = word_pending ? !gather_slot : gather_slot;
  assign issue_word = word_pending ? slot_word[!gather_slot] : event_x[8:2];
  assign issue_line = word_pending ? slot_line[!gather_slot] : event_y;
  assign issue_index = word_index(issue_line, issue_word);

  // Gather pixels and run the parity flop
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      issue_phase <= 1'b0;
      slot_pixels <= '0;
      slot_word <= '0;
      slot_line <= '0;
      gather_slot <= 1'b0;
      word_pending <= 1'b0;
      line_open <= 1'b0;
    end else begin
      issue_phase <= !issue_phase;

      if (accept_pixel) begin
        slot_pixels[gather_slot][lane] <= event_corrected;
      end

      // Write the word position with the last lane, so it outlives the next word's first lanes
      if (word_complete) begin
        slot_word[gather_slot] <= event_x[8:2];
        slot_line[gather_slot] <= event_y;
        gather_slot <= !gather_slot;
      end

      word_pending <= word_complete && !issue_phase;

      if (event_take && event_line_start) begin
        line_open <= 1'b1;
      end else if (event_take && event_close_line) begin
        line_open <= 1'b0;
      end
    end
  end

  // Shift the tokens
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      token_valid <= '0;
      token_line <= '0;
      token_slot <= '0;
      token_first <= '0;
    end else begin
      token_valid <= {token_valid[STAGES-2:0], issue_now || (event_take && event_line_start)};
      token_line <= {token_line[STAGES-2:0], !issue_now};
      token_slot <= {token_slot[STAGES-2:0], issue_slot};
      token_first <= {token_first[STAGES-2:0], event_frame_start};
    end
  end

  // Feed the clutter classifier one lane per cycle
  logic       feed_active;
  logic       feed_slot;
  logic [1:0] feed_lane;

  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      feed_active <= 1'b0;
      feed_slot <= 1'b0;
      feed_lane <= '0;
      pixel_valid <= 1'b0;
      pixel_x <= '0;
      pixel_y <= '0;
      pixel_corrected <= '0;
    end else if (issue_now) begin
      feed_active <= 1'b1;
      feed_slot <= issue_slot;
      feed_lane <= 2'd1;
      pixel_valid <= 1'b1;
      pixel_x <= {issue_word, 2'd0};
      pixel_y <= issue_line;
      pixel_corrected <= slot_pixels[issue_slot][0];
    end else if (feed_active) begin
      feed_active <= feed_lane != 2'd3;
      feed_lane <= feed_lane + 2'd1;
      pixel_valid <= 1'b1;
      pixel_x[1:0] <= feed_lane;
      pixel_corrected <= slot_pixels[feed_slot][feed_lane];
    end else begin
      pixel_valid <= 1'b0;
    end
  end

  // Capture sky and glint flags two cycles after each lane
  logic [1:0] echo_valid;
  logic [1:0] echo_lane_first;
  logic [1:0] echo_lane;
  logic [2:0] lane_sky;
  logic [2:0] lane_glint;

  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      echo_valid <= '0;
      echo_lane_first <= '0;
      echo_lane <= '0;
      lane_sky <= '0;
      lane_glint <= '0;
    end else begin
      echo_valid <= {echo_valid[0], pixel_valid};
      echo_lane_first <= pixel_x[1:0];
      echo_lane <= echo_lane_first;
      if (echo_valid[1] && echo_lane != 2'd3) begin
        lane_sky[echo_lane] <= pixel_sky;
        lane_glint[echo_lane] <= pixel_glint;
      end
    end
  end

  // Look up the tile threshold at each segment's first word
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      lookup_valid <= 1'b0;
      lookup_tile <= '0;
    end else begin
      lookup_valid <= issue_now && frame_model_valid && issue_word[1:0] == 2'd0;
      if (issue_now) begin
        lookup_tile <= tile_index(issue_line[7:4], issue_word[6:2]);
      end
    end
  end

  // Gather the read data of all banks
  logic [WORD_BITS-1:0] read_data;

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < MODEL_BANKS; bank++) begin
      read_data = read_data | bank_rdata[bank];
    end
  end

  // Multiply every sigma by K once per frame
  logic [15:0][10:0] sigma_multiple;

  always_comb begin
    for (int code = 0; code < 16; code++) begin
      sigma_multiple[code] = 11'(k_sigma) * 11'(sigma_of(4'(code)));
    end
  end

  // Score the four lanes at U4
  logic [3:0][11:0] score_mean;
  logic [3:0][3:0]  score_variance;
  logic [3:0][12:0] score_deviation;
  logic [3:0][3:0]  score_pixel_low;
  logic [3:0]       above_sigma;
  logic [3:0]       below_sigma;
  logic [3:0]       above_k_sigma;
  logic [3:0]       above_threshold;

  for (genvar index = 0; index < 4; index++) begin : g_score
    logic [11:0] mean;
    logic [3:0]  variance;
    logic [11:0] level;
    logic [12:0] rise;
    logic [11:0] fall;
    logic [11:0] contrast;
    logic [7:0]  sigma;
    logic [10:0] k_sigma_value;

    assign mean = read_data[16*index +: 12];
    assign variance = read_data[16*index + 12 +: 4];
    assign level = slot_pixels[token_slot[3]][index][15:4];
    assign sigma = sigma_of(variance);
    assign k_sigma_value = sigma_multiple[variance];

    // Form both differences at once and pick the positive one
    assign rise = {1'b0, level} - {1'b0, mean};
    assign fall = mean - level;
    assign contrast = rise[12] ? fall : rise[11:0];

    always_ff @(posedge clk_core or negedge engine_rst_n) begin
      if (!engine_rst_n) begin
        score_mean[index] <= '0;
        score_variance[index] <= '0;
        score_deviation[index] <= '0;
        score_pixel_low[index] <= '0;
        above_sigma[index] <= 1'b0;
        below_sigma[index] <= 1'b0;
        above_k_sigma[index] <= 1'b0;
        above_threshold[index] <= 1'b0;
      end else if (token_valid[3] && !token_line[3]) begin
        score_mean[index] <= mean;
        score_variance[index] <= variance;
        score_deviation[index] <= rise;
        score_pixel_low[index] <= slot_pixels[token_slot[3]][index][3:0];
        above_sigma[index] <= contrast > {4'd0, sigma};
        below_sigma[index] <= contrast < {4'd0, sigma};
        above_k_sigma[index] <= contrast > {1'b0, k_sigma_value};
        above_threshold[index] <= frame_thresholds_valid && contrast > threshold;
      end
    end
  end

  // Update mean and variance for the write-back at U5
  logic [13:0] round_constant;
  logic [11:0] limit;
  logic [WORD_BITS-1:0] write_data;

  assign round_constant = alpha == 3'd0 ? 14'd0 : 14'd1 << (alpha - 3'd1);

  // An initializing frame runs the same path with no shift and no limit, so the mean lands exactly on q.
  assign limit = frame_model_valid ? {3'b000, rate_limit} : 12'hFFF;

  for (genvar index = 0; index < 4; index++) begin : g_update
    logic signed [13:0] rounded;
    logic signed [13:0] step;
    logic signed [14:0] sum_step;
    logic signed [14:0] sum_high;
    logic signed [14:0] sum_low;
    logic signed [14:0] mean_sum;
    logic [11:0] mean_next;
    logic [3:0]  variance_up;
    logic [3:0]  variance_down;
    logic [3:0]  variance_next;
    logic        foreground;
    logic [11:0] mean;
    logic [3:0]  variance;

    assign mean = score_mean[index];
    assign variance = score_variance[index];
    assign foreground = above_sigma[index] && above_k_sigma[index];

    assign rounded = $signed({score_deviation[index][12], score_deviation[index]}) + $signed(round_constant);
    assign step = rounded >>> alpha;

    // Add the step, the limit and minus the limit in parallel, then select
    assign sum_step = $signed({3'b000, mean}) + $signed({step[13], step});
    assign sum_high = $signed({3'b000, mean}) + $signed({3'b000, limit});
    assign sum_low = $signed({3'b000, mean}) - $signed({3'b000, limit});

    always_comb begin
      if (step > $signed({2'b00, limit})) begin
        mean_sum = sum_high;
      end else if (step < -$signed({2'b00, limit})) begin
        mean_sum = sum_low;
      end else begin
        mean_sum = sum_step;
      end
    end

    always_comb begin
      if (mean_sum[14]) begin
        mean_next = '0;
      end else if (mean_sum[13:12] != 2'b00) begin
        mean_next = '1;
      end else begin
        mean_next = mean_sum[11:0];
      end
    end

    assign variance_up = variance == 4'd15 ? 4'd15 : variance + 4'd1;
    assign variance_down = variance <= var_min ? var_min : variance - 4'd1;

    always_comb begin
      if (above_sigma[index]) begin
        variance_next = variance_up;
      end else if (below_sigma[index]) begin
        variance_next = variance_down;
      end else begin
        variance_next = variance;
      end
    end

    always_comb begin
      if (!frame_model_valid) begin
        write_data[16*index +: 16] = {var_init, mean_next};
      end else if (foreground) begin
        write_data[16*index +: 16] = {variance, mean};
      end else begin
        write_data[16*index +: 16] = {variance_next, mean_next};
      end
    end
  end

  // Launch reads at U0 and write-backs at U5 on the shared bank port
  logic [14:0] write_index;
  logic        write_now;

  assign write_now = token_valid[4] && !token_line[4];
  assign write_index = word_index(slot_line[token_slot[4]], slot_word[token_slot[4]]);

  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      bank_enable <= '0;
      bank_write <= 1'b0;
      bank_row <= '0;
      bank_wdata <= '0;
    end else if (issue_now) begin
      bank_enable <= bank_select(issue_index[14:11]);
      bank_write <= 1'b0;
      bank_row <= issue_index[10:0];
    end else if (write_now) begin
      bank_enable <= bank_select(write_index[14:11]);
      bank_write <= 1'b1;
      bank_row <= write_index[10:0];
      bank_wdata <= write_data;
    end else begin
      bank_enable <= '0;
      bank_write <= 1'b0;
    end
  end

  // Label the four lanes and gather word statistics
  logic [15:0] labels;
  logic [2:0]  intruders;
  logic [9:0]  contrast_sum;
  logic [13:0] residual_word;
  logic [2:0]  background_lanes;
  logic [3:0][7:0]  lane_contrast;
  logic [3:0][11:0] lane_residual;
  logic [3:0]       lane_background;
  logic [3:0]       lane_intruder;
  logic [3:0][11:0] lane_counted_residual;
  logic [3:0]       lane_counted;
  logic [3:0]       lane_scene;

  for (genvar index = 0; index < 4; index++) begin : g_label
    logic        sky;
    logic        glint;
    logic        foreground;
    logic [2:0]  code;
    logic        warm;
    logic [12:0] deviation;
    logic [11:0] magnitude;
    logic signed [16:0] residual;

    // Take the last lane's flags straight from the classifier
    if (index == 3) begin : g_live
      assign sky = pixel_sky;
      assign glint = pixel_glint;
    end else begin : g_held
      assign sky = lane_sky[index];
      assign glint = lane_glint[index];
    end

    assign foreground = above_sigma[index] && above_k_sigma[index];
    assign deviation = score_deviation[index];

    always_comb begin
      if (!frame_model_valid) begin
        code = LABEL_INIT;
      end else if (glint) begin
        code = LABEL_GLINT;
      end else if (sky) begin
        code = LABEL_SKY;
      end else if (!above_sigma[index]) begin
        code = LABEL_BACKGROUND;
      end else if (!above_k_sigma[index]) begin
        code = LABEL_UNCERTAIN;
      end else if (above_threshold[index]) begin
        code = LABEL_INTRUDER;
      end else begin
        code = LABEL_CLUTTER;
      end
    end

    assign warm = frame_model_valid && !deviation[12] && deviation != 13'd0;
    assign labels[4*index +: 4] = {warm, code};
    assign lane_intruder[index] = code == LABEL_INTRUDER;

    // Cap the contrast at 255 for the tile sum
    assign magnitude = deviation[12] ? 12'(-deviation) : deviation[11:0];
    assign lane_contrast[index] = magnitude[11:8] != 4'd0 ? 8'd255 : magnitude[7:0];

    // Residual pc - 16 m is the deviation with the pixel's low bits appended
    assign residual = $signed({deviation, score_pixel_low[index]});
    assign lane_background[index] = frame_model_valid && !foreground && !glint;

    always_comb begin
      if (!lane_background[index]) begin
        lane_residual[index] = '0;
      end else if (residual > 17'sd2047) begin
        lane_residual[index] = 12'h7FF;
      end else if (residual < -17'sd2048) begin
        lane_residual[index] = 12'h800;
      end else begin
        lane_residual[index] = residual[11:0];
      end
    end

    // Clamp the residual of every counted lane
    // Sky stays out of the recovery sums, and glint counts in the scene only.
    assign lane_scene[index] = frame_model_valid && !sky;
    assign lane_counted[index] = lane_scene[index] && !glint;

    always_comb begin
      if (!lane_counted[index]) begin
        lane_counted_residual[index] = '0;
      end else if (residual > 17'sd2047) begin
        lane_counted_residual[index] = 12'h7FF;
      end else if (residual < -17'sd2048) begin
        lane_counted_residual[index] = 12'h800;
      end else begin
        lane_counted_residual[index] = residual[11:0];
      end
    end
  end

  always_comb begin
    intruders = '0;
    contrast_sum = '0;
    residual_word = '0;
    background_lanes = '0;
    for (int index = 0; index < 4; index++) begin
      intruders = intruders + {2'b00, lane_intruder[index]};
      contrast_sum = contrast_sum + {2'b00, lane_contrast[index]};
      residual_word = residual_word + {{2{lane_residual[index][11]}}, lane_residual[index]};
      background_lanes = background_lanes + {2'b00, lane_background[index]};
    end
  end

  // Register word statistics and residuals at U6
  logic       label_now;
  logic [6:0] label_word;
  logic [7:0] label_line;

  assign label_now = token_valid[5] && !token_line[5];
  assign label_word = slot_word[token_slot[5]];
  assign label_line = slot_line[token_slot[5]];

  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      word_valid <= 1'b0;
      word_tile <= '0;
      word_first_of_segment <= 1'b0;
      word_last_of_segment <= 1'b0;
      word_first_line <= 1'b0;
      word_contrast <= '0;
      word_intruders <= '0;
      residual_valid <= 1'b0;
      residual_sum <= '0;
      residual_count <= '0;
      residual_lanes <= '0;
      counted_lanes <= '0;
      scene_lanes <= '0;
    end else begin
      word_valid <= label_now && frame_model_valid;
      residual_valid <= label_now && frame_model_valid;
      if (label_now) begin
        word_tile <= tile_index(label_line[7:4], label_word[6:2]);
        word_first_of_segment <= label_word[1:0] == 2'd0;
        word_last_of_segment <= label_word[1:0] == 2'd3;
        word_first_line <= label_line[3:0] == 4'd0;
        word_contrast <= contrast_sum;
        word_intruders <= intruders;
        residual_sum <= residual_word;
        residual_count <= background_lanes;
        residual_lanes <= lane_counted_residual;
        counted_lanes <= lane_counted;
        scene_lanes <= lane_scene;
      end
    end
  end

  // Queue items in stream order
  logic        push_now;
  logic [17:0] push_item;
  logic [7:0]  next_line_count;
  logic [7:0]  status;
  logic        end_push;
  logic        pop_now;

  assign next_line_count = token_first[5] ? 8'd0 : line_count + 8'd1;
  assign end_push = end_state == END_ITEM && credit_free;
  assign status = {3'b000, frame_complete && drift_held, frame_complete && alarm_any, thresholds_valid, model_valid, frame_complete};

  always_comb begin
    push_now = 1'b1;
    if (label_now) begin
      push_item = {ITEM_WORD, labels};
    end else if (token_valid[5]) begin
      push_item = {ITEM_LINE, 8'd0, next_line_count};
    end else if (end_push) begin
      push_item = {ITEM_END_OF_FRAME, 8'd0, status};
    end else begin
      push_now = 1'b0;
      push_item = {ITEM_NONE, 16'd0};
    end
  end

  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      queue <= '0;
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      credit_used <= '0;
      line_count <= '0;
    end else begin
      if (push_now) begin
        queue[queue_write] <= push_item;
        queue_write <= queue_write + 2'd1;
      end
      if (pop_now) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'b00, push_now} - {2'b00, pop_now};

      // Reserve a queue entry when an item is created, so the fixed-latency pipeline never meets a full queue
      credit_used <= credit_used + {2'b00, (event_take && (event_line_start || word_complete)) || end_push} - {2'b00, pop_now};

      if (token_valid[5] && token_line[5]) begin
        line_count <= next_line_count;
      end
    end
  end

  // Complete every line to 80 words at the output
  logic        stream_line_open;
  logic [6:0]  stream_words;
  logic        engine_running;
  logic        line_owed;
  logic        line_orphaned;
  logic [7:0]  owed_line;
  logic        queue_empty;
  logic [1:0]  head_kind;
  logic        engine_quiet;
  logic        fill_now;
  logic        header_now;
  logic        transfer;

  assign queue_empty = queue_count == 3'd0;
  assign head_kind = queue[queue_read][17:16];
  assign engine_quiet = !line_open && token_valid == '0 && !word_pending;
  assign fill_now = stream_line_open && (queue_empty ? engine_quiet : head_kind != ITEM_WORD);
  assign header_now = line_orphaned && !stream_line_open;
  assign item_valid = fill_now || header_now || !queue_empty;

  always_comb begin
    if (fill_now) begin
      item_kind = ITEM_WORD;
      item_data = FILL_WORD;
    end else if (header_now) begin
      item_kind = ITEM_LINE;
      item_data = {8'd0, owed_line};
    end else begin
      item_kind = head_kind;
      item_data = queue[queue_read][15:0];
    end
  end

  assign transfer = item_valid && item_ready;
  assign pop_now = transfer && !fill_now && !header_now;

  // Mark the engine reset
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      engine_running <= 1'b0;
    end else begin
      engine_running <= 1'b1;
    end
  end

  // Track the line whose head has not reached the result link
  // A line is owed from the edge that takes its first entry until its head
  // leaves. An engine reset in between clears the head on its way, so the
  // head is sent from here and the fill below completes the line. A result
  // link reset drops the claim, because that reset sends no line in progress.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_owed <= 1'b0;
      line_orphaned <= 1'b0;
      owed_line <= '0;
    end else if (stream_flush) begin
      line_owed <= 1'b0;
      line_orphaned <= 1'b0;
    end else begin
      if (line_begin && !line_orphaned) begin
        line_owed <= 1'b1;
        owed_line <= line_begin_y;
      end else if (transfer && item_kind == ITEM_LINE) begin
        line_owed <= 1'b0;
      end

      if (transfer && header_now) begin
        line_orphaned <= 1'b0;
      end else if (line_owed && !engine_running) begin
        line_orphaned <= 1'b1;
      end
    end
  end

  // The stream count survives an engine reset, so the line the result link has open is still filled to 80 words.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stream_line_open <= 1'b0;
      stream_words <= '0;
    end else if (transfer && item_kind == ITEM_LINE) begin
      stream_line_open <= 1'b1;
      stream_words <= '0;
    end else if (transfer && item_kind == ITEM_WORD) begin
      stream_words <= stream_words + 7'd1;
      if (stream_words == LAST_WORD) begin
        stream_line_open <= 1'b0;
      end
    end
  end

  // Copy the configuration and model state at start of frame
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      frame_start <= 1'b0;
      k_sigma <= '0;
      alpha <= '0;
      var_min <= '0;
      var_init <= '0;
      frame_model_valid <= 1'b0;
      frame_thresholds_valid <= 1'b0;
    end else begin
      frame_start <= event_take && event_frame_start;
      if (event_take && event_frame_start) begin
        k_sigma <= model_cfg[2:0];
        if (!model_valid) begin
          alpha <= 3'd0;
        end else if (model_cfg[6:4] == 3'd0) begin
          alpha <= 3'd1;
        end else begin
          alpha <= model_cfg[6:4];
        end
        var_min <= model_cfg[11:8];
        var_init <= model_cfg[15:12];
        frame_model_valid <= model_valid;
        frame_thresholds_valid <= thresholds_valid;
      end
    end
  end

  assign gather_enable = frame_model_valid;

  // Sequence the frame-end work
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      end_state <= END_IDLE;
      region_finished <= 1'b0;
      drift_finished <= 1'b0;
      frame_end_start <= 1'b0;
      frame_end <= 1'b0;
      drift_start <= 1'b0;
      frame_scored <= 1'b0;
      frame_end_finish <= 1'b0;
      model_valid <= 1'b0;
      thresholds_invalidate <= 1'b0;
      blobs_clear <= 1'b0;
    end else begin
      frame_end_start <= 1'b0;
      frame_end <= 1'b0;
      drift_start <= 1'b0;
      frame_end_finish <= 1'b0;

      case (end_state)
        END_IDLE: begin
          if (event_take && event_frame_end) begin
            end_state <= END_DRAIN;
          end
        end

        // Wait for the last write-back and the last residual
        END_DRAIN: begin
          if (drained) begin
            frame_end_start <= 1'b1;
            frame_end <= 1'b1;
            drift_start <= 1'b1;
            frame_scored <= frame_complete && frame_model_valid;
            region_finished <= 1'b0;
            drift_finished <= 1'b0;
            end_state <= END_WORK;
          end
        end

        END_WORK: begin
          if (frame_end_done) begin
            region_finished <= 1'b1;
          end
          if (drift_done) begin
            drift_finished <= 1'b1;
          end
          if (region_finished && drift_finished) begin
            if (frame_complete) begin
              model_valid <= 1'b1;
            end
            end_state <= END_ITEM;
          end
        end

        END_ITEM: begin
          if (credit_free) begin
            frame_end_finish <= 1'b1;
            end_state <= END_IDLE;
          end
        end

        default: begin
          end_state <= END_IDLE;
        end
      endcase

      // Return to initializing after a memory test
      thresholds_invalidate <= bist_finished;
      blobs_clear <= bist_finished;
      if (bist_finished) begin
        model_valid <= 1'b0;
      end
    end
  end

  // Report an empty pipeline to the memory test
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      pipeline_idle <= 1'b0;
    end else begin
      pipeline_idle <= !event_valid && !frame_end_busy && end_state == END_IDLE && drained;
    end
  end

  // Check the bank access rules
  logic read_launched;
  logic checks_off;
  logic [STAGES-1:0] check_settle;

  assign checks_off = !engine_rst_n;
  assign read_launched = bank_enable != '0 && !bank_write;

  // Hold the checks off for the pipeline depth after the engine reset
  // Each check reads the settle register one edge late, because its own start value is unknown on the first edge.
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      check_settle <= '0;
    end else begin
      check_settle <= {check_settle[STAGES-2:0], 1'b1};
    end
  end

  // A read leaves on an even edge, its write-back five edges later on an odd one, and the bank adds one capture edge on each side.
  bank_parity_read: assert property (@(posedge clk_core) disable iff (checks_off)
    $past(check_settle[STAGES-1]) |-> !read_launched || !issue_phase);

  bank_parity_write: assert property (@(posedge clk_core) disable iff (checks_off)
    $past(check_settle[STAGES-1]) |-> !bank_write || issue_phase);

  bank_one_access: assert property (@(posedge clk_core) disable iff (checks_off)
    $past(check_settle[STAGES-1]) |-> !(issue_now && write_now));

  writeback_latency: assert property (@(posedge clk_core) disable iff (checks_off)
    $past(check_settle[STAGES-1]) |-> !$past(read_launched, 5) || (bank_write && bank_enable == $past(bank_enable, 5) && bank_row == $past(bank_row, 5)));

  writeback_has_read: assert property (@(posedge clk_core) disable iff (checks_off)
    $past(check_settle[STAGES-1]) |-> !bank_write || $past(read_launched, 5));

  issue_spacing: assert property (@(posedge clk_core) disable iff (checks_off)
    $past(check_settle[STAGES-1]) |-> !issue_now || !($past(issue_now, 1) || $past(issue_now, 2) || $past(issue_now, 3)));

  lane_order: assert property (@(posedge clk_core) disable iff (checks_off)
    $past(check_settle[STAGES-1]) |-> !label_now || (echo_valid[1] && echo_lane == 2'd3));

  // Mark configuration bits this unit does not use
  logic unused_config;

  assign unused_config = ^{model_cfg[31:16], model_cfg[7], model_cfg[3]};

endmodule
