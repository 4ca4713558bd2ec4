diff --git a/rtl/drift_tracker.sv b/rtl/drift_tracker.sv
index 1c0be30..7a00ea8 100644
--- a/rtl/drift_tracker.sv
+++ b/rtl/drift_tracker.sv
@@ -46,10 +46,13 @@ module drift_tracker
   output logic        drift_held,
   output logic [8:0]  rate_limit,
 
-  // background residuals, one word at a time
+  // residuals, one word at a time
   input  logic        residual_valid,
   input  logic [13:0] residual_sum,
   input  logic [2:0]  residual_count,
+  input  logic [3:0][11:0] residual_lanes,
+  input  logic [3:0]  counted_lanes,
+  input  logic [3:0]  scene_lanes,
 
   // status and counter increments
   output logic        frame_open,
@@ -74,15 +77,23 @@ module drift_tracker
   // Frame copies
   logic [16:0] min_background;
   logic [7:0]  step_limit;
+  logic [3:0]  recover_window;
 
   // Drift state
   logic [15:0] offset;
   logic [8:0]  last_change;
   logic [31:0] residual_total;
   logic [16:0] background_total;
+  logic [31:0] total_sum;
+  logic [16:0] total_count;
+  logic [31:0] window_sum;
+  logic [16:0] window_count;
+  logic [16:0] scene_count;
+  logic [12:0] window_centre;
   logic [16:0] remainder;
   logic [4:0]  iteration;
   logic        negative;
+  logic        centre_pass;
   logic [7:0]  drop_pending;
 
   typedef enum logic [1:0] {
@@ -304,6 +315,110 @@ module drift_tracker
     end
   end
 
+  // Test every counted lane against the window
+  // Compare against both bounds instead of forming abs(r - C), which keeps the test to one carry chain after the bounds.
+  logic signed [13:0] window_low;
+  logic signed [13:0] window_high;
+  logic [3:0]         in_window;
+
+  assign window_low = $signed({window_centre[12], window_centre}) - $signed({6'd0, recover_window, 4'b0000});
+  assign window_high = $signed({window_centre[12], window_centre}) + $signed({6'd0, recover_window, 4'b0000});
+
+  for (genvar lane = 0; lane < 4; lane++) begin : g_window
+    logic signed [13:0] residual;
+
+    assign residual = $signed({{2{residual_lanes[lane][11]}}, residual_lanes[lane]});
+    assign in_window[lane] = counted_lanes[lane] && residual >= window_low && residual <= window_high;
+  end
+
+  // Add up the word for the total and the window
+  logic [13:0] total_word;
+  logic [2:0]  total_lanes;
+  logic [13:0] window_word;
+  logic [2:0]  window_lanes;
+  logic [2:0]  scene_word_lanes;
+
+  always_comb begin
+    total_word = '0;
+    total_lanes = '0;
+    window_word = '0;
+    window_lanes = '0;
+    scene_word_lanes = '0;
+    for (int lane = 0; lane < 4; lane++) begin
+      scene_word_lanes = scene_word_lanes + {2'b00, scene_lanes[lane]};
+      total_word = total_word + {{2{residual_lanes[lane][11]}}, residual_lanes[lane]};
+      total_lanes = total_lanes + {2'b00, counted_lanes[lane]};
+      if (in_window[lane]) begin
+        window_word = window_word + {{2{residual_lanes[lane][11]}}, residual_lanes[lane]};
+      end
+      window_lanes = window_lanes + {2'b00, in_window[lane]};
+    end
+  end
+
+  // Stage the word sums for timing
+  // The window test and the lane sums fill the residual_valid cycle, so the
+  // total and window take each word one cycle after the background sum does.
+  // That is still in time, because drift_start waits for a drained pipeline
+  // and so comes two or more cycles after the last residual_valid.
+  logic        staged_valid;
+  logic [13:0] staged_total_sum;
+  logic [2:0]  staged_total_count;
+  logic [13:0] staged_window_sum;
+  logic [2:0]  staged_window_count;
+  logic [2:0]  staged_scene_count;
+
+  always_ff @(posedge clk_core or negedge engine_rst_n) begin
+    if (!engine_rst_n) begin
+      staged_valid <= 1'b0;
+      staged_total_sum <= '0;
+      staged_total_count <= '0;
+      staged_window_sum <= '0;
+      staged_window_count <= '0;
+      staged_scene_count <= '0;
+    end else begin
+      staged_valid <= residual_valid;
+      if (residual_valid) begin
+        staged_total_sum <= total_word;
+        staged_total_count <= total_lanes;
+        staged_window_sum <= window_word;
+        staged_window_count <= window_lanes;
+        staged_scene_count <= scene_word_lanes;
+      end
+    end
+  end
+
+  // Accumulate the total and the window
+  always_ff @(posedge clk_core or negedge engine_rst_n) begin
+    if (!engine_rst_n) begin
+      total_sum <= '0;
+      total_count <= '0;
+      window_sum <= '0;
+      window_count <= '0;
+      scene_count <= '0;
+    end else if (frame_start) begin
+      total_sum <= '0;
+      total_count <= '0;
+      window_sum <= '0;
+      window_count <= '0;
+      scene_count <= '0;
+    end else if (staged_valid) begin
+      total_sum <= total_sum + {{18{staged_total_sum[13]}}, staged_total_sum};
+      total_count <= total_count + {14'd0, staged_total_count};
+      window_sum <= window_sum + {{18{staged_window_sum[13]}}, staged_window_sum};
+      window_count <= window_count + {14'd0, staged_window_count};
+      scene_count <= scene_count + {14'd0, staged_scene_count};
+    end
+  end
+
+  // Judge the recovery rule
+  logic [16:0] window_need;
+  logic        background_ready;
+  logic        recovery_ready;
+
+  assign window_need = scene_count - {4'd0, scene_count[16:4]};
+  assign background_ready = background_total != 17'd0 && background_total >= min_background;
+  assign recovery_ready = recover_window != 4'd0 && window_count != 17'd0 && window_count >= min_background && window_count >= window_need;
+
   // Divide the residual sum by the count
   logic [17:0] trial;
   logic [31:0] quotient;
@@ -311,7 +426,9 @@ module drift_tracker
   logic [8:0]  delta;
   logic [16:0] offset_sum;
   logic [15:0] offset_next;
+  logic [12:0] offset_step;
   logic [8:0]  change_size;
+  logic [12:0] total_mean;
 
   assign trial = {remainder, residual_total[31]} - {1'b0, background_total};
   assign quotient = residual_total;
@@ -320,6 +437,9 @@ module drift_tracker
   assign offset_sum = {offset[15], offset} + {{8{delta[8]}}, delta};
   assign change_size = last_change[8] ? -last_change : last_change;
 
+  // The total mean lies within -2048 to 2047, so the low quotient bits hold it.
+  assign total_mean = negative ? -{1'b0, quotient[11:0]} : {1'b0, quotient[11:0]};
+
   always_comb begin
     if (offset_sum[16] != offset_sum[15]) begin
       offset_next = offset_sum[16] ? 16'h8000 : 16'h7FFF;
@@ -328,19 +448,33 @@ module drift_tracker
     end
   end
 
+  // Form the applied step from the bound only when the offset saturates, to keep a subtraction off the divider path
+  always_comb begin
+    if (offset_sum[16] == offset_sum[15]) begin
+      offset_step = {{4{delta[8]}}, delta};
+    end else if (offset_sum[16]) begin
+      offset_step = 13'(16'h8000 - offset);
+    end else begin
+      offset_step = 13'(16'h7FFF - offset);
+    end
+  end
+
   // Accumulate residuals and run the frame-end step
   always_ff @(posedge clk_core or negedge engine_rst_n) begin
     if (!engine_rst_n) begin
       drift_state <= DRIFT_IDLE;
       residual_total <= '0;
       background_total <= '0;
+      window_centre <= '0;
       remainder <= '0;
       iteration <= '0;
       negative <= 1'b0;
+      centre_pass <= 1'b0;
       offset <= '0;
       last_change <= '0;
       min_background <= '0;
       step_limit <= '0;
+      recover_window <= '0;
       rate_limit <= '0;
       drift_done <= 1'b0;
       drift_held <= 1'b0;
@@ -354,6 +488,7 @@ module drift_tracker
             background_total <= '0;
             min_background <= drift_cfg[16:0];
             step_limit <= drift_cfg[27:20];
+            recover_window <= drift_cfg[31:28];
             // The 4095 cap of the rate limit never binds, because the step limit keeps the change within 255.
             rate_limit <= {1'b0, model_cfg[23:16]} + {5'b00000, change_size[7:4]};
           end else if (residual_valid) begin
@@ -361,17 +496,37 @@ module drift_tracker
             background_total <= background_total + {14'd0, residual_count};
           end
 
-          // An empty count holds the offset even with a zero minimum, to avoid a division by zero.
+          // A zero count never reaches the divider, even with a zero minimum, to avoid a division by zero.
           if (drift_start) begin
             drift_held <= 1'b0;
             if (!frame_complete) begin
               drift_done <= 1'b1;
-            end else if (background_total == 17'd0 || background_total < min_background) begin
+            end else if (background_ready) begin
+              drift_state <= DRIFT_MAGNITUDE;
+            end else if (recovery_ready) begin
+              residual_total <= window_sum;
+              background_total <= window_count;
+              drift_state <= DRIFT_MAGNITUDE;
+
+              // Cap the step at the window's half width
+              // A larger step would move the centre out of reach of residuals held at their clamp.
+              if (step_limit > {recover_window, 4'b0000}) begin
+                step_limit <= {recover_window, 4'b0000};
+              end
+            end else begin
               last_change <= '0;
               drift_held <= 1'b1;
-              drift_done <= 1'b1;
-            end else begin
-              drift_state <= DRIFT_MAGNITUDE;
+              window_centre <= '0;
+
+              // Divide the total for the next centre
+              if (total_count == 17'd0) begin
+                drift_done <= 1'b1;
+              end else begin
+                residual_total <= total_sum;
+                background_total <= total_count;
+                centre_pass <= 1'b1;
+                drift_state <= DRIFT_MAGNITUDE;
+              end
             end
           end
         end
@@ -397,11 +552,30 @@ module drift_tracker
           end
         end
 
+        // Apply the step, then divide the total for the next centre
+        // The centre holds the applied step until the total mean is known, to avoid keeping the old offset.
+        // A frame of sky alone can pass the background rule with a total count of 0, and then takes a mean of 0.
         DRIFT_APPLY: begin
-          offset <= offset_next;
-          last_change <= delta;
-          drift_done <= 1'b1;
-          drift_state <= DRIFT_IDLE;
+          if (!centre_pass && total_count == 17'd0) begin
+            offset <= offset_next;
+            last_change <= delta;
+            window_centre <= -offset_step;
+            drift_done <= 1'b1;
+            drift_state <= DRIFT_IDLE;
+          end else if (!centre_pass) begin
+            offset <= offset_next;
+            last_change <= delta;
+            window_centre <= offset_step;
+            residual_total <= total_sum;
+            background_total <= total_count;
+            centre_pass <= 1'b1;
+            drift_state <= DRIFT_MAGNITUDE;
+          end else begin
+            window_centre <= total_mean - window_centre;
+            centre_pass <= 1'b0;
+            drift_done <= 1'b1;
+            drift_state <= DRIFT_IDLE;
+          end
         end
 
         default: begin
@@ -413,6 +587,7 @@ module drift_tracker
       if (bist_finished) begin
         offset <= '0;
         last_change <= '0;
+        window_centre <= '0;
       end
     end
   end
@@ -431,6 +606,6 @@ module drift_tracker
   // Mark bits this unit does not use
   logic unused_bits;
 
-  assign unused_bits = ^{model_cfg[31:24], model_cfg[15:0], drift_cfg[31:28], drift_cfg[19:17], change_size[8], change_size[3:0]};
+  assign unused_bits = ^{model_cfg[31:24], model_cfg[15:0], drift_cfg[19:17], change_size[8], change_size[3:0]};
 
 endmodule
diff --git a/rtl/host_link.sv b/rtl/host_link.sv
index 9151213..06eadab 100644
--- a/rtl/host_link.sv
+++ b/rtl/host_link.sv
@@ -66,7 +66,7 @@ module host_link (
 
   // writable bits; the rest read 0
   localparam logic [31:0] MODEL_CFG_MASK = 32'h00FF_FF77;
-  localparam logic [31:0] DRIFT_CFG_MASK = 32'h0FF1_FFFF;
+  localparam logic [31:0] DRIFT_CFG_MASK = 32'hFFF1_FFFF;
   localparam logic [31:0] REGION_CFG_MASK = 32'h00FF_3FFF;
   localparam logic [31:0] GLINT_CFG_MASK = 32'h000F_FFFF;
 
diff --git a/rtl/model_update.sv b/rtl/model_update.sv
index 6bd6b24..3fa71d9 100644
--- a/rtl/model_update.sv
+++ b/rtl/model_update.sv
@@ -33,6 +33,9 @@ module model_update
   output logic                            residual_valid,
   output logic [13:0]                     residual_sum,
   output logic [2:0]                      residual_count,
+  output logic [3:0][11:0]                residual_lanes,
+  output logic [3:0]                      counted_lanes,
+  output logic [3:0]                      scene_lanes,
 
   // model banks
   output logic [MODEL_BANKS-1:0]          bank_enable,
@@ -495,6 +498,9 @@ module model_update
   logic [3:0][11:0] lane_residual;
   logic [3:0]       lane_background;
   logic [3:0]       lane_intruder;
+  logic [3:0][11:0] lane_counted_residual;
+  logic [3:0]       lane_counted;
+  logic [3:0]       lane_scene;
 
   for (genvar index = 0; index < 4; index++) begin : g_label
     logic        sky;
@@ -559,6 +565,23 @@ module model_update
         lane_residual[index] = residual[11:0];
       end
     end
+
+    // Clamp the residual of every counted lane
+    // Sky stays out of the recovery sums, and glint counts in the scene only.
+    assign lane_scene[index] = frame_model_valid && !sky;
+    assign lane_counted[index] = lane_scene[index] && !glint;
+
+    always_comb begin
+      if (!lane_counted[index]) begin
+        lane_counted_residual[index] = '0;
+      end else if (residual > 17'sd2047) begin
+        lane_counted_residual[index] = 12'h7FF;
+      end else if (residual < -17'sd2048) begin
+        lane_counted_residual[index] = 12'h800;
+      end else begin
+        lane_counted_residual[index] = residual[11:0];
+      end
+    end
   end
 
   always_comb begin
@@ -595,6 +618,9 @@ module model_update
       residual_valid <= 1'b0;
       residual_sum <= '0;
       residual_count <= '0;
+      residual_lanes <= '0;
+      counted_lanes <= '0;
+      scene_lanes <= '0;
     end else begin
       word_valid <= label_now && frame_model_valid;
       residual_valid <= label_now && frame_model_valid;
@@ -607,6 +633,9 @@ module model_update
         word_intruders <= intruders;
         residual_sum <= residual_word;
         residual_count <= background_lanes;
+        residual_lanes <= lane_counted_residual;
+        counted_lanes <= lane_counted;
+        scene_lanes <= lane_scene;
       end
     end
   end
diff --git a/rtl/noumea_core.sv b/rtl/noumea_core.sv
index 0e71d5c..86adeea 100644
--- a/rtl/noumea_core.sv
+++ b/rtl/noumea_core.sv
@@ -89,6 +89,9 @@ module noumea_core
   logic        residual_valid;
   logic [13:0] residual_sum;
   logic [2:0]  residual_count;
+  logic [3:0][11:0] residual_lanes;
+  logic [3:0]  counted_lanes;
+  logic [3:0]  scene_lanes;
   logic        frame_open;
   logic        frame_end_busy;
   logic [15:0] drift_offset;
@@ -247,6 +250,9 @@ module noumea_core
     .residual_valid    (residual_valid),
     .residual_sum      (residual_sum),
     .residual_count    (residual_count),
+    .residual_lanes    (residual_lanes),
+    .counted_lanes     (counted_lanes),
+    .scene_lanes       (scene_lanes),
     .frame_open        (frame_open),
     .frame_end_busy    (frame_end_busy),
     .drift_offset      (drift_offset),
@@ -283,6 +289,9 @@ module noumea_core
     .residual_valid        (residual_valid),
     .residual_sum          (residual_sum),
     .residual_count        (residual_count),
+    .residual_lanes        (residual_lanes),
+    .counted_lanes         (counted_lanes),
+    .scene_lanes           (scene_lanes),
     .bank_enable           (bank_enable),
     .bank_write            (bank_write),
     .bank_row              (bank_row),
diff --git a/rtl/noumea_pkg.sv b/rtl/noumea_pkg.sv
index b76e70a..ecdea43 100644
--- a/rtl/noumea_pkg.sv
+++ b/rtl/noumea_pkg.sv
@@ -63,7 +63,7 @@ package noumea_pkg;
 
   localparam logic [31:0] CHIP_ID = 32'h4E54_4245;
   localparam logic [31:0] MODEL_CFG_RESET = 32'h0008_8233;
-  localparam logic [31:0] DRIFT_CFG_RESET = 32'h0400_5000;
+  localparam logic [31:0] DRIFT_CFG_RESET = 32'h6400_5000;
   localparam logic [31:0] REGION_CFG_RESET = 32'h0004_1010;
   localparam logic [31:0] GLINT_CFG_RESET = 32'h0002_F000;
 
