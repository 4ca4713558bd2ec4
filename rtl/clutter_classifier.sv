// Clutter classifier
module clutter_classifier
  import noumea_pkg::GLINT_CANDIDATES;
  import noumea_pkg::TILE_COLUMNS;
#(
  parameter int unsigned CANDIDATES = GLINT_CANDIDATES
) (
  input  logic        clk_core,
  input  logic        engine_rst_n,
  input  logic        core_rst_n,

  // corrected pixels in raster order
  input  logic        pixel_valid,
  input  logic [8:0]  pixel_x,
  input  logic [7:0]  pixel_y,
  input  logic [15:0] pixel_corrected,

  // frame events
  input  logic        frame_start,
  input  logic        frame_end,
  input  logic        gather_enable,
  input  logic        blobs_clear,

  // configuration
  input  logic [31:0] glint_cfg,
  input  logic        horizon_write,
  input  logic [4:0]  horizon_index,
  input  logic [8:0]  horizon_wdata,
  input  logic [4:0]  horizon_read_index,
  output logic [8:0]  horizon_rdata,

  // labels, two cycles after the pixel
  output logic        pixel_sky,
  output logic        pixel_glint,

  // glint status
  output logic [7:0]  glint_blobs,
  output logic        glint_miss
);

  localparam int unsigned COUNT_BITS = $clog2(CANDIDATES + 1);

  // Horizon table

  logic [8:0] horizon [TILE_COLUMNS];

  // Keep the host copy on the chip reset alone, because the horizon
  // registers must survive an engine reset.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        horizon[column] <= '0;
      end
    end else if (horizon_write && (horizon_index < 5'(TILE_COLUMNS))) begin
      horizon[horizon_index] <= horizon_wdata;
    end
  end

  // read back
  always_comb begin
    horizon_rdata = '0;
    if (horizon_read_index < 5'(TILE_COLUMNS)) begin
      horizon_rdata = horizon[horizon_read_index];
    end
  end

  // Frame copies

  logic [8:0]  frame_horizon [TILE_COLUMNS];
  logic [15:0] glint_level;
  logic [3:0]  glint_margin;

  // copy at frame start
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        frame_horizon[column] <= '0;
      end
      glint_level <= '0;
      glint_margin <= '0;
    end else if (frame_start) begin
      for (int column = 0; column < TILE_COLUMNS; column++) begin
        frame_horizon[column] <= horizon[column];
      end
      glint_level <= glint_cfg[15:0];
      glint_margin <= glint_cfg[19:16];
    end
  end

  // Input stage

  logic [8:0] stage_x;
  logic [7:0] stage_y;
  logic [8:0] stage_x_margin;
  logic [8:0] stage_y_margin;
  logic       stage_hot;
  logic       stage_start;
  logic       stage_end;
  logic       stage_clear;

  // Register x + M and y + M here so the tracker loop holds compares only.
  // x is below 320, so x + M fits in 9 bits.
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      stage_x <= '0;
      stage_y <= '0;
      stage_x_margin <= '0;
      stage_y_margin <= '0;
      stage_hot <= 1'b0;
      stage_start <= 1'b0;
      stage_end <= 1'b0;
      stage_clear <= 1'b0;
    end else begin
      stage_x <= pixel_x;
      stage_y <= pixel_y;
      stage_x_margin <= pixel_x + 9'(glint_margin);
      stage_y_margin <= 9'(pixel_y) + 9'(glint_margin);
      stage_hot <= pixel_valid && gather_enable && (pixel_corrected >= glint_level);
      stage_start <= frame_start;
      stage_end <= frame_end;
      stage_clear <= blobs_clear;
    end
  end

  // Trackers
  //
  // A tracker holds x0, y0 and the reach x1 + M, y1 + M of the current
  // frame's margin. Trackers are taken lowest first and freed only all at
  // once, so the valid bits always form a run from tracker 0.

  logic [CANDIDATES-1:0] tracker_valid;
  logic [8:0]            tracker_x0 [CANDIDATES];
  logic [8:0]            tracker_x1_margin [CANDIDATES];
  logic [7:0]            tracker_y0 [CANDIDATES];
  logic [8:0]            tracker_y1_margin [CANDIDATES];

  logic [CANDIDATES-1:0] match;
  logic [CANDIDATES-1:0] grow;
  logic [CANDIDATES-1:0] first_free;
  logic [CANDIDATES-1:0] allocate;
  logic                  any_match;
  logic                  all_used;
  logic                  tracker_clear;

  assign any_match = |match;
  assign all_used = tracker_valid[CANDIDATES-1];
  assign tracker_clear = stage_start || stage_end;

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_tracker

    // match the hot pixel against the box
    assign match[i] = tracker_valid[i]
                      && (stage_x_margin >= tracker_x0[i])
                      && (stage_x <= tracker_x1_margin[i])
                      && (9'(stage_y) <= tracker_y1_margin[i]);

    // pick the lowest match and the lowest free tracker
    if (i == 0) begin : g_lowest
      assign grow[i] = stage_hot && match[i];
      assign first_free[i] = !tracker_valid[i];
    end else begin : g_higher
      assign grow[i] = stage_hot && match[i] && !(|match[i-1:0]);
      assign first_free[i] = !tracker_valid[i] && tracker_valid[i-1];
    end

    assign allocate[i] = stage_hot && !any_match && first_free[i];

    // update valid bit
    always_ff @(posedge clk_core or negedge engine_rst_n) begin
      if (!engine_rst_n) begin
        tracker_valid[i] <= 1'b0;
      end else if (tracker_clear) begin
        tracker_valid[i] <= 1'b0;
      end else if (allocate[i]) begin
        tracker_valid[i] <= 1'b1;
      end
    end

    // grow or start the box
    always_ff @(posedge clk_core or negedge engine_rst_n) begin
      if (!engine_rst_n) begin
        tracker_x0[i] <= '0;
        tracker_x1_margin[i] <= '0;
        tracker_y0[i] <= '0;
        tracker_y1_margin[i] <= '0;
      end else begin
        if (allocate[i] || (grow[i] && (stage_x < tracker_x0[i]))) begin
          tracker_x0[i] <= stage_x;
        end
        if (allocate[i] || (grow[i] && (stage_x_margin > tracker_x1_margin[i]))) begin
          tracker_x1_margin[i] <= stage_x_margin;
        end
        if (allocate[i]) begin
          tracker_y0[i] <= stage_y;
        end
        if (allocate[i] || grow[i]) begin
          tracker_y1_margin[i] <= stage_y_margin;
        end
      end
    end

  end

  // count trackers in use
  logic [COUNT_BITS-1:0] tracker_count;

  always_comb begin
    tracker_count = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      tracker_count = tracker_count | (first_free[i] ? COUNT_BITS'(i) : '0);
    end
    if (all_used) begin
      tracker_count = COUNT_BITS'(CANDIDATES);
    end
  end

  // count misses
  // The pulse is held through the engine reset, so a miss flagged on the
  // edge before the reset still reaches the counter.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      glint_miss <= 1'b0;
    end else begin
      glint_miss <= stage_hot && !any_match && all_used;
    end
  end

  // Last frame's blobs

  logic [CANDIDATES-1:0] blob_valid;
  logic [8:0]            blob_x0 [CANDIDATES];
  logic [8:0]            blob_x1_margin [CANDIDATES];
  logic [7:0]            blob_y0 [CANDIDATES];
  logic [8:0]            blob_y1_margin [CANDIDATES];
  logic [3:0]            blob_margin;

  // take the trackers at frame end
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      blob_valid <= '0;
    end else if (stage_clear) begin
      blob_valid <= '0;
    end else if (stage_end) begin
      blob_valid <= tracker_valid;
    end
  end

  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        blob_x0[i] <= '0;
        blob_x1_margin[i] <= '0;
        blob_y0[i] <= '0;
        blob_y1_margin[i] <= '0;
      end
      blob_margin <= '0;
    end else if (stage_end) begin
      for (int i = 0; i < CANDIDATES; i++) begin
        blob_x0[i] <= tracker_x0[i];
        blob_x1_margin[i] <= tracker_x1_margin[i];
        blob_y0[i] <= tracker_y0[i];
        blob_y1_margin[i] <= tracker_y1_margin[i];
      end
      blob_margin <= glint_margin;
    end
  end

  // Keep the blob count on the chip reset alone, because it is read back
  // as a register.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      glint_blobs <= '0;
    end else if (stage_end) begin
      glint_blobs <= 8'(tracker_count);
    end
  end

  // Pixel labels

  logic [8:0]            blob_x_margin;
  logic [8:0]            blob_y_margin;
  logic [CANDIDATES-1:0] in_blob;
  logic [4:0]            tile_column;
  logic [8:0]            column_horizon;

  // compare with the margin the blobs were built with
  assign blob_x_margin = stage_x + 9'(blob_margin);
  assign blob_y_margin = 9'(stage_y) + 9'(blob_margin);

  for (genvar i = 0; i < CANDIDATES; i++) begin : g_blob
    assign in_blob[i] = blob_valid[i]
                       && (blob_x0[i] <= stage_x)
                       && (blob_x_margin <= blob_x1_margin[i])
                       && (blob_y0[i] <= stage_y)
                       && (blob_y_margin <= blob_y1_margin[i]);
  end

  // look up the column's horizon
  assign tile_column = stage_x[8:4];

  always_comb begin
    column_horizon = '0;
    if (tile_column < 5'(TILE_COLUMNS)) begin
      column_horizon = frame_horizon[tile_column];
    end
  end

  // register the labels
  always_ff @(posedge clk_core or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      pixel_sky <= 1'b0;
      pixel_glint <= 1'b0;
    end else begin
      pixel_sky <= 9'(stage_y) < column_horizon;
      pixel_glint <= |in_blob;
    end
  end

endmodule
