// Noumea testbench stimulus
`timescale 1ns / 1ps

package noumea_tb_pkg;

  // stimulus features
  localparam int BASE_FLAT = 'h01;
  localparam int FEATURE_BLOB = 'h04;
  localparam int FEATURE_GLINT = 'h08;
  localparam int FEATURE_GLINT_ROW = 'h10;
  localparam int CONTRAST_UNIFORM = 'h20;
  localparam int CONTRAST_PROBE = 'h40;
  localparam int FEATURE_COVER = 'h80;
  localparam int FEATURES_SCENE = FEATURE_BLOB | FEATURE_GLINT;

  // host packet opcodes
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_COMMAND = 4'h3;

  // command bits
  localparam logic [31:0] RESET_SENSOR = 32'h1;
  localparam logic [31:0] RESET_ENGINE = 32'h2;
  localparam logic [31:0] RESET_RESULT = 32'h4;
  localparam logic [31:0] START_BIST = 32'h8;

  // expected stream records
  localparam logic [7:0] RECORD_FRAME = 8'h46;
  localparam logic [7:0] RECORD_LINE = 8'h4C;
  localparam logic [7:0] RECORD_CUT_LINE = 8'h4D;
  localparam logic [7:0] RECORD_END_OF_FRAME = 8'h45;
  localparam logic [7:0] RECORD_REGISTER = 8'h52;
  localparam logic [7:0] RECORD_CHECKPOINT_END = 8'h43;
  localparam logic [7:0] RECORD_END = 8'hFF;

  function automatic logic [31:0] hash32(input logic [31:0] x, input logic [31:0] y,
                                         input logic [31:0] frame, input logic [31:0] seed);
    logic [31:0] h;
    h = (x * 32'h9E37_79B1) ^ (y * 32'h85EB_CA77) ^ (frame * 32'hC2B2_AE3D) ^ (seed * 32'h27D4_EB2F);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A_2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic int uniform_contrast(input int tile);
    return 40 + 20 * (tile % 7);
  endfunction

  // pixel value at (x, y) of a stimulus frame
  function automatic logic [15:0] pixel(input int x, input int y, input int frame, input int features,
                                        input int drift, input int seed);
    int level;
    int p;
    int tile;
    int blob_x;
    int blob_y;
    int spot_x;
    logic [31:0] h;

    h = hash32(x, y, frame, seed);
    tile = 20 * (y / 16) + ((x < 320) ? x : 319) / 16;
    level = 1600 + ((3 * x) >> 1) + 2 * y;

    // scene with sky and noise, or flat on whole model steps
    if ((features & BASE_FLAT) != 0) begin
      p = 16 * level;
    end else begin
      if (y < 40 + 8 * ((x >> 4) % 5))
        level = 900 + (x >> 2);
      p = 16 * level + int'(h & 32'd63) - 32;
    end

    // contrast patterns
    if ((features & CONTRAST_UNIFORM) != 0)
      p = p + 16 * uniform_contrast(tile);
    if ((features & CONTRAST_PROBE) != 0)
      p = p + 16 * (2 * uniform_contrast(tile) + 8 + (x & 15));

    // moving intruder
    if ((features & FEATURE_BLOB) != 0 && frame >= 1) begin
      blob_x = 20 + (frame * 53) % 260;
      blob_y = 120 + (frame * 29) % 100;
      if (x >= blob_x && x < blob_x + 12 && y >= blob_y && y < blob_y + 12)
        p = p + 1600;
    end

    // faint warm patch
    if ((features & FEATURE_BLOB) != 0 && frame >= 1 && y >= 90 && y < 98 && x >= 150 && x < 166)
      p = p + 320;

    // hot glint spot
    if ((features & FEATURE_GLINT) != 0 && frame >= 1 && y >= 20 && y <= 22) begin
      spot_x = 230 + (frame & 1);
      if (x >= spot_x && x < spot_x + 3)
        p = 'hF400 + int'(h & 32'hFF);
    end

    // Put the row of glints, more than the trackers, on lines with y bit 6 low, so that
    // every tracker's second row is compared on a line where that bit is 0.
    if ((features & FEATURE_GLINT_ROW) != 0 && frame >= 2 && y >= 160 && y <= 161)
      if (x >= 8 && x < 8 + 17 * 18 && (x - 8) % 17 < 2)
        p = 'hF200 + int'(h & 32'h7F);

    // warm cover over the left 256 columns
    if ((features & FEATURE_COVER) != 0 && x < 256)
      p = p + 800;

    p = p + drift;
    if (p < 0)
      p = 0;
    if (p > 65535)
      p = 65535;
    return 16'(p);
  endfunction

  function automatic logic [31:0] fnv1a_step(input logic [31:0] h, input logic [7:0] value);
    return (h ^ {24'd0, value}) * 32'h0100_0193;
  endfunction

  function automatic logic [47:0] host_packet(input logic [3:0] opcode, input logic [7:0] address,
                                              input logic [31:0] data);
    logic [43:0] body;
    logic [3:0] check;
    body = {opcode, address, data};
    check = 4'd0;
    for (int i = 0; i < 11; i++)
      check = check ^ body[4 * i +: 4];
    return {body, check};
  endfunction

endpackage
