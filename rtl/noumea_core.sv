// Noumea core
module noumea_core
  import noumea_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        pix_clk,
  input  logic        pix_fval,
  input  logic        pix_lval,
  input  logic [15:0] pix_data,
  input  logic        host_clk,
  input  logic        host_valid,
  input  logic [3:0]  host_data,
  output logic        res_clk,
  output logic        res_valid,
  output logic [7:0]  res_data,
  output logic        bist_done,
  output logic        bist_fail,
  output logic        alarm
);

  // Clocks and resets
  logic clk_core;
  logic clk_pix;
  logic clk_host;
  logic clk_res;
  logic clk_bist;
  logic scan_enable;
  logic core_rst_n;
  logic engine_rst_n;
  logic sensor_core_rst_n;
  logic result_core_rst_n;
  logic pix_rst_n;
  logic host_rst_n;
  logic res_rst_n;

  // Host registers and commands
  logic        control_hold;
  logic [31:0] model_cfg;
  logic [31:0] drift_cfg;
  logic [31:0] region_cfg;
  logic [31:0] glint_cfg;
  logic        horizon_write;
  logic [4:0]  horizon_index;
  logic [8:0]  horizon_wdata;
  logic [4:0]  horizon_read_index;
  logic [8:0]  horizon_rdata;
  logic        sensor_reset_request;
  logic        engine_reset_request;
  logic        result_reset_request;
  logic        bist_request;
  logic        readback_pending;
  logic [7:0]  readback_address;
  logic [31:0] readback_data;
  logic        readback_take;
  logic        readback_flush;
  logic [7:0]  frame_count;
  logic        count_frame;

  // Sensor FIFO
  logic        fifo_valid;
  logic [15:0] fifo_pixel;
  logic        fifo_sof;
  logic        fifo_sol;
  logic        fifo_eof;
  logic        fifo_lost;
  logic        fifo_take;

  // Drift tracker and model update
  logic        event_valid;
  logic        event_close_line;
  logic        event_frame_start;
  logic        event_line_start;
  logic        event_pixel;
  logic        event_frame_end;
  logic [8:0]  event_x;
  logic [7:0]  event_y;
  logic [15:0] event_corrected;
  logic        line_begin;
  logic [7:0]  line_begin_y;
  logic        event_take;
  logic        frame_start;
  logic        drift_start;
  logic        frame_end_finish;
  logic        frame_complete;
  logic        drift_done;
  logic        drift_held;
  logic [8:0]  rate_limit;
  logic        residual_valid;
  logic [13:0] residual_sum;
  logic [2:0]  residual_count;
  logic [3:0][11:0] residual_lanes;
  logic [3:0]  counted_lanes;
  logic [3:0]  scene_lanes;
  logic        frame_open;
  logic        frame_end_busy;
  logic [15:0] drift_offset;
  logic [16:0] background_count;
  logic        count_taken;
  logic        count_wait;
  logic        count_drop_pixel;
  logic        count_drop_frame;
  logic        model_valid;

  // Model banks
  logic [MODEL_BANKS-1:0]                bank_enable;
  logic                                  bank_write;
  logic [ROW_BITS-1:0]                   bank_row;
  logic [WORD_BITS-1:0]                  bank_wdata;
  logic [MODEL_BANKS-1:0][WORD_BITS-1:0] bank_rdata;
  logic [MODEL_BANKS-1:0]                bank_fail;

  // Bank scan outputs stay open until scan insertion joins the chains
  logic [MODEL_BANKS-1:0]                unused_scan_out;

  // Clutter classifier
  logic        pixel_valid;
  logic [8:0]  pixel_x;
  logic [7:0]  pixel_y;
  logic [15:0] pixel_corrected;
  logic        frame_end;
  logic        gather_enable;
  logic        blobs_clear;
  logic        pixel_sky;
  logic        pixel_glint;
  logic [7:0]  glint_blobs;
  logic        glint_miss;

  // Region thresholding
  logic                 lookup_valid;
  logic [TILE_BITS-1:0] lookup_tile;
  logic [11:0]          threshold;
  logic                 word_valid;
  logic [TILE_BITS-1:0] word_tile;
  logic                 word_first_of_segment;
  logic                 word_last_of_segment;
  logic                 word_first_line;
  logic [9:0]           word_contrast;
  logic [2:0]           word_intruders;
  logic                 frame_end_start;
  logic                 frame_scored;
  logic                 frame_end_done;
  logic                 thresholds_valid;
  logic                 alarm_any;
  logic                 thresholds_invalidate;
  logic [5:0]           alarm_index;
  logic [7:0]           alarm_byte;

  // Result stream
  logic        item_valid;
  logic [1:0]  item_kind;
  logic [15:0] item_data;
  logic        item_ready;

  // Memory test
  logic        bist_clock_enable;
  logic        bist_running;
  logic        bist_finished;
  logic        pipeline_idle;
  logic        bist_active;
  logic        bist_access;
  logic        bist_write;
  logic [10:0] bist_row;
  logic        bist_data;
  logic        bist_check;
  logic        bist_clear;
  logic        tile_bist_start;
  logic        tile_bist_done;
  logic [1:0]  tile_fail;
  logic [11:0] bist_fail_map;

  clocks_resets u_clocks (
    .clk                  (clk),
    .pix_clk              (pix_clk),
    .host_clk             (host_clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .sensor_reset_request (sensor_reset_request),
    .engine_reset_request (engine_reset_request),
    .result_reset_request (result_reset_request),
    .bist_clock_enable    (bist_clock_enable),
    .clk_core             (clk_core),
    .clk_pix              (clk_pix),
    .clk_host             (clk_host),
    .clk_res              (clk_res),
    .clk_bist             (clk_bist),
    .res_clk_out          (res_clk),
    .scan_enable          (scan_enable),
    .core_rst_n           (core_rst_n),
    .engine_rst_n         (engine_rst_n),
    .sensor_core_rst_n    (sensor_core_rst_n),
    .result_core_rst_n    (result_core_rst_n),
    .pix_rst_n            (pix_rst_n),
    .host_rst_n           (host_rst_n),
    .res_rst_n            (res_rst_n)
  );

  sensor_input u_sensor (
    .clk_pix           (clk_pix),
    .pix_rst_n         (pix_rst_n),
    .pix_fval          (pix_fval),
    .pix_lval          (pix_lval),
    .pix_data          (pix_data),
    .clk_core          (clk_core),
    .sensor_core_rst_n (sensor_core_rst_n),
    .fifo_valid        (fifo_valid),
    .fifo_pixel        (fifo_pixel),
    .fifo_sof          (fifo_sof),
    .fifo_sol          (fifo_sol),
    .fifo_eof          (fifo_eof),
    .fifo_lost         (fifo_lost),
    .fifo_take         (fifo_take)
  );

  drift_tracker u_drift (
    .clk_core          (clk_core),
    .engine_rst_n      (engine_rst_n),
    .core_rst_n        (core_rst_n),
    .sensor_core_rst_n (sensor_core_rst_n),
    .fifo_valid        (fifo_valid),
    .fifo_pixel        (fifo_pixel),
    .fifo_sof          (fifo_sof),
    .fifo_sol          (fifo_sol),
    .fifo_eof          (fifo_eof),
    .fifo_lost         (fifo_lost),
    .fifo_take         (fifo_take),
    .control_hold      (control_hold),
    .model_cfg         (model_cfg),
    .drift_cfg         (drift_cfg),
    .bist_running      (bist_running),
    .bist_finished     (bist_finished),
    .event_valid       (event_valid),
    .event_close_line  (event_close_line),
    .event_frame_start (event_frame_start),
    .event_line_start  (event_line_start),
    .event_pixel       (event_pixel),
    .event_frame_end   (event_frame_end),
    .event_x           (event_x),
    .event_y           (event_y),
    .event_corrected   (event_corrected),
    .event_take        (event_take),
    .line_begin        (line_begin),
    .line_begin_y      (line_begin_y),
    .frame_start       (frame_start),
    .drift_start       (drift_start),
    .frame_end_finish  (frame_end_finish),
    .frame_complete    (frame_complete),
    .drift_done        (drift_done),
    .drift_held        (drift_held),
    .rate_limit        (rate_limit),
    .residual_valid    (residual_valid),
    .residual_sum      (residual_sum),
    .residual_count    (residual_count),
    .residual_lanes    (residual_lanes),
    .counted_lanes     (counted_lanes),
    .scene_lanes       (scene_lanes),
    .frame_open        (frame_open),
    .frame_end_busy    (frame_end_busy),
    .drift_offset      (drift_offset),
    .background_count  (background_count),
    .count_taken       (count_taken),
    .count_wait        (count_wait),
    .count_drop_pixel  (count_drop_pixel),
    .count_drop_frame  (count_drop_frame)
  );

  model_update u_update (
    .clk_core              (clk_core),
    .engine_rst_n          (engine_rst_n),
    .core_rst_n            (core_rst_n),
    .model_cfg             (model_cfg),
    .event_valid           (event_valid),
    .event_close_line      (event_close_line),
    .event_frame_start     (event_frame_start),
    .event_line_start      (event_line_start),
    .event_pixel           (event_pixel),
    .event_frame_end       (event_frame_end),
    .event_x               (event_x),
    .event_y               (event_y),
    .event_corrected       (event_corrected),
    .event_take            (event_take),
    .line_begin            (line_begin),
    .line_begin_y          (line_begin_y),
    .stream_flush          (readback_flush),
    .frame_start           (frame_start),
    .drift_start           (drift_start),
    .frame_end_finish      (frame_end_finish),
    .frame_complete        (frame_complete),
    .frame_end_busy        (frame_end_busy),
    .drift_done            (drift_done),
    .drift_held            (drift_held),
    .rate_limit            (rate_limit),
    .residual_valid        (residual_valid),
    .residual_sum          (residual_sum),
    .residual_count        (residual_count),
    .residual_lanes        (residual_lanes),
    .counted_lanes         (counted_lanes),
    .scene_lanes           (scene_lanes),
    .bank_enable           (bank_enable),
    .bank_write            (bank_write),
    .bank_row              (bank_row),
    .bank_wdata            (bank_wdata),
    .bank_rdata            (bank_rdata),
    .pixel_valid           (pixel_valid),
    .pixel_x               (pixel_x),
    .pixel_y               (pixel_y),
    .pixel_corrected       (pixel_corrected),
    .frame_end             (frame_end),
    .gather_enable         (gather_enable),
    .blobs_clear           (blobs_clear),
    .pixel_sky             (pixel_sky),
    .pixel_glint           (pixel_glint),
    .lookup_valid          (lookup_valid),
    .lookup_tile           (lookup_tile),
    .threshold             (threshold),
    .word_valid            (word_valid),
    .word_tile             (word_tile),
    .word_first_of_segment (word_first_of_segment),
    .word_last_of_segment  (word_last_of_segment),
    .word_first_line       (word_first_line),
    .word_contrast         (word_contrast),
    .word_intruders        (word_intruders),
    .frame_end_start       (frame_end_start),
    .frame_scored          (frame_scored),
    .frame_end_done        (frame_end_done),
    .thresholds_valid      (thresholds_valid),
    .alarm_any             (alarm_any),
    .thresholds_invalidate (thresholds_invalidate),
    .bist_finished         (bist_finished),
    .pipeline_idle         (pipeline_idle),
    .item_valid            (item_valid),
    .item_kind             (item_kind),
    .item_data             (item_data),
    .item_ready            (item_ready),
    .model_valid           (model_valid)
  );

  clutter_classifier u_clutter (
    .clk_core           (clk_core),
    .engine_rst_n       (engine_rst_n),
    .core_rst_n         (core_rst_n),
    .pixel_valid        (pixel_valid),
    .pixel_x            (pixel_x),
    .pixel_y            (pixel_y),
    .pixel_corrected    (pixel_corrected),
    .frame_start        (frame_start),
    .frame_end          (frame_end),
    .gather_enable      (gather_enable),
    .blobs_clear        (blobs_clear),
    .glint_cfg          (glint_cfg),
    .horizon_write      (horizon_write),
    .horizon_index      (horizon_index),
    .horizon_wdata      (horizon_wdata),
    .horizon_read_index (horizon_read_index),
    .horizon_rdata      (horizon_rdata),
    .pixel_sky          (pixel_sky),
    .pixel_glint        (pixel_glint),
    .glint_blobs        (glint_blobs),
    .glint_miss         (glint_miss)
  );

  region_threshold u_region (
    .clk_core              (clk_core),
    .engine_rst_n          (engine_rst_n),
    .core_rst_n            (core_rst_n),
    .test_mode             (test_mode),
    .region_cfg            (region_cfg),
    .frame_start           (frame_start),
    .lookup_valid          (lookup_valid),
    .lookup_tile           (lookup_tile),
    .threshold             (threshold),
    .word_valid            (word_valid),
    .word_tile             (word_tile),
    .word_first_of_segment (word_first_of_segment),
    .word_last_of_segment  (word_last_of_segment),
    .word_first_line       (word_first_line),
    .word_contrast         (word_contrast),
    .word_intruders        (word_intruders),
    .frame_end_start       (frame_end_start),
    .frame_scored          (frame_scored),
    .frame_end_done        (frame_end_done),
    .thresholds_valid      (thresholds_valid),
    .alarm_any             (alarm_any),
    .thresholds_invalidate (thresholds_invalidate),
    .alarm_index           (alarm_index),
    .alarm_byte            (alarm_byte),
    .tile_bist_start       (tile_bist_start),
    .tile_bist_done        (tile_bist_done),
    .tile_fail             (tile_fail)
  );

  // Flush queued read-backs while the result link is held in reset
  assign readback_flush = !result_core_rst_n;

  host_link u_host (
    .clk_host             (clk_host),
    .host_rst_n           (host_rst_n),
    .host_valid           (host_valid),
    .host_data            (host_data),
    .clk_core             (clk_core),
    .core_rst_n           (core_rst_n),
    .control_hold         (control_hold),
    .model_cfg            (model_cfg),
    .drift_cfg            (drift_cfg),
    .region_cfg           (region_cfg),
    .glint_cfg            (glint_cfg),
    .horizon_write        (horizon_write),
    .horizon_index        (horizon_index),
    .horizon_wdata        (horizon_wdata),
    .horizon_read_index   (horizon_read_index),
    .horizon_rdata        (horizon_rdata),
    .sensor_reset_request (sensor_reset_request),
    .engine_reset_request (engine_reset_request),
    .result_reset_request (result_reset_request),
    .bist_request         (bist_request),
    .readback_pending     (readback_pending),
    .readback_address     (readback_address),
    .readback_data        (readback_data),
    .readback_take        (readback_take),
    .readback_flush       (readback_flush),
    .model_valid          (model_valid),
    .thresholds_valid     (thresholds_valid),
    .frame_open           (frame_open),
    .frame_end_busy       (frame_end_busy),
    .alarm                (alarm_any),
    .bist_running         (bist_running),
    .bist_done            (bist_done),
    .bist_fail_map        (bist_fail_map),
    .drift_offset         (drift_offset),
    .background_count     (background_count),
    .glint_blobs          (glint_blobs),
    .count_taken          (count_taken),
    .count_wait           (count_wait),
    .count_drop_pixel     (count_drop_pixel),
    .count_drop_frame     (count_drop_frame),
    .count_glint_miss     (glint_miss),
    .count_frame          (count_frame),
    .frame_count          (frame_count)
  );

  result_link u_result (
    .clk_core          (clk_core),
    .result_core_rst_n (result_core_rst_n),
    .clk_res           (clk_res),
    .res_rst_n         (res_rst_n),
    .item_valid        (item_valid),
    .item_kind         (item_kind),
    .item_data         (item_data),
    .item_ready        (item_ready),
    .drift_offset      (drift_offset),
    .alarm_index       (alarm_index),
    .alarm_byte        (alarm_byte),
    .frame_count       (frame_count),
    .count_frame       (count_frame),
    .readback_pending  (readback_pending),
    .readback_address  (readback_address),
    .readback_data     (readback_data),
    .readback_take     (readback_take),
    .res_valid_out     (res_valid),
    .res_data_out      (res_data)
  );

  memory_test u_bist (
    .clk_core          (clk_core),
    .clk_bist          (clk_bist),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .bist_request      (bist_request),
    .pipeline_idle     (pipeline_idle),
    .bist_clock_enable (bist_clock_enable),
    .bist_running      (bist_running),
    .bist_finished     (bist_finished),
    .bist_active       (bist_active),
    .bist_access       (bist_access),
    .bist_write        (bist_write),
    .bist_row          (bist_row),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_clear        (bist_clear),
    .bank_fail         (bank_fail),
    .tile_bist_start   (tile_bist_start),
    .tile_bist_done    (tile_bist_done),
    .tile_fail         (tile_fail),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail),
    .bist_fail_map     (bist_fail_map)
  );

  // Model banks, read data gathered in the model update
  model_bank u_bank0 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (1'b0),
    .scan_out    (unused_scan_out[0]),
    .bank_enable (bank_enable[0]),
    .bank_write  (bank_write),
    .bank_row    (bank_row),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata[0]),
    .bist_active (bist_active),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_row    (bist_row),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bank_fail[0])
  );

  model_bank u_bank1 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (1'b0),
    .scan_out    (unused_scan_out[1]),
    .bank_enable (bank_enable[1]),
    .bank_write  (bank_write),
    .bank_row    (bank_row),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata[1]),
    .bist_active (bist_active),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_row    (bist_row),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bank_fail[1])
  );

  model_bank u_bank2 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (1'b0),
    .scan_out    (unused_scan_out[2]),
    .bank_enable (bank_enable[2]),
    .bank_write  (bank_write),
    .bank_row    (bank_row),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata[2]),
    .bist_active (bist_active),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_row    (bist_row),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bank_fail[2])
  );

  model_bank u_bank3 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (1'b0),
    .scan_out    (unused_scan_out[3]),
    .bank_enable (bank_enable[3]),
    .bank_write  (bank_write),
    .bank_row    (bank_row),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata[3]),
    .bist_active (bist_active),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_row    (bist_row),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bank_fail[3])
  );

  model_bank u_bank4 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (1'b0),
    .scan_out    (unused_scan_out[4]),
    .bank_enable (bank_enable[4]),
    .bank_write  (bank_write),
    .bank_row    (bank_row),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata[4]),
    .bist_active (bist_active),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_row    (bist_row),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bank_fail[4])
  );

  model_bank u_bank5 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (1'b0),
    .scan_out    (unused_scan_out[5]),
    .bank_enable (bank_enable[5]),
    .bank_write  (bank_write),
    .bank_row    (bank_row),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata[5]),
    .bist_active (bist_active),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_row    (bist_row),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bank_fail[5])
  );

  model_bank u_bank6 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (1'b0),
    .scan_out    (unused_scan_out[6]),
    .bank_enable (bank_enable[6]),
    .bank_write  (bank_write),
    .bank_row    (bank_row),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata[6]),
    .bist_active (bist_active),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_row    (bist_row),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bank_fail[6])
  );

  model_bank u_bank7 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (1'b0),
    .scan_out    (unused_scan_out[7]),
    .bank_enable (bank_enable[7]),
    .bank_write  (bank_write),
    .bank_row    (bank_row),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata[7]),
    .bist_active (bist_active),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_row    (bist_row),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bank_fail[7])
  );

  model_bank u_bank8 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (1'b0),
    .scan_out    (unused_scan_out[8]),
    .bank_enable (bank_enable[8]),
    .bank_write  (bank_write),
    .bank_row    (bank_row),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata[8]),
    .bist_active (bist_active),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_row    (bist_row),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bank_fail[8])
  );

  model_bank u_bank9 (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_enable (scan_enable),
    .scan_in     (1'b0),
    .scan_out    (unused_scan_out[9]),
    .bank_enable (bank_enable[9]),
    .bank_write  (bank_write),
    .bank_row    (bank_row),
    .bank_wdata  (bank_wdata),
    .bank_rdata  (bank_rdata[9]),
    .bist_active (bist_active),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_row    (bist_row),
    .bist_data   (bist_data),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bist_fail   (bank_fail[9])
  );

  assign alarm = alarm_any;

endmodule
