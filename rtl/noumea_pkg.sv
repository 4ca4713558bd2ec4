// Noumea shared constants
package noumea_pkg;

  // frame geometry
  localparam int unsigned FRAME_WIDTH = 320;
  localparam int unsigned FRAME_HEIGHT = 256;
  localparam int unsigned WORDS_PER_LINE = FRAME_WIDTH / 4;
  localparam int unsigned FRAME_WORDS = WORDS_PER_LINE * FRAME_HEIGHT;

  // model memory
  localparam int unsigned MODEL_BANKS = 10;
  localparam int unsigned BANK_ROWS = 2048;
  localparam int unsigned ROW_BITS = 11;
  localparam int unsigned WORD_BITS = 64;

  // tiles
  localparam int unsigned TILE_COLUMNS = 20;
  localparam int unsigned TILE_ROWS = 16;
  localparam int unsigned TILES = TILE_COLUMNS * TILE_ROWS;
  localparam int unsigned TILE_BITS = 9;

  // glint trackers; sized after the first synthesis
  localparam int unsigned GLINT_CANDIDATES = 8;

  // sensor FIFO
  localparam int unsigned SENSOR_FIFO_DEPTH = 32;

  // result packet codes
  localparam logic [7:0] PACKET_LINE = 8'h4C;
  localparam logic [7:0] PACKET_END_OF_FRAME = 8'h45;
  localparam logic [7:0] PACKET_READ_BACK = 8'h52;

  // label codes
  localparam logic [2:0] LABEL_BACKGROUND = 3'd0;
  localparam logic [2:0] LABEL_UNCERTAIN = 3'd1;
  localparam logic [2:0] LABEL_CLUTTER = 3'd2;
  localparam logic [2:0] LABEL_INTRUDER = 3'd3;
  localparam logic [2:0] LABEL_SKY = 3'd4;
  localparam logic [2:0] LABEL_GLINT = 3'd5;
  localparam logic [2:0] LABEL_INIT = 3'd6;
  localparam logic [2:0] LABEL_NONE = 3'd7;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_MODEL_CFG = 8'h03;
  localparam logic [7:0] REG_DRIFT_CFG = 8'h04;
  localparam logic [7:0] REG_REGION_CFG = 8'h05;
  localparam logic [7:0] REG_GLINT_CFG = 8'h06;
  localparam logic [7:0] REG_HORIZON_FIRST = 8'h10;
  localparam logic [7:0] REG_HORIZON_LAST = 8'h23;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h40;
  localparam logic [7:0] REG_DRIFT_OFFSET = 8'h41;
  localparam logic [7:0] REG_PIXELS_TAKEN = 8'h42;
  localparam logic [7:0] REG_WAIT_CYCLES = 8'h43;
  localparam logic [7:0] REG_DROP_PIXELS = 8'h44;
  localparam logic [7:0] REG_DROP_FRAMES = 8'h45;
  localparam logic [7:0] REG_HOST_ERRORS = 8'h46;
  localparam logic [7:0] REG_BIST_RESULT = 8'h47;
  localparam logic [7:0] REG_GLINT_STATUS = 8'h48;
  localparam logic [7:0] REG_BACKGROUND_COUNT = 8'h49;

  localparam logic [31:0] CHIP_ID = 32'h4E54_4245;
  localparam logic [31:0] MODEL_CFG_RESET = 32'h0008_8233;
  localparam logic [31:0] DRIFT_CFG_RESET = 32'h6400_5000;
  localparam logic [31:0] REGION_CFG_RESET = 32'h0004_1010;
  localparam logic [31:0] GLINT_CFG_RESET = 32'h0002_F000;

  // result stream items from the engine
  localparam logic [1:0] ITEM_WORD = 2'd0;
  localparam logic [1:0] ITEM_LINE = 2'd1;
  localparam logic [1:0] ITEM_END_OF_FRAME = 2'd2;

  // March C- timing
  localparam int unsigned BIST_IDLE_CYCLES = 4;

  // sigma of a variance code
  function automatic logic [7:0] sigma_of(input logic [3:0] code);
    case (code)
      4'd0: sigma_of = 8'd1;
      4'd1: sigma_of = 8'd1;
      4'd2: sigma_of = 8'd2;
      4'd3: sigma_of = 8'd3;
      4'd4: sigma_of = 8'd4;
      4'd5: sigma_of = 8'd6;
      4'd6: sigma_of = 8'd8;
      4'd7: sigma_of = 8'd11;
      4'd8: sigma_of = 8'd16;
      4'd9: sigma_of = 8'd23;
      4'd10: sigma_of = 8'd32;
      4'd11: sigma_of = 8'd45;
      4'd12: sigma_of = 8'd64;
      4'd13: sigma_of = 8'd91;
      4'd14: sigma_of = 8'd128;
      default: sigma_of = 8'd181;
    endcase
  endfunction

endpackage
