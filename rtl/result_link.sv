// Result link
module result_link (
  input  logic        clk_core,
  input  logic        result_core_rst_n,
  input  logic        clk_res,
  input  logic        res_rst_n,

  // engine stream: words of four labels, line heads, end of frame
  input  logic        item_valid,
  input  logic [1:0]  item_kind,
  input  logic [15:0] item_data,
  output logic        item_ready,

  // end-of-frame packet contents
  input  logic [15:0] drift_offset,
  output logic [5:0]  alarm_index,
  input  logic [7:0]  alarm_byte,
  input  logic [7:0]  frame_count,
  output logic        count_frame,

  // read-back queue in the host link
  input  logic        readback_pending,
  input  logic [7:0]  readback_address,
  input  logic [31:0] readback_data,
  output logic        readback_take,

  // output registers, clk_res domain
  output logic        res_valid_out,
  output logic [7:0]  res_data_out
);

  import noumea_pkg::*;

  localparam int unsigned QUEUE_DEPTH = 16;
  localparam int unsigned ENTRY_BITS = 18;

  // packet byte counts, last index
  localparam logic [7:0] LINE_LAST = 8'd161;
  localparam logic [7:0] END_LAST = 8'd44;
  localparam logic [7:0] READBACK_LAST = 8'd5;

  // reset release of clk_res may trail the core side by up to six cycles
  localparam logic [2:0] WARMUP_LAST = 3'd7;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_LINE,
    SEND_END,
    SEND_READBACK
  } packet_state_t;

  // item queue
  logic [ENTRY_BITS-1:0] queue_entry [QUEUE_DEPTH];
  logic [3:0]            queue_write_pointer;
  logic [3:0]            queue_read_pointer;
  logic [4:0]            queue_count;
  logic [4:0]            queue_count_next;
  logic                  item_accept;
  logic                  item_store;
  logic                  discarding;
  logic                  head_valid;
  logic [1:0]            head_kind;
  logic [15:0]           head_data;

  // packet sequencer
  logic                  slot;
  logic [2:0]            warmup;
  logic                  step;
  packet_state_t         packet_state;
  packet_state_t         packet_state_next;
  logic [7:0]            byte_index;
  logic [7:0]            byte_index_next;
  logic                  readback_allowed;
  logic                  line_waiting;
  logic                  choose_readback;
  logic [39:0]           readback_shift;
  logic [15:0]           offset_held;
  logic                  next_valid;
  logic [7:0]            next_byte;
  logic                  head_pop;
  logic                  start_readback;
  logic                  start_end;
  logic                  line_done;
  logic                  end_done;
  logic                  alarm_advance;

  // core-side hand-over register
  logic                  send_valid;
  logic [7:0]            send_byte;

  // Accept engine items
  // Words of a line whose head was lost to a reset are taken and dropped
  // until the next line head, so the engine never stalls on them.
  assign item_accept = item_valid & item_ready;
  assign item_store = item_accept & (item_kind != 2'd3) & ~(discarding & (item_kind == ITEM_WORD));

  always_ff @(posedge clk_core or negedge result_core_rst_n) begin
    if (!result_core_rst_n) begin
      discarding <= 1'b1;
    end else if (item_accept && item_kind == ITEM_LINE) begin
      discarding <= 1'b0;
    end
  end

  // Write the queue
  always_ff @(posedge clk_core) begin
    if (item_store) begin
      queue_entry[queue_write_pointer] <= {item_kind, item_data};
    end
  end

  assign queue_count_next = queue_count + 5'(item_store) - 5'(head_pop);

  always_ff @(posedge clk_core or negedge result_core_rst_n) begin
    if (!result_core_rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
      item_ready <= 1'b0;
    end else begin
      if (item_store) begin
        queue_write_pointer <= queue_write_pointer + 4'd1;
      end
      if (head_pop) begin
        queue_read_pointer <= queue_read_pointer + 4'd1;
      end
      queue_count <= queue_count_next;
      item_ready <= (queue_count_next != 5'(QUEUE_DEPTH));
    end
  end

  // Read the head
  assign head_valid = (queue_count != 5'd0);
  assign head_kind = queue_entry[queue_read_pointer][17:16];
  assign head_data = queue_entry[queue_read_pointer][15:0];

  // Pace bytes at the clk_res rate
  // The hand-over register changes on every second core edge and holds for a
  // full clk_res period, so clk_res samples each value exactly once in
  // either phase of the divider.
  always_ff @(posedge clk_core or negedge result_core_rst_n) begin
    if (!result_core_rst_n) begin
      slot <= 1'b0;
      warmup <= '0;
    end else begin
      slot <= ~slot;
      if (warmup != WARMUP_LAST) begin
        warmup <= warmup + 3'd1;
      end
    end
  end

  assign step = slot & (warmup == WARMUP_LAST);

  // Arbitrate at a packet boundary
  assign line_waiting = head_valid & (head_kind == ITEM_LINE);
  assign choose_readback = readback_pending & (readback_allowed | ~line_waiting);

  // Choose the next byte
  always_comb begin
    next_valid = 1'b0;
    next_byte = 8'd0;
    head_pop = 1'b0;
    start_readback = 1'b0;
    start_end = 1'b0;
    line_done = 1'b0;
    end_done = 1'b0;
    alarm_advance = 1'b0;
    packet_state_next = packet_state;
    byte_index_next = byte_index;

    if (step) begin
      case (packet_state)
        SEND_IDLE: begin
          byte_index_next = 8'd1;
          if (choose_readback) begin
            next_valid = 1'b1;
            next_byte = PACKET_READ_BACK;
            start_readback = 1'b1;
            packet_state_next = SEND_READBACK;
          end else if (line_waiting) begin
            next_valid = 1'b1;
            next_byte = PACKET_LINE;
            packet_state_next = SEND_LINE;
          end else if (head_valid && head_kind == ITEM_END_OF_FRAME) begin
            next_valid = 1'b1;
            next_byte = PACKET_END_OF_FRAME;
            start_end = 1'b1;
            packet_state_next = SEND_END;
          end else if (head_valid) begin
            head_pop = 1'b1;
          end
        end

        SEND_LINE: begin
          if (head_valid) begin
            next_valid = 1'b1;
            byte_index_next = byte_index + 8'd1;
            if (byte_index == 8'd1) begin
              next_byte = head_data[7:0];
              head_pop = 1'b1;
            end else if (byte_index[0]) begin
              next_byte = head_data[15:8];
              head_pop = 1'b1;
            end else begin
              next_byte = head_data[7:0];
            end
            if (byte_index == LINE_LAST) begin
              line_done = 1'b1;
              packet_state_next = SEND_IDLE;
            end
          end
        end

        SEND_END: begin
          next_valid = 1'b1;
          byte_index_next = byte_index + 8'd1;
          case (byte_index)
            8'd1: next_byte = frame_count;
            8'd2: next_byte = head_data[7:0];
            8'd3: next_byte = offset_held[15:8];
            8'd4: next_byte = offset_held[7:0];
            default: begin
              next_byte = alarm_byte;
              alarm_advance = 1'b1;
            end
          endcase
          if (byte_index == END_LAST) begin
            head_pop = 1'b1;
            end_done = 1'b1;
            packet_state_next = SEND_IDLE;
          end
        end

        SEND_READBACK: begin
          next_valid = 1'b1;
          next_byte = readback_shift[39:32];
          byte_index_next = byte_index + 8'd1;
          if (byte_index == READBACK_LAST) begin
            packet_state_next = SEND_IDLE;
          end
        end

        default: begin
          packet_state_next = SEND_IDLE;
        end
      endcase
    end
  end

  // Advance the packet
  always_ff @(posedge clk_core or negedge result_core_rst_n) begin
    if (!result_core_rst_n) begin
      packet_state <= SEND_IDLE;
      byte_index <= '0;
      readback_allowed <= 1'b1;
      readback_take <= 1'b0;
      count_frame <= 1'b0;
    end else begin
      packet_state <= packet_state_next;
      byte_index <= byte_index_next;
      readback_take <= start_readback;
      count_frame <= end_done;
      if (start_readback) begin
        readback_allowed <= 1'b0;
      end else if (line_done) begin
        readback_allowed <= 1'b1;
      end
    end
  end

  // Hold packet fields
  // Read-back data is sampled with the packet's first byte. The drift offset
  // is sampled when the end-of-frame item arrives, right after the frame's
  // drift step, because an engine reset clears it while the item waits or
  // its packet is sent.
  always_ff @(posedge clk_core or negedge result_core_rst_n) begin
    if (!result_core_rst_n) begin
      readback_shift <= '0;
      offset_held <= '0;
      alarm_index <= '0;
    end else begin
      if (start_readback) begin
        readback_shift <= {readback_address, readback_data};
      end else if (step && packet_state == SEND_READBACK) begin
        readback_shift <= {readback_shift[31:0], 8'd0};
      end

      if (item_store && item_kind == ITEM_END_OF_FRAME) begin
        offset_held <= drift_offset;
      end

      if (start_end) begin
        alarm_index <= '0;
      end else if (alarm_advance) begin
        alarm_index <= alarm_index + 6'd1;
      end
    end
  end

  // Load the hand-over register
  always_ff @(posedge clk_core or negedge result_core_rst_n) begin
    if (!result_core_rst_n) begin
      send_valid <= 1'b0;
      send_byte <= '0;
    end else if (slot) begin
      send_valid <= next_valid;
      send_byte <= next_byte;
    end
  end

  // Drive the output registers
  always_ff @(posedge clk_res or negedge res_rst_n) begin
    if (!res_rst_n) begin
      res_valid_out <= 1'b0;
      res_data_out <= '0;
    end else begin
      res_valid_out <= send_valid;
      res_data_out <= send_byte;
    end
  end

endmodule
