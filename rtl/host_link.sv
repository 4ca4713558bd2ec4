// Host link and register file
module host_link (
  input  logic        clk_host,
  input  logic        host_rst_n,
  input  logic        host_valid,
  input  logic [3:0]  host_data,

  input  logic        clk_core,
  input  logic        core_rst_n,

  // configuration, live values; the engine copies them at start of frame
  output logic        control_hold,
  output logic [31:0] model_cfg,
  output logic [31:0] drift_cfg,
  output logic [31:0] region_cfg,
  output logic [31:0] glint_cfg,

  // horizon table, held in the clutter classifier
  output logic        horizon_write,
  output logic [4:0]  horizon_index,
  output logic [8:0]  horizon_wdata,
  output logic [4:0]  horizon_read_index,
  input  logic [8:0]  horizon_rdata,

  // command pulses, one clk_core cycle
  output logic        sensor_reset_request,
  output logic        engine_reset_request,
  output logic        result_reset_request,
  output logic        bist_request,

  // read-back queue, popped by the result link
  output logic        readback_pending,
  output logic [7:0]  readback_address,
  output logic [31:0] readback_data,
  input  logic        readback_take,
  input  logic        readback_flush,

  // status
  input  logic        model_valid,
  input  logic        thresholds_valid,
  input  logic        frame_open,
  input  logic        frame_end_busy,
  input  logic        alarm,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [11:0] bist_fail_map,
  input  logic [15:0] drift_offset,
  input  logic [16:0] background_count,
  input  logic [7:0]  glint_blobs,

  // counter increments, one per clk_core cycle
  input  logic        count_taken,
  input  logic        count_wait,
  input  logic        count_drop_pixel,
  input  logic        count_drop_frame,
  input  logic        count_glint_miss,
  input  logic        count_frame,
  output logic [7:0]  frame_count
);

  import noumea_pkg::*;

  localparam logic [3:0] OPCODE_WRITE = 4'h1;
  localparam logic [3:0] OPCODE_READ = 4'h2;
  localparam logic [3:0] OPCODE_COMMAND = 4'h3;

  // writable bits; the rest read 0
  localparam logic [31:0] MODEL_CFG_MASK = 32'h00FF_FF77;
  localparam logic [31:0] DRIFT_CFG_MASK = 32'hFFF1_FFFF;
  localparam logic [31:0] REGION_CFG_MASK = 32'h00FF_3FFF;
  localparam logic [31:0] GLINT_CFG_MASK = 32'h000F_FFFF;

  localparam int unsigned QUEUE_DEPTH = 8;

  // host domain
  logic [3:0]  nibble_count;
  logic [43:0] packet_shift;
  logic [3:0]  check_sum;
  logic [43:0] held_packet;
  logic        held_error;
  logic        held_toggle;

  // crossing and decode
  logic        toggle_synced;
  logic        toggle_seen;
  logic        packet_arrived;
  logic        packet_valid;
  logic        packet_error;
  logic [3:0]  packet_opcode;
  logic [7:0]  packet_address;
  logic [31:0] packet_data;
  logic        is_write;
  logic        is_read;
  logic        is_command;
  logic        is_horizon;
  logic        bad_packet;

  // registers and counters
  logic [31:0] frame_counter;
  logic [31:0] pixels_taken;
  logic [31:0] wait_cycles;
  logic [31:0] drop_pixels;
  logic [31:0] drop_frames;
  logic [31:0] host_errors;
  logic [15:0] glint_misses;
  logic [31:0] status_word;
  logic [31:0] bist_result_word;

  // read-back queue
  logic [7:0]  queue_address [QUEUE_DEPTH];
  logic [2:0]  queue_write_pointer;
  logic [2:0]  queue_read_pointer;
  logic [3:0]  queue_count;
  logic        queue_full;
  logic        queue_push;
  logic        queue_pop;
  logic        queue_overflow;
  logic [2:0]  readback_settle;
  logic [7:0]  readback_index;
  logic [31:0] readback_value;

  // Collect nibbles
  // A packet cut short by host_valid falling clears the framing state here
  // and is passed on as an error, so that no reset touches the crossing.
  // The pins feed this block directly, so a packet is held on the edge that
  // samples its last nibble and needs no further host_clk edge.
  always_ff @(posedge clk_host or negedge host_rst_n) begin
    if (!host_rst_n) begin
      nibble_count <= '0;
      packet_shift <= '0;
      check_sum <= '0;
      held_packet <= '0;
      held_error <= 1'b0;
      held_toggle <= 1'b0;
    end else if (host_valid) begin
      if (nibble_count == 4'd11) begin
        nibble_count <= '0;
        check_sum <= '0;
        held_packet <= packet_shift;
        held_error <= (check_sum != host_data);
        held_toggle <= ~held_toggle;
      end else begin
        nibble_count <= nibble_count + 4'd1;
        packet_shift <= {packet_shift[39:0], host_data};
        check_sum <= check_sum ^ host_data;
      end
    end else if (nibble_count != 4'd0) begin
      nibble_count <= '0;
      check_sum <= '0;
      held_error <= 1'b1;
      held_toggle <= ~held_toggle;
    end
  end

  // Synchronize the packet toggle
  sync_2flop u_packet_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (held_toggle),
    .q     (toggle_synced)
  );

  assign packet_arrived = toggle_synced ^ toggle_seen;

  // Capture the held packet
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      toggle_seen <= 1'b0;
      packet_valid <= 1'b0;
      packet_error <= 1'b0;
      packet_opcode <= '0;
      packet_address <= '0;
      packet_data <= '0;
    end else begin
      toggle_seen <= toggle_synced;
      packet_valid <= packet_arrived;
      if (packet_arrived) begin
        packet_error <= held_error;
        packet_opcode <= held_packet[43:40];
        packet_address <= held_packet[39:32];
        packet_data <= held_packet[31:0];
      end
    end
  end

  // Decode the opcode
  assign is_write = packet_valid & ~packet_error & (packet_opcode == OPCODE_WRITE);
  assign is_read = packet_valid & ~packet_error & (packet_opcode == OPCODE_READ);
  assign is_command = packet_valid & ~packet_error & (packet_opcode == OPCODE_COMMAND);
  assign bad_packet = packet_valid & (packet_error | ~(is_write | is_read | is_command));
  assign is_horizon = (packet_address >= REG_HORIZON_FIRST) & (packet_address <= REG_HORIZON_LAST);

  // Write configuration registers
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      control_hold <= 1'b0;
      model_cfg <= MODEL_CFG_RESET;
      drift_cfg <= DRIFT_CFG_RESET;
      region_cfg <= REGION_CFG_RESET;
      glint_cfg <= GLINT_CFG_RESET;
    end else if (is_write) begin
      case (packet_address)
        REG_CONTROL: control_hold <= packet_data[0];
        REG_MODEL_CFG: model_cfg <= packet_data & MODEL_CFG_MASK;
        REG_DRIFT_CFG: drift_cfg <= packet_data & DRIFT_CFG_MASK;
        REG_REGION_CFG: region_cfg <= packet_data & REGION_CFG_MASK;
        REG_GLINT_CFG: glint_cfg <= packet_data & GLINT_CFG_MASK;
        default: ;
      endcase
    end
  end

  // Forward horizon writes
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      horizon_write <= 1'b0;
      horizon_index <= '0;
      horizon_wdata <= '0;
    end else begin
      horizon_write <= is_write & is_horizon;
      if (is_write && is_horizon) begin
        horizon_index <= 5'(packet_address - REG_HORIZON_FIRST);
        horizon_wdata <= packet_data[8:0];
      end
    end
  end

  // Issue command pulses
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sensor_reset_request <= 1'b0;
      engine_reset_request <= 1'b0;
      result_reset_request <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      sensor_reset_request <= is_command & packet_data[0];
      engine_reset_request <= is_command & packet_data[1];
      result_reset_request <= is_command & packet_data[2];
      bist_request <= is_command & packet_data[3];
    end
  end

  // Queue read requests
  // A flush empties the queue and refuses requests while it lasts.
  assign queue_full = (queue_count == 4'(QUEUE_DEPTH));
  assign queue_push = is_read & ~queue_full & ~readback_flush;
  assign queue_pop = readback_take & (queue_count != 4'd0);
  assign queue_overflow = is_read & queue_full & ~readback_flush;

  always_ff @(posedge clk_core) begin
    if (queue_push) begin
      queue_address[queue_write_pointer] <= packet_address;
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else if (readback_flush) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 3'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  // Settle the head before offering it
  // The head address, the horizon table and the read mux take a cycle each,
  // so a new head is offered three cycles after it appears.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      readback_settle <= '0;
      readback_index <= '0;
    end else begin
      if (readback_flush || readback_take || queue_count == 4'd0) begin
        readback_settle <= '0;
      end else begin
        readback_settle <= {readback_settle[1:0], 1'b1};
      end
      if (queue_count != 4'd0) begin
        readback_index <= queue_address[queue_read_pointer];
      end
    end
  end

  assign readback_pending = readback_settle[2];
  assign readback_address = readback_index;
  assign horizon_read_index = 5'(readback_index - REG_HORIZON_FIRST);

  // Count events
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_counter <= '0;
      pixels_taken <= '0;
      wait_cycles <= '0;
      drop_pixels <= '0;
      drop_frames <= '0;
      host_errors <= '0;
      glint_misses <= '0;
    end else begin
      if (count_frame) begin
        frame_counter <= frame_counter + 32'd1;
      end
      if (count_taken) begin
        pixels_taken <= pixels_taken + 32'd1;
      end
      if (count_wait) begin
        wait_cycles <= wait_cycles + 32'd1;
      end
      if (count_drop_pixel) begin
        drop_pixels <= drop_pixels + 32'd1;
      end
      if (count_drop_frame) begin
        drop_frames <= drop_frames + 32'd1;
      end
      if (bad_packet || queue_overflow) begin
        host_errors <= host_errors + 32'd1;
      end
      if (count_glint_miss && glint_misses != 16'hFFFF) begin
        glint_misses <= glint_misses + 16'd1;
      end
    end
  end

  assign frame_count = frame_counter[7:0];

  // Assemble status words
  assign status_word = {24'd0, alarm, frame_end_busy, frame_open, |bist_fail_map, bist_done,
                        bist_running, thresholds_valid, model_valid};
  assign bist_result_word = {14'd0, bist_running, bist_done, 4'd0, bist_fail_map};

  // Select the read-back value
  always_comb begin
    readback_value = 32'd0;
    if (readback_index >= REG_HORIZON_FIRST && readback_index <= REG_HORIZON_LAST) begin
      readback_value = {23'd0, horizon_rdata};
    end else begin
      case (readback_index)
        REG_ID: readback_value = CHIP_ID;
        REG_CONTROL: readback_value = {31'd0, control_hold};
        REG_STATUS: readback_value = status_word;
        REG_MODEL_CFG: readback_value = model_cfg;
        REG_DRIFT_CFG: readback_value = drift_cfg;
        REG_REGION_CFG: readback_value = region_cfg;
        REG_GLINT_CFG: readback_value = glint_cfg;
        REG_FRAME_COUNT: readback_value = frame_counter;
        REG_DRIFT_OFFSET: readback_value = {{16{drift_offset[15]}}, drift_offset};
        REG_PIXELS_TAKEN: readback_value = pixels_taken;
        REG_WAIT_CYCLES: readback_value = wait_cycles;
        REG_DROP_PIXELS: readback_value = drop_pixels;
        REG_DROP_FRAMES: readback_value = drop_frames;
        REG_HOST_ERRORS: readback_value = host_errors;
        REG_BIST_RESULT: readback_value = bist_result_word;
        REG_GLINT_STATUS: readback_value = {glint_misses, 8'd0, glint_blobs};
        REG_BACKGROUND_COUNT: readback_value = {15'd0, background_count};
        default: readback_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      readback_data <= '0;
    end else begin
      readback_data <= readback_value;
    end
  end

endmodule
