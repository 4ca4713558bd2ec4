// Drift tracker
module drift_tracker
  import noumea_pkg::*;
(
  input  logic        clk_core,
  input  logic        engine_rst_n,
  input  logic        core_rst_n,
  input  logic        sensor_core_rst_n,

  // sensor FIFO output
  input  logic        fifo_valid,
  input  logic [15:0] fifo_pixel,
  input  logic        fifo_sof,
  input  logic        fifo_sol,
  input  logic        fifo_eof,
  input  logic        fifo_lost,
  output logic        fifo_take,

  // configuration, live
  input  logic        control_hold,
  input  logic [31:0] model_cfg,
  input  logic [31:0] drift_cfg,

  // memory test
  input  logic        bist_running,
  input  logic        bist_finished,

  // pixel events to the model update
  output logic        event_valid,
  output logic        event_close_line,
  output logic        event_frame_start,
  output logic        event_line_start,
  output logic        event_pixel,
  output logic        event_frame_end,
  output logic [8:0]  event_x,
  output logic [7:0]  event_y,
  output logic [15:0] event_corrected,
  input  logic        event_take,

  // line start taken from the FIFO, ahead of the event register
  output logic        line_begin,
  output logic [7:0]  line_begin_y,

  // frame control from the model update
  input  logic        frame_start,
  input  logic        drift_start,
  input  logic        frame_end_finish,
  output logic        frame_complete,
  output logic        drift_done,
  output logic        drift_held,
  output logic [8:0]  rate_limit,

  // residuals, one word at a time
  input  logic        residual_valid,
  input  logic [13:0] residual_sum,
  input  logic [2:0]  residual_count,
  input  logic [3:0][11:0] residual_lanes,
  input  logic [3:0]  counted_lanes,
  input  logic [3:0]  scene_lanes,

  // status and counter increments
  output logic        frame_open,
  output logic        frame_end_busy,
  output logic [15:0] drift_offset,
  output logic [16:0] background_count,
  output logic        count_taken,
  output logic        count_wait,
  output logic        count_drop_pixel,
  output logic        count_drop_frame
);

  localparam logic [8:0] COLUMN_LIMIT = 9'(FRAME_WIDTH);
  localparam logic [8:0] LINE_LIMIT = 9'(FRAME_HEIGHT);
  localparam logic [8:0] LAST_LINE = 9'(FRAME_HEIGHT - 1);

  // Input position
  logic        synced;
  logic [8:0]  column;
  logic [8:0]  line_number;

  // Frame copies
  logic [16:0] min_background;
  logic [7:0]  step_limit;
  logic [3:0]  recover_window;

  // Drift state
  logic [15:0] offset;
  logic [8:0]  last_change;
  logic [31:0] residual_total;
  logic [16:0] background_total;
  logic [31:0] total_sum;
  logic [16:0] total_count;
  logic [31:0] window_sum;
  logic [16:0] window_count;
  logic [16:0] scene_count;
  logic [12:0] window_centre;
  logic [16:0] remainder;
  logic [4:0]  iteration;
  logic        negative;
  logic        centre_pass;
  logic [7:0]  drop_pending;

  typedef enum logic [1:0] {
    DRIFT_IDLE,
    DRIFT_MAGNITUDE,
    DRIFT_DIVIDE,
    DRIFT_APPLY
  } drift_state_t;

  drift_state_t drift_state;

  // Take nothing while the engine reset is active
  logic engine_ready;

  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      engine_ready <= 1'b0;
    end else begin
      engine_ready <= 1'b1;
    end
  end

  // Decode the entry at the FIFO head
  logic entry_ready;
  logic entry_frame;
  logic entry_line;
  logic entry_pixel;
  logic in_frame;
  logic line_taken;
  logic line_full;
  logic line_room;
  logic [1:0] partial_pixels;

  assign entry_ready = fifo_valid && engine_ready && !control_hold;
  assign entry_frame = fifo_sof && !fifo_eof && !bist_running;
  assign entry_line = fifo_sol && !fifo_sof && !fifo_eof;
  assign entry_pixel = !fifo_eof;
  assign in_frame = frame_open && synced && !bist_running;
  assign line_taken = !line_number[8];
  assign line_full = column == COLUMN_LIMIT;
  assign partial_pixels = line_taken ? column[1:0] : 2'd0;

  // A line of the frame that ends while it still has room is short
  assign line_room = line_taken && !line_full;

  // Classify the entry against the frame state
  logic head_start;
  logic head_early;
  logic head_end;
  logic head_line;
  logic head_pixel;
  logic head_event;

  assign head_start = entry_frame && !frame_end_busy;
  assign head_early = entry_frame && frame_end_busy;
  assign head_end = fifo_eof && in_frame;
  assign head_line = entry_line && in_frame;
  assign head_pixel = entry_pixel && !fifo_sol && !fifo_sof && in_frame;
  assign head_event = head_start || head_end || (head_line && line_taken) || (head_pixel && line_room);

  // Close the open frame on a memory test, a sensor path reset or a lost entry
  logic event_free;
  logic lost_open;
  logic abandon;

  assign event_free = !event_valid || event_take;
  assign lost_open = entry_ready && fifo_lost && !(fifo_sof && !fifo_eof) && frame_open;
  assign abandon = (bist_running || !synced || lost_open) && frame_open && event_free;

  // Take a dropped entry at once, and wait for the event register otherwise
  // A lost entry in an open frame waits until the abandon has closed the frame.
  assign fifo_take = entry_ready && !lost_open && (head_event ? event_free && !abandon : 1'b1);

  logic take_start;
  logic take_early;
  logic take_end;
  logic take_short;
  logic take_line;
  logic take_pixel;

  assign take_start = fifo_take && head_start;
  assign take_early = fifo_take && head_early;
  assign take_end = fifo_take && head_end && !line_room;
  assign take_short = fifo_take && (head_end || head_line) && line_room;
  assign take_line = fifo_take && head_line;
  assign take_pixel = fifo_take && head_pixel;

  // Advance the line counter, saturating past the frame
  logic [8:0] next_line;

  always_comb begin
    next_line = line_number;
    if (take_start) begin
      next_line = '0;
    end else if (take_line && line_taken) begin
      next_line = line_number + 9'd1;
    end
  end

  // Select what the event carries
  logic start_line;
  logic keep_pixel;
  logic drop_pixel;
  logic close_line;
  logic open_line;

  assign start_line = take_line && !line_room && !next_line[8];
  assign keep_pixel = take_start || start_line || (take_pixel && line_room);
  assign drop_pixel = fifo_take && entry_pixel && !keep_pixel;
  assign close_line = abandon || take_end || take_short || (take_start && frame_open) || (take_line && line_taken);
  assign open_line = take_start || start_line;
  assign line_begin = open_line;
  assign line_begin_y = next_line[7:0];

  // Subtract the drift offset and clamp
  logic signed [17:0] difference;
  logic [15:0] corrected;

  assign difference = $signed({2'b00, fifo_pixel}) - $signed({{2{offset[15]}}, offset});

  always_comb begin
    if (difference[17]) begin
      corrected = '0;
    end else if (difference[16]) begin
      corrected = '1;
    end else begin
      corrected = difference[15:0];
    end
  end

  // Load the event register
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      event_valid <= 1'b0;
      event_close_line <= 1'b0;
      event_frame_start <= 1'b0;
      event_line_start <= 1'b0;
      event_pixel <= 1'b0;
      event_frame_end <= 1'b0;
      event_x <= '0;
      event_y <= '0;
      event_corrected <= '0;
    end else if (abandon || (fifo_take && head_event)) begin
      event_valid <= 1'b1;
      event_close_line <= close_line;
      event_frame_start <= take_start;
      event_line_start <= open_line;
      event_pixel <= keep_pixel;
      event_frame_end <= take_end;
      event_x <= take_pixel ? column : 9'd0;
      event_y <= next_line[7:0];
      event_corrected <= corrected;
    end else if (event_take) begin
      event_valid <= 1'b0;
    end
  end

  // Track frame, line and column
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      frame_open <= 1'b0;
      column <= '0;
      line_number <= LINE_LIMIT;
      frame_complete <= 1'b0;
      frame_end_busy <= 1'b0;
    end else begin
      if (take_start) begin
        frame_open <= 1'b1;
      end else if (take_end || take_short || abandon) begin
        frame_open <= 1'b0;
      end

      if (take_start || take_line) begin
        column <= 9'd1;
      end else if (take_pixel && !line_full) begin
        column <= column + 9'd1;
      end

      line_number <= next_line;

      // Judge by the line count alone, since short lines and lost entries close the frame before its end
      if (take_end) begin
        frame_complete <= line_number == LAST_LINE || line_number[8];
      end

      if (take_end) begin
        frame_end_busy <= 1'b1;
      end else if (frame_end_finish) begin
        frame_end_busy <= 1'b0;
      end
    end
  end

  // Mark a frame cut by the sensor path reset, so the engine abandons it at once
  always_ff @(posedge clk_core or negedge sensor_core_rst_n) begin
    if (!sensor_core_rst_n) begin
      synced <= 1'b0;
    end else if (take_start) begin
      synced <= 1'b1;
    end
  end

  // Spread dropped pixels over single-cycle pulses
  // The pulses and the pending drops stay through the engine reset, so an
  // entry taken on the edge before the reset is still counted.
  logic [2:0] drop_increment;

  assign drop_increment = {2'b00, drop_pixel} + {2'b00, fifo_take && fifo_lost} + (close_line ? {1'b0, partial_pixels} : 3'd0);

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_pending <= '0;
      count_drop_pixel <= 1'b0;
      count_drop_frame <= 1'b0;
      count_taken <= 1'b0;
      count_wait <= 1'b0;
    end else begin
      drop_pending <= drop_pending + {5'b00000, drop_increment} - {7'b0000000, drop_pending != 8'd0};
      count_drop_pixel <= drop_pending != 8'd0;
      count_drop_frame <= take_early;
      count_taken <= fifo_take;
      count_wait <= fifo_valid;
    end
  end

  // Test every counted lane against the window
  // Compare against both bounds instead of forming abs(r - C), which keeps the test to one carry chain after the bounds.
  logic signed [13:0] window_low;
  logic signed [13:0] window_high;
  logic [3:0]         in_window;

  assign window_low = $signed({window_centre[12], window_centre}) - $signed({6'd0, recover_window, 4'b0000});
  assign window_high = $signed({window_centre[12], window_centre}) + $signed({6'd0, recover_window, 4'b0000});

  for (genvar lane = 0; lane < 4; lane++) begin : g_window
    logic signed [13:0] residual;

    assign residual = $signed({{2{residual_lanes[lane][11]}}, residual_lanes[lane]});
    assign in_window[lane] = counted_lanes[lane] && residual >= window_low && residual <= window_high;
  end

  // Add up the word for the total and the window
  logic [13:0] total_word;
  logic [2:0]  total_lanes;
  logic [13:0] window_word;
  logic [2:0]  window_lanes;
  logic [2:0]  scene_word_lanes;

  always_comb begin
    total_word = '0;
    total_lanes = '0;
    window_word = '0;
    window_lanes = '0;
    scene_word_lanes = '0;
    for (int lane = 0; lane < 4; lane++) begin
      scene_word_lanes = scene_word_lanes + {2'b00, scene_lanes[lane]};
      total_word = total_word + {{2{residual_lanes[lane][11]}}, residual_lanes[lane]};
      total_lanes = total_lanes + {2'b00, counted_lanes[lane]};
      if (in_window[lane]) begin
        window_word = window_word + {{2{residual_lanes[lane][11]}}, residual_lanes[lane]};
      end
      window_lanes = window_lanes + {2'b00, in_window[lane]};
    end
  end

  // Stage the word sums for timing
  // The window test and the lane sums fill the residual_valid cycle, so the
  // total and window take each word one cycle after the background sum does.
  // That is still in time, because drift_start waits for a drained pipeline
  // and so comes two or more cycles after the last residual_valid.
  logic        staged_valid;
  logic [13:0] staged_total_sum;
  logic [2:0]  staged_total_count;
  logic [13:0] staged_window_sum;
  logic [2:0]  staged_window_count;
  logic [2:0]  staged_scene_count;

  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      staged_valid <= 1'b0;
      staged_total_sum <= '0;
      staged_total_count <= '0;
      staged_window_sum <= '0;
      staged_window_count <= '0;
      staged_scene_count <= '0;
    end else begin
      staged_valid <= residual_valid;
      if (residual_valid) begin
        staged_total_sum <= total_word;
        staged_total_count <= total_lanes;
        staged_window_sum <= window_word;
        staged_window_count <= window_lanes;
        staged_scene_count <= scene_word_lanes;
      end
    end
  end

  // Accumulate the total and the window
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      total_sum <= '0;
      total_count <= '0;
      window_sum <= '0;
      window_count <= '0;
      scene_count <= '0;
    end else if (frame_start) begin
      total_sum <= '0;
      total_count <= '0;
      window_sum <= '0;
      window_count <= '0;
      scene_count <= '0;
    end else if (staged_valid) begin
      total_sum <= total_sum + {{18{staged_total_sum[13]}}, staged_total_sum};
      total_count <= total_count + {14'd0, staged_total_count};
      window_sum <= window_sum + {{18{staged_window_sum[13]}}, staged_window_sum};
      window_count <= window_count + {14'd0, staged_window_count};
      scene_count <= scene_count + {14'd0, staged_scene_count};
    end
  end

  // Judge the recovery rule
  logic [16:0] window_need;
  logic        background_ready;
  logic        recovery_ready;

  assign window_need = scene_count - {4'd0, scene_count[16:4]};
  assign background_ready = background_total != 17'd0 && background_total >= min_background;
  assign recovery_ready = recover_window != 4'd0 && window_count != 17'd0 && window_count >= min_background && window_count >= window_need;

  // Divide the residual sum by the count
  logic [17:0] trial;
  logic [31:0] quotient;
  logic [7:0]  magnitude;
  logic [8:0]  delta;
  logic [16:0] offset_sum;
  logic [15:0] offset_next;
  logic [12:0] offset_step;
  logic [8:0]  change_size;
  logic [12:0] total_mean;

  assign trial = {remainder, residual_total[31]} - {1'b0, background_total};
  assign quotient = residual_total;
  assign magnitude = (quotient[31:8] != 24'd0 || quotient[7:0] > step_limit) ? step_limit : quotient[7:0];
  assign delta = negative ? -{1'b0, magnitude} : {1'b0, magnitude};
  assign offset_sum = {offset[15], offset} + {{8{delta[8]}}, delta};
  assign change_size = last_change[8] ? -last_change : last_change;

  // The total mean lies within -2048 to 2047, so the low quotient bits hold it.
  assign total_mean = negative ? -{1'b0, quotient[11:0]} : {1'b0, quotient[11:0]};

  always_comb begin
    if (offset_sum[16] != offset_sum[15]) begin
      offset_next = offset_sum[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      offset_next = offset_sum[15:0];
    end
  end

  // Form the applied step from the bound only when the offset saturates, to keep a subtraction off the divider path
  always_comb begin
    if (offset_sum[16] == offset_sum[15]) begin
      offset_step = {{4{delta[8]}}, delta};
    end else if (offset_sum[16]) begin
      offset_step = 13'(16'h8000 - offset);
    end else begin
      offset_step = 13'(16'h7FFF - offset);
    end
  end

  // Accumulate residuals and run the frame-end step
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      drift_state <= DRIFT_IDLE;
      residual_total <= '0;
      background_total <= '0;
      window_centre <= '0;
      remainder <= '0;
      iteration <= '0;
      negative <= 1'b0;
      centre_pass <= 1'b0;
      offset <= '0;
      last_change <= '0;
      min_background <= '0;
      step_limit <= '0;
      recover_window <= '0;
      rate_limit <= '0;
      drift_done <= 1'b0;
      drift_held <= 1'b0;
    end else begin
      drift_done <= 1'b0;

      case (drift_state)
        DRIFT_IDLE: begin
          if (frame_start) begin
            residual_total <= '0;
            background_total <= '0;
            min_background <= drift_cfg[16:0];
            step_limit <= drift_cfg[27:20];
            recover_window <= drift_cfg[31:28];
            // The 4095 cap of the rate limit never binds, because the step limit keeps the change within 255.
            rate_limit <= {1'b0, model_cfg[23:16]} + {5'b00000, change_size[7:4]};
          end else if (residual_valid) begin
            residual_total <= residual_total + {{18{residual_sum[13]}}, residual_sum};
            background_total <= background_total + {14'd0, residual_count};
          end

          // A zero count never reaches the divider, even with a zero minimum, to avoid a division by zero.
          if (drift_start) begin
            drift_held <= 1'b0;
            if (!frame_complete) begin
              drift_done <= 1'b1;
            end else if (background_ready) begin
              drift_state <= DRIFT_MAGNITUDE;
            end else if (recovery_ready) begin
              residual_total <= window_sum;
              background_total <= window_count;
              drift_state <= DRIFT_MAGNITUDE;

              // Cap the step at the window's half width
              // A larger step would move the centre out of reach of residuals held at their clamp.
              if (step_limit > {recover_window, 4'b0000}) begin
                step_limit <= {recover_window, 4'b0000};
              end
            end else begin
              last_change <= '0;
              drift_held <= 1'b1;
              window_centre <= '0;

              // Divide the total for the next centre
              if (total_count == 17'd0) begin
                drift_done <= 1'b1;
              end else begin
                residual_total <= total_sum;
                background_total <= total_count;
                centre_pass <= 1'b1;
                drift_state <= DRIFT_MAGNITUDE;
              end
            end
          end
        end

        DRIFT_MAGNITUDE: begin
          negative <= residual_total[31];
          residual_total <= residual_total[31] ? -residual_total : residual_total;
          remainder <= '0;
          iteration <= 5'd31;
          drift_state <= DRIFT_DIVIDE;
        end

        DRIFT_DIVIDE: begin
          if (!trial[17]) begin
            remainder <= trial[16:0];
          end else begin
            remainder <= {remainder[15:0], residual_total[31]};
          end
          residual_total <= {residual_total[30:0], !trial[17]};
          iteration <= iteration - 5'd1;
          if (iteration == 5'd0) begin
            drift_state <= DRIFT_APPLY;
          end
        end

        // Apply the step, then divide the total for the next centre
        // The centre holds the applied step until the total mean is known, to avoid keeping the old offset.
        // A frame of sky alone can pass the background rule with a total count of 0, and then takes a mean of 0.
        DRIFT_APPLY: begin
          if (!centre_pass && total_count == 17'd0) begin
            offset <= offset_next;
            last_change <= delta;
            window_centre <= -offset_step;
            drift_done <= 1'b1;
            drift_state <= DRIFT_IDLE;
          end else if (!centre_pass) begin
            offset <= offset_next;
            last_change <= delta;
            window_centre <= offset_step;
            residual_total <= total_sum;
            background_total <= total_count;
            centre_pass <= 1'b1;
            drift_state <= DRIFT_MAGNITUDE;
          end else begin
            window_centre <= total_mean - window_centre;
            centre_pass <= 1'b0;
            drift_done <= 1'b1;
            drift_state <= DRIFT_IDLE;
          end
        end

        default: begin
          drift_state <= DRIFT_IDLE;
        end
      endcase

      // Return to a zero offset when the model initializes after a memory test
      if (bist_finished) begin
        offset <= '0;
        last_change <= '0;
        window_centre <= '0;
      end
    end
  end

  // Keep the count of the last complete frame across engine resets
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      background_count <= '0;
    end else if (drift_start && frame_complete && drift_state == DRIFT_IDLE) begin
      background_count <= background_total;
    end
  end

  assign drift_offset = offset;

  // Mark bits this unit does not use
  logic unused_bits;

  assign unused_bits = ^{model_cfg[31:24], model_cfg[15:0], drift_cfg[19:17], change_size[8], change_size[3:0]};

endmodule
