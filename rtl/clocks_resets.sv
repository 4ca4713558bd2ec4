// Clocks and resets
module clocks_resets (
  input  logic clk,
  input  logic pix_clk,
  input  logic host_clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // reset requests from host commands, one clk_core cycle each
  input  logic sensor_reset_request,
  input  logic engine_reset_request,
  input  logic result_reset_request,

  // clock enable of the memory test sequencer
  input  logic bist_clock_enable,

  output logic clk_core,
  output logic clk_pix,
  output logic clk_host,
  output logic clk_res,
  output logic clk_bist,
  output logic res_clk_out,

  // flop scan enable: scan_en AND test_mode
  output logic scan_enable,

  // active-low resets, each released in its own domain
  output logic core_rst_n,
  output logic engine_rst_n,
  output logic sensor_core_rst_n,
  output logic result_core_rst_n,
  output logic pix_rst_n,
  output logic host_rst_n,
  output logic res_rst_n
);

  localparam int unsigned COMMAND_RESET_CYCLES = 16;

  logic            res_divider;
  logic            res_clk_flop;
  logic [2:0]      command_request;
  logic [2:0][3:0] command_count;
  logic [2:0]      command_hold;
  logic            sensor_reset_hold;
  logic            engine_reset_hold;
  logic            result_reset_hold;
  logic            sensor_rst_n_raw;
  logic            engine_rst_n_raw;
  logic            result_rst_n_raw;
  logic            result_hold_res;
  logic            res_rst_n_raw;

  // Core clock
  assign clk_core = clk;

  // Test clock muxes
  clock_mux u_pix_mux (
    .clk0    (pix_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_pix)
  );

  clock_mux u_host_mux (
    .clk0    (host_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_host)
  );

  // Divide by two for the result link
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_divider <= 1'b0;
    end else begin
      res_divider <= ~res_divider;
    end
  end

  clock_mux u_res_mux (
    .clk0    (res_divider),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_res)
  );

  // Forward res_clk from the falling edge
  // It then rises three quarters of a clk_res period after the data edge,
  // which centres the pad outputs in the receiver's window.
  always_ff @(negedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      res_clk_flop <= 1'b0;
    end else begin
      res_clk_flop <= ~res_divider;
    end
  end

  assign res_clk_out = res_clk_flop;

  // Gate the sequencer clock
  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_clock_enable),
    .test_enable (test_mode),
    .gclk        (clk_bist)
  );

  // Scan enable
  assign scan_enable = scan_en & test_mode;

  // Stretch command resets
  // The hold bits are flops so that no decode glitch reaches an asynchronous clear.
  assign command_request = {result_reset_request, engine_reset_request, sensor_reset_request};

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      command_count <= '0;
      command_hold <= '0;
    end else begin
      for (int i = 0; i < 3; i++) begin
        if (command_request[i]) begin
          command_count[i] <= 4'(COMMAND_RESET_CYCLES - 1);
          command_hold[i] <= 1'b1;
        end else if (command_count[i] != 4'd0) begin
          command_count[i] <= command_count[i] - 4'd1;
        end else begin
          command_hold[i] <= 1'b0;
        end
      end
    end
  end

  assign sensor_reset_hold = command_hold[0];
  assign engine_reset_hold = command_hold[1];
  assign result_reset_hold = command_hold[2];

  // Merge with the chip reset
  // The counters shift in scan, so test_mode masks them to leave rst_n alone.
  assign sensor_rst_n_raw = rst_n & ~(sensor_reset_hold & ~test_mode);
  assign engine_rst_n_raw = rst_n & ~(engine_reset_hold & ~test_mode);
  assign result_rst_n_raw = rst_n & ~(result_reset_hold & ~test_mode);

  // Retime the result link command reset to clk_res
  // The hold flop changes on any clk edge, so the output registers would be
  // cleared halfway through a clk_res period. A clk_res copy lets them change
  // only after a rising edge, as in normal operation. rst_n still clears them
  // at once.
  always_ff @(posedge clk_res or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_hold_res <= 1'b0;
    end else begin
      result_hold_res <= result_reset_hold;
    end
  end

  assign res_rst_n_raw = rst_n & ~(result_hold_res & ~test_mode);

  // Synchronize each release
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_engine_reset (
    .clk       (clk),
    .rst_n_in  (engine_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (engine_rst_n)
  );

  reset_sync u_sensor_core_reset (
    .clk       (clk),
    .rst_n_in  (sensor_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (sensor_core_rst_n)
  );

  reset_sync u_result_core_reset (
    .clk       (clk),
    .rst_n_in  (result_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (result_core_rst_n)
  );

  reset_sync u_pix_reset (
    .clk       (clk_pix),
    .rst_n_in  (sensor_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (pix_rst_n)
  );

  reset_sync u_host_reset (
    .clk       (clk_host),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (host_rst_n)
  );

  reset_sync u_res_reset (
    .clk       (clk_res),
    .rst_n_in  (res_rst_n_raw),
    .test_mode (test_mode),
    .rst_n_out (res_rst_n)
  );

endmodule
