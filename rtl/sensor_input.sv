// Sensor input and pixel FIFO
module sensor_input (
  input  logic        clk_pix,
  input  logic        pix_rst_n,
  input  logic        pix_fval,
  input  logic        pix_lval,
  input  logic [15:0] pix_data,

  input  logic        clk_core,
  input  logic        sensor_core_rst_n,

  // FIFO output, core domain; an entry leaves when fifo_take is 1
  output logic        fifo_valid,
  output logic [15:0] fifo_pixel,
  output logic        fifo_sof,
  output logic        fifo_sol,
  output logic        fifo_eof,
  output logic        fifo_lost,
  input  logic        fifo_take
);

  import noumea_pkg::SENSOR_FIFO_DEPTH;

  localparam int unsigned INDEX_BITS = $clog2(SENSOR_FIFO_DEPTH);
  localparam int unsigned POINTER_BITS = INDEX_BITS + 1;
  localparam int unsigned ENTRY_BITS = 20;

  // entry fields
  localparam int unsigned ENTRY_SOF = 16;
  localparam int unsigned ENTRY_SOL = 17;
  localparam int unsigned ENTRY_EOF = 18;
  localparam int unsigned ENTRY_LOST = 19;

  logic                    fval_in;
  logic                    lval_in;
  logic [15:0]             data_in;
  logic                    fval_last;
  logic                    frame_active;
  logic                    frame_active_next;
  logic                    frame_has_pixel;
  logic                    line_has_pixel;
  logic                    eof_pending;
  logic                    lost_pending;
  logic                    pixel_event;
  logic                    pixel_first;
  logic                    eof_event;
  logic                    eof_slot;
  logic                    write_eof;
  logic                    write_pixel;
  logic                    write_enable;
  logic                    write_storage;
  logic [ENTRY_BITS-1:0]   write_entry;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_step;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_step;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic                    fifo_full;

  logic [ENTRY_BITS-1:0]   storage [SENSOR_FIFO_DEPTH];

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    fifo_empty;
  logic                    output_load;
  logic [ENTRY_BITS-1:0]   read_entry;

  // Register the pins
  // fval_in and fval_last come out of reset high, so a frame that is already
  // running when the reset ends is ignored until pix_fval has been seen low.
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      fval_in <= 1'b1;
      lval_in <= 1'b0;
      data_in <= '0;
      fval_last <= 1'b1;
    end else begin
      fval_in <= pix_fval;
      lval_in <= pix_lval;
      data_in <= pix_data;
      fval_last <= fval_in;
    end
  end

  // Detect frame, pixels and frame end
  // The frame end is taken from pix_fval on the edge that samples it low, so
  // its entry needs no further pix_clk edge. It ends the frame open as of the
  // last registered sample, so a pulse of one sample ends too. Only that
  // edge's write enable, pointer step and flags depend on the pin.
  assign frame_active_next = fval_in & (frame_active | ~fval_last);
  assign pixel_event = frame_active_next & lval_in;
  assign eof_event = frame_active_next & ~pix_fval;

  // Choose the entry; a pending frame end goes first
  // A pixel sampled on the edge before the frame end goes ahead of it.
  assign pixel_first = pixel_event & ~eof_pending;
  assign eof_slot = ~fifo_full & ~pixel_first;
  assign write_pixel = pixel_first & ~fifo_full;
  assign write_eof = eof_slot & (eof_pending | eof_event);
  assign write_enable = write_pixel | write_eof;

  // Fill the free slot with a frame end whenever no pixel is written
  // The slot is not yet readable, so the pin only has to advance the pointer.
  assign write_storage = ~fifo_full;

  assign write_entry[15:0] = pixel_first ? data_in : 16'd0;
  assign write_entry[ENTRY_SOF] = pixel_first & ~frame_has_pixel;
  assign write_entry[ENTRY_SOL] = pixel_first & ~line_has_pixel;
  assign write_entry[ENTRY_EOF] = ~pixel_first;
  assign write_entry[ENTRY_LOST] = lost_pending;

  // Track flags until an entry carries them
  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      frame_active <= 1'b0;
      frame_has_pixel <= 1'b0;
      line_has_pixel <= 1'b0;
      eof_pending <= 1'b0;
      lost_pending <= 1'b0;
    end else begin
      frame_active <= frame_active_next & pix_fval;

      // Mark the starts as taken by lost pixels too
      // A start of frame or line that meets a full FIFO is lost with its
      // pixel, and the next entry must not carry it, or positions slip.
      if (!frame_active_next) begin
        frame_has_pixel <= 1'b0;
      end else if (pixel_event) begin
        frame_has_pixel <= 1'b1;
      end

      if (!lval_in) begin
        line_has_pixel <= 1'b0;
      end else if (pixel_event) begin
        line_has_pixel <= 1'b1;
      end

      if (write_eof) begin
        eof_pending <= 1'b0;
      end else if (eof_event) begin
        eof_pending <= 1'b1;
      end

      if (pixel_event && !write_pixel) begin
        lost_pending <= 1'b1;
      end else if (write_enable) begin
        lost_pending <= 1'b0;
      end
    end
  end

  // Write the storage
  always_ff @(posedge clk_pix) begin
    if (write_storage) begin
      storage[write_binary[INDEX_BITS-1:0]] <= write_entry;
    end
  end

  // Advance the write pointer
  // Both pointers are formed one step ahead, so that write_enable only selects.
  assign write_binary_step = write_binary + POINTER_BITS'(1);
  assign write_gray_step = write_binary_step ^ (write_binary_step >> 1);

  always_ff @(posedge clk_pix or negedge pix_rst_n) begin
    if (!pix_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_step;
      write_gray <= write_gray_step;
    end
  end

  // Compare with the read pointer
  assign fifo_full = (write_gray == {~read_gray_synced[POINTER_BITS-1:POINTER_BITS-2],
                                     read_gray_synced[POINTER_BITS-3:0]});

  // Synchronize the pointers
  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_pointer_sync
    sync_2flop u_read_sync (
      .clk   (clk_pix),
      .rst_n (pix_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_synced[bit_index])
    );

    sync_2flop u_write_sync (
      .clk   (clk_core),
      .rst_n (sensor_core_rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_synced[bit_index])
    );
  end

  // Refill the output register
  assign fifo_empty = (read_gray == write_gray_synced);
  assign output_load = ~fifo_empty & (~fifo_valid | fifo_take);
  assign read_entry = storage[read_binary[INDEX_BITS-1:0]];
  assign read_binary_next = read_binary + POINTER_BITS'(output_load);

  always_ff @(posedge clk_core or negedge sensor_core_rst_n) begin
    if (!sensor_core_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge clk_core or negedge sensor_core_rst_n) begin
    if (!sensor_core_rst_n) begin
      fifo_valid <= 1'b0;
      fifo_pixel <= '0;
      fifo_sof <= 1'b0;
      fifo_sol <= 1'b0;
      fifo_eof <= 1'b0;
      fifo_lost <= 1'b0;
    end else if (output_load) begin
      fifo_valid <= 1'b1;
      fifo_pixel <= read_entry[15:0];
      fifo_sof <= read_entry[ENTRY_SOF];
      fifo_sol <= read_entry[ENTRY_SOL];
      fifo_eof <= read_entry[ENTRY_EOF];
      fifo_lost <= read_entry[ENTRY_LOST];
    end else if (fifo_take) begin
      fifo_valid <= 1'b0;
    end
  end

endmodule
