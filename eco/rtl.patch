diff -ruN orig/rtl/qrd_ahb_regs.sv new/rtl/qrd_ahb_regs.sv
--- orig/rtl/qrd_ahb_regs.sv	2026-12-27 15:21:47.493415686 +0000
+++ new/rtl/qrd_ahb_regs.sv	2026-12-27 15:22:18.842732624 +0000
@@ -23,6 +23,7 @@
   output logic                       config_req,
   output logic                       config_enable,
   output logic [3:0]                 config_users,
+  output logic [31:0]                config_floor,
   input  logic                       config_ack,
   input  logic                       event_req,
   input  logic                       event_done,
@@ -40,6 +41,7 @@
   localparam logic [5:0] ADDR_SELECTED_1 = 6'h06;
   localparam logic [5:0] ADDR_DONE_COUNT = 6'h07;
   localparam logic [5:0] ADDR_ERROR_COUNT = 6'h08;
+  localparam logic [5:0] ADDR_NORM_FLOOR = 6'h0A;
 
   // SYNCHRONIZERS
   logic core_running;
@@ -104,7 +106,8 @@
     tail_error <= {tail_error[0], !rst_n && transfer_offered};
   end
 
-  assign phase_config = phase_word == ADDR_CONTROL || phase_word == ADDR_USERS;
+  assign phase_config = phase_word == ADDR_CONTROL || phase_word == ADDR_USERS
+                        || phase_word == ADDR_NORM_FLOOR;
   assign phase_wait = phase_valid && !phase_error && phase_write && phase_config && config_busy;
   assign ahb_hreadyout = !((phase_valid && phase_error && !error_second) || phase_wait || tail_error[0]);
   assign ahb_hresp = (phase_valid && phase_error) || (|tail_error);
@@ -145,10 +148,13 @@
     if (!rst_n) begin
       config_enable <= 1'b0;
       config_users <= 4'(MAX_USERS);
+      config_floor <= 32'd0;
     end else if (write_done && phase_word == ADDR_CONTROL) begin
       config_enable <= ahb_hwdata[0];
     end else if (write_done && phase_word == ADDR_USERS && users_write_ok) begin
       config_users <= ahb_hwdata[3:0];
+    end else if (write_done && phase_word == ADDR_NORM_FLOOR) begin
+      config_floor <= ahb_hwdata;
     end
   end
 
@@ -168,7 +174,8 @@
         config_req <= 1'b1;
         config_pending <= 1'b0;
       end
-      if (write_done && (phase_word == ADDR_CONTROL || (phase_word == ADDR_USERS && users_write_ok))) begin
+      if (write_done && (phase_word == ADDR_CONTROL || phase_word == ADDR_NORM_FLOOR
+                         || (phase_word == ADDR_USERS && users_write_ok))) begin
         config_pending <= 1'b1;
       end
     end
@@ -251,6 +258,7 @@
         ADDR_SELECTED_1:  ahb_hrdata = selected_word(selected[7:4]);
         ADDR_DONE_COUNT:  ahb_hrdata = {16'd0, done_count};
         ADDR_ERROR_COUNT: ahb_hrdata = {16'd0, error_count};
+        ADDR_NORM_FLOOR:  ahb_hrdata = config_floor;
         default:          ahb_hrdata = 32'd0;
       endcase
     end
diff -ruN orig/rtl/qrd_core_crossing.sv new/rtl/qrd_core_crossing.sv
--- orig/rtl/qrd_core_crossing.sv	2026-12-27 15:21:47.493630960 +0000
+++ new/rtl/qrd_core_crossing.sv	2026-12-27 15:21:52.819282184 +0000
@@ -11,10 +11,12 @@
   input  logic                       config_req,
   input  logic                       config_enable_in,
   input  logic [3:0]                 config_users_in,
+  input  logic [31:0]                config_floor_in,
   output logic                       config_ack,
   output logic                       config_valid,
   output logic                       config_enable,
   output logic [3:0]                 config_users,
+  output logic [31:0]                config_floor,
 
   // EVENTS TO FAB
   input  logic                       done_event,
@@ -80,6 +82,7 @@
     if (config_take) begin
       config_enable <= config_enable_in;
       config_users <= config_users_in;
+      config_floor <= config_floor_in;
     end
   end
 
diff -ruN orig/rtl/qrd_ingest.sv new/rtl/qrd_ingest.sv
--- orig/rtl/qrd_ingest.sv	2026-12-27 15:21:47.493699979 +0000
+++ new/rtl/qrd_ingest.sv	2026-12-27 15:21:52.819566327 +0000
@@ -18,11 +18,13 @@
   input  logic                                  config_valid,
   input  logic                                  config_enable,
   input  logic [3:0]                            config_users,
+  input  logic [31:0]                           config_floor,
   input  logic                                  busy,
   output logic                                  packet_end,   // well-formed last beat landed
   output logic                                  packet_error,
   output logic                                  load_done,
   output logic [3:0]                            load_users,
+  output logic [31:0]                           load_floor,
 
   // WEIGHTS AND NORMS
   output logic                                  weight_valid,
@@ -116,6 +118,7 @@
   always_ff @(posedge clk) begin
     if (land_valid && beat_index == 10'd0) begin
       load_users <= config_users;
+      load_floor <= config_floor;
     end
   end
 
diff -ruN orig/rtl/qrd_score.sv new/rtl/qrd_score.sv
--- orig/rtl/qrd_score.sv	2026-12-27 15:21:47.493949126 +0000
+++ new/rtl/qrd_score.sv	2026-12-27 15:22:26.359858337 +0000
@@ -13,6 +13,7 @@
   input  logic                          norm_valid,
   input  logic [4:0]                    norm_index,
   input  logic [NORM_WIDTH-1:0]         norm_value,
+  input  logic [31:0]                   norm_floor,
 
   // NORM UPDATE
   input  logic                          update_valid,
@@ -24,7 +25,8 @@
   input  logic                          clear_selected,
   input  logic                          argmax_start,
   output logic                          argmax_done,
-  output logic [4:0]                    argmax_index
+  output logic [4:0]                    argmax_index,
+  output logic                          argmax_meets_floor
 );
 
   localparam int CHUNK_WIDTH = 3;
@@ -225,6 +227,7 @@
   // Partial products, weight times 3-bit slices of the norm
   logic                                  partial_last;
   logic                                  partial_eligible;
+  logic                                  partial_meets_floor;
   logic [4:0]                            partial_index;
   logic [CHUNKS-1:0][PARTIAL_WIDTH-1:0]  partial;
 
@@ -234,12 +237,15 @@
     end
     partial_last <= read_last;
     partial_eligible <= read_eligible;
+    // The floor flag travels with its candidate, so the pick's norm is never read again.
+    partial_meets_floor <= read_norm >= NORM_WIDTH'(norm_floor);
     partial_index <= read_index;
   end
 
   // Pair sums
   logic                            pair_last;
   logic                            pair_eligible;
+  logic                            pair_meets_floor;
   logic [4:0]                      pair_index;
   logic [PAIRS-1:0][PAIR_WIDTH-1:0] pair;
 
@@ -249,12 +255,14 @@
     end
     pair_last <= partial_last;
     pair_eligible <= partial_eligible;
+    pair_meets_floor <= partial_meets_floor;
     pair_index <= partial_index;
   end
 
   // Quad sums
   logic                             quad_last;
   logic                             quad_eligible;
+  logic                             quad_meets_floor;
   logic [4:0]                       quad_index;
   logic [QUADS-1:0][QUAD_WIDTH-1:0] quad;
 
@@ -264,6 +272,7 @@
     end
     quad_last <= pair_last;
     quad_eligible <= pair_eligible;
+    quad_meets_floor <= pair_meets_floor;
     quad_index <= pair_index;
   end
 
@@ -271,6 +280,7 @@
   logic                   score_valid;
   logic                   score_last;
   logic                   score_eligible;
+  logic                   score_meets_floor;
   logic [4:0]             score_index;
   logic [SCORE_WIDTH-1:0] score;
 
@@ -280,6 +290,7 @@
            + (SCORE_WIDTH'(quad[2]) << (8 * CHUNK_WIDTH));
     score_last <= quad_last;
     score_eligible <= quad_eligible;
+    score_meets_floor <= quad_meets_floor;
     score_index <= quad_index;
   end
 
@@ -325,6 +336,7 @@
   always_ff @(posedge best_clk) begin
     best_score <= score;
     argmax_index <= score_index;
+    argmax_meets_floor <= score_meets_floor;
   end
 
   always_ff @(posedge clk) begin
diff -ruN orig/rtl/qrd_sequencer.sv new/rtl/qrd_sequencer.sv
--- orig/rtl/qrd_sequencer.sv	2026-12-27 15:21:47.493993770 +0000
+++ new/rtl/qrd_sequencer.sv	2026-12-27 16:23:53.331928117 +0000
@@ -18,6 +18,7 @@
   output logic                         argmax_start,
   input  logic                         argmax_done,
   input  logic [4:0]                   argmax_index,
+  input  logic                         argmax_meets_floor,
   output logic                         update_valid,
   output logic [4:0]                   update_index,
   output logic [2*BANK_WIDTH-1:0]      update_entry,
@@ -67,6 +68,7 @@
   logic [2:0]              user;
   logic [5:0]              return_count;
   logic                    last_user;
+  logic                    below_floor;
   logic                    write_back_valid;
   logic [4:0]              write_back_index;
   logic [2*BANK_WIDTH-1:0] write_back_entry;
@@ -74,6 +76,11 @@
   assign busy = state != IDLE;
   assign last_user = 4'(user) + 4'd1 == result_users;
 
+  // A pick below the floor ends the selection, and result_users takes the count
+  // of users already added. Its index still lands in result_pivots and in the
+  // score engine's selected flags, which are never read beyond result_users.
+  assign below_floor = user != 3'd0 && !argmax_meets_floor;
+
   // CONTROL
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -103,7 +110,10 @@
           end
         end
         ARGMAX: begin
-          if (argmax_done) begin
+          if (argmax_done && below_floor) begin
+            result_start <= 1'b1;
+            state <= RESULT;
+          end else if (argmax_done) begin
             state <= ROTATE;
           end
         end
@@ -140,6 +150,8 @@
   always_ff @(posedge clk) begin
     if (state == LOAD && load_done) begin
       result_users <= load_users;
+    end else if (state == ARGMAX && argmax_done && below_floor) begin
+      result_users <= 4'(user);
     end
   end
 
@@ -161,7 +173,7 @@
     if (!rst_n) begin
       cmd_valid <= 1'b0;
     end else begin
-      cmd_valid <= state == ARGMAX && argmax_done;
+      cmd_valid <= state == ARGMAX && argmax_done && !below_floor;
     end
   end
 
diff -ruN orig/rtl/rockling_qrd.sv new/rtl/rockling_qrd.sv
--- orig/rtl/rockling_qrd.sv	2026-12-27 15:21:47.494203303 +0000
+++ new/rtl/rockling_qrd.sv	2026-12-27 15:22:26.360705757 +0000
@@ -110,9 +110,11 @@
   logic                      config_ack;
   logic                      fab_config_enable;
   logic [3:0]                fab_config_users;
+  logic [31:0]               fab_config_floor;
   logic                      config_valid;
   logic                      config_enable;
   logic [3:0]                config_users;
+  logic [31:0]               config_floor;
   logic                      event_req;
   logic                      event_ack;
   logic                      event_done;
@@ -138,6 +140,7 @@
     .config_req     (config_req),
     .config_enable  (fab_config_enable),
     .config_users   (fab_config_users),
+    .config_floor   (fab_config_floor),
     .config_ack     (config_ack),
     .event_req      (event_req),
     .event_done     (event_done),
@@ -157,10 +160,12 @@
     .config_req       (config_req),
     .config_enable_in (fab_config_enable),
     .config_users_in  (fab_config_users),
+    .config_floor_in  (fab_config_floor),
     .config_ack       (config_ack),
     .config_valid     (config_valid),
     .config_enable    (config_enable),
     .config_users     (config_users),
+    .config_floor     (config_floor),
     .done_event       (done_event),
     .error_event      (packet_error),
     .done_selected    (done_selected),
@@ -176,6 +181,7 @@
   logic                                  packet_end;
   logic                                  load_done;
   logic [3:0]                            load_users;
+  logic [31:0]                           load_floor;
   logic                                  weight_valid;
   logic [1:0]                            weight_beat;
   logic [INGEST_WIDTH-1:0]               weight_data;
@@ -200,11 +206,13 @@
     .config_valid  (config_valid),
     .config_enable (config_enable),
     .config_users  (config_users),
+    .config_floor  (config_floor),
     .busy          (busy),
     .packet_end    (packet_end),
     .packet_error  (packet_error),
     .load_done     (load_done),
     .load_users    (load_users),
+    .load_floor    (load_floor),
     .weight_valid  (weight_valid),
     .weight_beat   (weight_beat),
     .weight_data   (weight_data),
@@ -222,6 +230,7 @@
   logic                    argmax_start;
   logic                    argmax_done;
   logic [4:0]              argmax_index;
+  logic                    argmax_meets_floor;
   logic                    update_valid;
   logic [4:0]              update_index;
   logic [2*BANK_WIDTH-1:0] update_entry;
@@ -237,6 +246,7 @@
     .norm_valid     (norm_valid),
     .norm_index     (norm_index),
     .norm_value     (norm_value),
+    .norm_floor     (load_floor),
     .update_valid   (update_valid),
     .update_index   (update_index),
     .update_entry   (update_entry),
@@ -244,7 +254,8 @@
     .clear_selected (clear_selected),
     .argmax_start   (argmax_start),
     .argmax_done    (argmax_done),
-    .argmax_index   (argmax_index)
+    .argmax_index   (argmax_index),
+    .argmax_meets_floor (argmax_meets_floor)
   );
 
   // SEQUENCER
@@ -276,6 +287,7 @@
     .argmax_start   (argmax_start),
     .argmax_done    (argmax_done),
     .argmax_index   (argmax_index),
+    .argmax_meets_floor (argmax_meets_floor),
     .update_valid   (update_valid),
     .update_index   (update_index),
     .update_entry   (update_entry),
