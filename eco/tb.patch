diff --git a/design.json b/design.json
index 71a00cc..1ff46d3 100644
--- a/design.json
+++ b/design.json
@@ -54,7 +54,8 @@
       "+test=sensor_limits +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
       "+test=burst +seed=9 +verilator+rand+reset+2 +verilator+seed+8",
       "+test=bist_faults +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
-      "+test=overflow_start +seed=11 +verilator+rand+reset+2 +verilator+seed+11"
+      "+test=overflow_start +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
+      "+test=drift_recovery +seed=14"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/noumea_tb.sv b/tb/noumea_tb.sv
index 1b252da..59120df 100644
--- a/tb/noumea_tb.sv
+++ b/tb/noumea_tb.sv
@@ -41,7 +41,7 @@ module noumea_tb;
 
   localparam logic [31:0] CHIP_ID = 32'h4E54_4245;
   localparam logic [31:0] MODEL_CFG_RESET = 32'h0008_8233;
-  localparam logic [31:0] DRIFT_CFG_RESET = 32'h0400_5000;
+  localparam logic [31:0] DRIFT_CFG_RESET = 32'h6400_5000;
   localparam logic [31:0] REGION_CFG_RESET = 32'h0004_1010;
   localparam logic [31:0] GLINT_CFG_RESET = 32'h0002_F000;
 
@@ -526,10 +526,55 @@ module noumea_tb;
     end
   endfunction
 
+  // labels and end-of-frame fields of each frame, for runs that judge them from the packets
+  localparam int TRACKED_FRAMES = 16;
+  bit track_frames = 1'b0;
+  int quiet_labels = 0;
+  int frame_quiet_labels [TRACKED_FRAMES];
+  logic [7:0] frame_status [TRACKED_FRAMES];
+  logic signed [15:0] frame_offset [TRACKED_FRAMES];
+  bit frame_ended [TRACKED_FRAMES];
+
+  // count the labels 0 and 1 of a line packet
+  function automatic void count_quiet_labels();
+    for (int i = 2; i < 162; i++) begin
+      if (packet_bytes[i][2:0] <= 3'd1)
+        quiet_labels++;
+      if (packet_bytes[i][6:4] <= 3'd1)
+        quiet_labels++;
+    end
+  endfunction
+
+  // close the frame named by an end-of-frame packet
+  function automatic void close_frame_labels();
+    int number;
+    logic signed [15:0] offset;
+
+    number = int'(packet_bytes[1]);
+    offset = $signed({packet_bytes[3], packet_bytes[4]});
+    if (number < TRACKED_FRAMES) begin
+      frame_quiet_labels[number] = quiet_labels;
+      frame_status[number] = packet_bytes[2];
+      frame_offset[number] = offset;
+      frame_ended[number] = 1'b1;
+    end
+    note($sformatf("frame %0d: %0.2f%% labelled 0 or 1 (%0d of %0d), status 0x%02x, offset %0d", number,
+                   100.0 * quiet_labels / (WIDTH * HEIGHT), quiet_labels, WIDTH * HEIGHT, packet_bytes[2], offset));
+    quiet_labels = 0;
+  endfunction
+
   function automatic void handle_packet();
     case (packet_length)
-      162: check_line_packet();
-      45: check_end_packet();
+      162: begin
+        if (track_frames)
+          count_quiet_labels();
+        check_line_packet();
+      end
+      45: begin
+        check_end_packet();
+        if (track_frames)
+          close_frame_labels();
+      end
       6: begin
         readback_packets++;
         readbacks_since_line++;
@@ -1559,7 +1604,7 @@ module noumea_tb;
     write_register(8'h07, 32'h1234_5678);
     expect_register(REG_CONTROL, 32'd0, "write mask");
     expect_register(REG_MODEL_CFG, 32'h00FF_FF77, "write mask");
-    expect_register(REG_DRIFT_CFG, 32'h0FF1_FFFF, "write mask");
+    expect_register(REG_DRIFT_CFG, 32'hFFF1_FFFF, "write mask");
     expect_register(REG_REGION_CFG, 32'h00FF_3FFF, "write mask");
     expect_register(REG_GLINT_CFG, 32'h000F_FFFF, "write mask");
     expect_register(REG_HORIZON + 8'd7, 32'h0000_01FF, "write mask");
@@ -2044,6 +2089,78 @@ module noumea_tb;
                      lost_flags));
   endtask
 
+  // uniform sensor step, then a warm cover over 80% of the frame
+  localparam int STEP_COUNTS = -200;
+  localparam int RECOVERED_PERCENT = 99;
+  int recovery_misses = 0;
+
+  // Print every miss past the cap on printed errors, because a drift tracker that does not
+  // recover also fails most line checksums before these checks run.
+  function automatic void recovery_miss(input string message);
+    errors++;
+    recovery_misses++;
+    $display("ERROR %0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
+  endfunction
+
+  function automatic void expect_recovered(input int number);
+    if (!frame_ended[number])
+      recovery_miss($sformatf("no end-of-frame packet of frame %0d", number));
+    else if (100 * frame_quiet_labels[number] < RECOVERED_PERCENT * WIDTH * HEIGHT)
+      recovery_miss($sformatf("frame %0d has %0d of %0d pixels labelled 0 or 1, fewer than %0d%%", number,
+                              frame_quiet_labels[number], WIDTH * HEIGHT, RECOVERED_PERCENT));
+  endfunction
+
+  // with a reference frame, the offset must also stay where that frame left it
+  function automatic void expect_held(input int number, input int reference = -1);
+    if (!frame_ended[number]) begin
+      recovery_miss($sformatf("no end-of-frame packet of frame %0d", number));
+      return;
+    end
+    if (!frame_status[number][4])
+      recovery_miss($sformatf("frame %0d status 0x%02x, drift offset not held", number, frame_status[number]));
+    if (reference < 0)
+      return;
+    if (!frame_ended[reference])
+      recovery_miss($sformatf("no end-of-frame packet of frame %0d", reference));
+    else if (frame_offset[number] != frame_offset[reference])
+      recovery_miss($sformatf("frame %0d offset %0d, frame %0d left it at %0d", number, frame_offset[number],
+                              reference, frame_offset[reference]));
+  endfunction
+
+  task automatic test_drift_recovery();
+    realtime start;
+
+    watchdog_us = 14000.0;
+    power_up();
+    track_frames = 1'b1;
+    write_register(REG_MODEL_CFG, 32'h0008_2233);
+
+    // initialize, then step every pixel
+    send_frame(0, 0, 0, 14, .blank(16));
+    for (int frame = 1; frame <= 5; frame++)
+      send_frame(frame, 0, STEP_COUNTS, 14);
+    checkpoint();
+
+    // cover 80% of the frame for two frames, then take it away
+    for (int frame = 6; frame <= 7; frame++)
+      send_frame(frame, FEATURE_COVER, STEP_COUNTS, 14);
+    send_frame(8, 0, STEP_COUNTS, 14);
+    checkpoint();
+
+    // wait for the last end-of-frame packet
+    start = $realtime;
+    while (!frame_ended[8] && $realtime - start < 100000.0)
+      #200ns;
+
+    // judge the labels and end-of-frame fields
+    expect_held(1);
+    expect_recovered(5);
+    expect_held(6, 5);
+    expect_held(7, 5);
+    expect_recovered(8);
+    note($sformatf("drift recovery checks: %0d missed", recovery_misses));
+  endtask
+
   // ------------------------------------------------------------------
   initial begin
     string path;
@@ -2078,6 +2195,7 @@ module noumea_tb;
       "bist_cell_faults": test_bist_cell_faults();
 `endif
       "overflow_start": test_overflow_start();
+      "drift_recovery": test_drift_recovery();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/noumea_tb_pkg.sv b/tb/noumea_tb_pkg.sv
index 49ae513..e3db911 100644
--- a/tb/noumea_tb_pkg.sv
+++ b/tb/noumea_tb_pkg.sv
@@ -10,6 +10,7 @@ package noumea_tb_pkg;
   localparam int FEATURE_GLINT_ROW = 'h10;
   localparam int CONTRAST_UNIFORM = 'h20;
   localparam int CONTRAST_PROBE = 'h40;
+  localparam int FEATURE_COVER = 'h80;
   localparam int FEATURES_SCENE = FEATURE_BLOB | FEATURE_GLINT;
 
   // host packet opcodes
@@ -103,6 +104,10 @@ package noumea_tb_pkg;
       if (x >= 8 && x < 8 + 17 * 18 && (x - 8) % 17 < 2)
         p = 'hF200 + int'(h & 32'h7F);
 
+    // warm cover over the left 256 columns
+    if ((features & FEATURE_COVER) != 0 && x < 256)
+      p = p + 800;
+
     p = p + drift;
     if (p < 0)
       p = 0;
