diff -ruN a/rtl/scr_ahb_regs.sv b/rtl/scr_ahb_regs.sv
--- a/rtl/scr_ahb_regs.sv
+++ b/rtl/scr_ahb_regs.sv
@@ -22,7 +22,7 @@
   input  logic        status_frame_err,
   input  logic        status_core_ready,
   output logic        snap_ack,
-  output logic [22:0] snap_config
+  output logic [26:0] snap_config
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5C52_0100;
@@ -33,6 +33,7 @@
   localparam logic [5:0] WORD_STATUS = 6'h03;
   localparam logic [5:0] WORD_WR_CHUNKS = 6'h04;
   localparam logic [5:0] WORD_RD_CHUNKS = 6'h05;
+  localparam logic [5:0] WORD_SEED_CTRL = 6'h06;
 
   logic       transfer;
   logic       read_transfer;
@@ -41,6 +42,7 @@
 
   logic       write_thresh;
   logic       write_weight;
+  logic       write_seed;
   logic [1:0] write_lanes;
   logic       register_write;
 
@@ -52,6 +54,10 @@
   logic [2:0] thresh_tlc_next;
   logic [7:0] weight_wl_next;
   logic [7:0] weight_bl_next;
+  logic       seed_force;
+  logic [2:0] seed_index;
+  logic       seed_force_next;
+  logic [2:0] seed_index_next;
 
   logic        req_synced;
   logic [1:0]  warmup;
@@ -86,22 +92,26 @@
     if (!hresetn) begin
       write_thresh <= 1'b0;
       write_weight <= 1'b0;
+      write_seed <= 1'b0;
       write_lanes <= 2'b00;
     end else begin
       write_thresh <= transfer & ahb_hwrite & (word == WORD_THRESH);
       write_weight <= transfer & ahb_hwrite & (word == WORD_WEIGHT);
+      write_seed <= transfer & ahb_hwrite & (word == WORD_SEED_CTRL);
       write_lanes <= lanes;
     end
   end
 
   // data phase of a write
-  assign register_write = write_thresh | write_weight;
+  assign register_write = write_thresh | write_weight | write_seed;
 
   always_comb begin
     thresh_qlc_next = thresh_qlc;
     thresh_tlc_next = thresh_tlc;
     weight_wl_next = weight_wl;
     weight_bl_next = weight_bl;
+    seed_force_next = seed_force;
+    seed_index_next = seed_index;
     if (write_thresh && write_lanes[0]) begin
       thresh_qlc_next = ahb_hwdata[3:0];
     end
@@ -114,6 +124,10 @@
     if (write_weight && write_lanes[1]) begin
       weight_bl_next = ahb_hwdata[15:8];
     end
+    if (write_seed && write_lanes[0]) begin
+      seed_force_next = ahb_hwdata[0];
+      seed_index_next = ahb_hwdata[6:4];
+    end
   end
 
   always_ff @(posedge hclk) begin
@@ -122,11 +136,15 @@
       thresh_tlc <= 3'd4;
       weight_wl <= 8'd4;
       weight_bl <= 8'd4;
+      seed_force <= 1'b0;
+      seed_index <= 3'd0;
     end else begin
       thresh_qlc <= thresh_qlc_next;
       thresh_tlc <= thresh_tlc_next;
       weight_wl <= weight_wl_next;
       weight_bl <= weight_bl_next;
+      seed_force <= seed_force_next;
+      seed_index <= seed_index_next;
     end
   end
 
@@ -164,7 +182,7 @@
   // snapshot that the core may be loading
   always_ff @(posedge hclk) begin
     if (capture) begin
-      snap_config <= {weight_bl, weight_wl, thresh_tlc, thresh_qlc};
+      snap_config <= {seed_index, seed_force, weight_bl, weight_wl, thresh_tlc, thresh_qlc};
     end
   end
 
@@ -209,6 +227,7 @@
       WORD_STATUS: read_value = {29'd0, held_core_ready, held_frame_err, busy_read};
       WORD_WR_CHUNKS: read_value = {16'd0, held_wr_chunks};
       WORD_RD_CHUNKS: read_value = {16'd0, held_rd_chunks};
+      WORD_SEED_CTRL: read_value = {25'd0, seed_index_next, 3'd0, seed_force_next};
       default: read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/scr_chunk_control.sv b/rtl/scr_chunk_control.sv
--- a/rtl/scr_chunk_control.sv
+++ b/rtl/scr_chunk_control.sv
@@ -10,6 +10,8 @@
   input  logic                 commit_tlc,
   input  logic [31:0]          commit_base,
   input  logic [3:0]           commit_threshold,
+  input  logic                 commit_force,
+  input  logic [2:0]           commit_index,
   output logic [2:0]           commit_slot,
   output logic                 commit_half,
 
@@ -28,6 +30,8 @@
   output logic [2:0][4:0]      bank_chunk,
   output logic [2:0]           bank_tlc,
   output logic [2:0][3:0]      bank_thr,
+  output logic [2:0]           bank_force,
+  output logic [2:0][2:0]      bank_index,
 
   input  logic                 buffer_write_valid,
   input  logic [2:0]           buffer_write_slot,
@@ -70,6 +74,8 @@
         bank_chunk[slot] <= commit_chunk;
         bank_tlc[slot] <= commit_tlc;
         bank_thr[slot] <= commit_threshold;
+        bank_force[slot] <= commit_force;
+        bank_index[slot] <= commit_index;
       end
     end
   end
diff -ruN a/rtl/scr_select.sv b/rtl/scr_select.sv
--- a/rtl/scr_select.sv
+++ b/rtl/scr_select.sv
@@ -5,6 +5,9 @@
   input  logic            pin_rst_n,
   input  logic [7:0][21:0] cost,
   input  logic [7:0]      cost_valid,
+  // seed override of the chunk whose costs these are
+  input  logic            override,
+  input  logic [2:0]      override_index,
   output logic            winner_valid,
   output logic [2:0]      winner
 );
@@ -55,12 +58,16 @@
     end
   end
 
-  // third level
+  // third level, where a forced chunk takes its override instead
   assign final_upper = quad_cost[1] < quad_cost[0];
 
   always_ff @(posedge clk) begin
     if (quad_valid) begin
-      winner <= final_upper ? {1'b1, quad_pick[1]} : {1'b0, quad_pick[0]};
+      if (override) begin
+        winner <= override_index;
+      end else begin
+        winner <= final_upper ? {1'b1, quad_pick[1]} : {1'b0, quad_pick[0]};
+      end
     end
   end
 
diff -ruN a/rtl/scr_snapshot.sv b/rtl/scr_snapshot.sv
--- a/rtl/scr_snapshot.sv
+++ b/rtl/scr_snapshot.sv
@@ -2,7 +2,7 @@
   input  logic        clk,
   input  logic        core_rst_n,
   input  logic        snap_ack,
-  input  logic [22:0] snap_config,
+  input  logic [26:0] snap_config,
   input  logic [15:0] wr_chunks,
   input  logic [15:0] rd_chunks,
   input  logic        frame_err,
@@ -15,7 +15,9 @@
   output logic [3:0]  thr_qlc,
   output logic [2:0]  thr_tlc,
   output logic [7:0]  w_wl,
-  output logic [7:0]  w_bl
+  output logic [7:0]  w_bl,
+  output logic        seed_force,
+  output logic [2:0]  seed_index
 );
 
   localparam logic [3:0] SETTLE_CYCLES = 4'd8;
@@ -84,7 +86,7 @@
   // snapshot
   always_ff @(posedge clk) begin
     if (load) begin
-      {w_bl, w_wl, thr_tlc, thr_qlc} <= snap_config;
+      {seed_index, seed_force, w_bl, w_wl, thr_tlc, thr_qlc} <= snap_config;
     end
   end
 
diff -ruN a/rtl/scr_writeback.sv b/rtl/scr_writeback.sv
--- a/rtl/scr_writeback.sv
+++ b/rtl/scr_writeback.sv
@@ -14,6 +14,10 @@
   input  logic [2:0][4:0]       bank_chunk,
   input  logic [2:0]            bank_tlc,
   input  logic [2:0][3:0]       bank_thr,
+  input  logic [2:0]            bank_force,
+  input  logic [2:0][2:0]       bank_index,
+  output logic                  next_force,
+  output logic [2:0]            next_index,
 
   output logic                  buffer_read_valid,
   output logic [2:0]            buffer_read_slot,
@@ -131,11 +135,18 @@
   assign buffer_read_address = reading ? read_beat : 6'd0;
 
   // seed and keystream state
+  // The seed override of the next write-back comes from the same bank as its
+  // base, never from the newest one: the next chunk is admitted while this
+  // one is scored, and may carry a newer snapshot.
   always_comb begin
     next_base = 32'd0;
+    next_force = 1'b0;
+    next_index = 3'd0;
     for (int slot = 0; slot < 3; slot++) begin
       if (next_slot[slot]) begin
         next_base = next_base | bank_base[slot];
+        next_force = next_force | bank_force[slot];
+        next_index = next_index | bank_index[slot];
       end
     end
   end
diff -ruN a/rtl/tuberose_scr.sv b/rtl/tuberose_scr.sv
--- a/rtl/tuberose_scr.sv
+++ b/rtl/tuberose_scr.sv
@@ -57,7 +57,7 @@
   // configuration snapshot and status
   logic        snap_req;
   logic        snap_ack;
-  logic [22:0] snap_config;
+  logic [26:0] snap_config;
   logic [15:0] status_wr_chunks;
   logic [15:0] status_rd_chunks;
   logic        status_frame_err;
@@ -67,6 +67,8 @@
   logic [2:0]  thr_tlc;
   logic [7:0]  w_wl;
   logic [7:0]  w_bl;
+  logic        seed_force;
+  logic [2:0]  seed_index;
   logic [15:0] wr_chunks;
   logic [15:0] rd_chunks;
   logic        frame_err;
@@ -102,6 +104,10 @@
   logic [2:0][4:0]  bank_chunk;
   logic [2:0]       bank_tlc;
   logic [2:0][3:0]  bank_thr;
+  logic [2:0]       bank_force;
+  logic [2:0][2:0]  bank_index;
+  logic             next_force;
+  logic [2:0]       next_index;
   logic             half_release;
   logic             half_release_index;
   logic             chunk_done;
@@ -215,7 +221,9 @@
     .thr_qlc           (thr_qlc),
     .thr_tlc           (thr_tlc),
     .w_wl              (w_wl),
-    .w_bl              (w_bl)
+    .w_bl              (w_bl),
+    .seed_force        (seed_force),
+    .seed_index        (seed_index)
   );
 
   scr_chunk_counters u_chunk_counters (
@@ -332,6 +340,8 @@
     .commit_tlc           (move_tlc),
     .commit_base          (commit_base),
     .commit_threshold     (commit_threshold),
+    .commit_force         (seed_force),
+    .commit_index         (seed_index),
     .commit_slot          (commit_slot),
     .commit_half          (commit_half),
     .slot_free            (slot_free),
@@ -347,6 +357,8 @@
     .bank_chunk           (bank_chunk),
     .bank_tlc             (bank_tlc),
     .bank_thr             (bank_thr),
+    .bank_force           (bank_force),
+    .bank_index           (bank_index),
     .buffer_write_valid   (buffer_write_valid),
     .buffer_write_slot    (buffer_write_slot),
     .buffer_write_address (buffer_write_address),
@@ -583,13 +595,15 @@
   assign scan_out[23:16] = 8'd0;
 
   scr_select u_select (
-    .clk          (clk),
-    .rst_n        (core_rst_n),
-    .pin_rst_n    (rst_n),
-    .cost         (tile_cost),
-    .cost_valid   (tile_cost_valid),
-    .winner_valid (winner_valid),
-    .winner       (winner)
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .pin_rst_n      (rst_n),
+    .cost           (tile_cost),
+    .cost_valid     (tile_cost_valid),
+    .override       (next_force),
+    .override_index (next_index),
+    .winner_valid   (winner_valid),
+    .winner         (winner)
   );
 
   scr_writeback u_writeback (
@@ -603,6 +617,10 @@
     .bank_chunk          (bank_chunk),
     .bank_tlc            (bank_tlc),
     .bank_thr            (bank_thr),
+    .bank_force          (bank_force),
+    .bank_index          (bank_index),
+    .next_force          (next_force),
+    .next_index          (next_index),
     .buffer_read_valid   (buffer_read_valid),
     .buffer_read_slot    (buffer_read_slot),
     .buffer_read_address (buffer_read_address),
