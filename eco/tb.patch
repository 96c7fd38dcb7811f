diff -ruN orig/tb/rockling_qrd_tb.sv new/tb/rockling_qrd_tb.sv
--- orig/tb/rockling_qrd_tb.sv	2026-12-27 15:26:38.968779019 +0000
+++ new/tb/rockling_qrd_tb.sv	2026-12-27 16:35:46.805073934 +0000
@@ -13,6 +13,7 @@
   localparam logic [7:0] ADDR_SELECTED_1 = 8'h18;
   localparam logic [7:0] ADDR_DONE_COUNT = 8'h1C;
   localparam logic [7:0] ADDR_ERROR_COUNT = 8'h20;
+  localparam logic [7:0] ADDR_NORM_FLOOR = 8'h28;
 
   localparam logic [1:0] HTRANS_IDLE = 2'b00;
   localparam logic [1:0] HTRANS_BUSY = 2'b01;
@@ -39,6 +40,7 @@
   localparam int RESULT_TIMEOUT_CYCLES = 20000;
   localparam int MAX_PACKETS = 20;
   localparam int MAX_RESULT_BEATS = 1 + MAX_USERS * (MAX_USERS + 1) / 2;
+  localparam logic [31:0] FLOOR_ABOVE_NORMS = 32'h2000_0001;  // a norm is at most 2^29
 
   // CLOCKS
   logic core_clk = 1'b0;
@@ -230,6 +232,44 @@
     return first;
   endfunction
 
+  // PICK NORMS
+  // NAME.norm.hex gives, for each packet, the residual norm of each user's pick at NORM_FLOOR = 0.
+  // Under a floor the result is the prefix of the full one up to the first pick below the floor.
+  logic [31:0] pick_norm [MAX_PACKETS][MAX_USERS];
+  bit pick_norm_known [MAX_PACKETS];
+
+  function automatic void load_pick_norms(string name, int first);
+    logic [35:0] lines [MAX_PACKETS * MAX_USERS + 1];  // {sentinel nibble, norm}
+    int line = 0;
+    foreach (lines[i]) lines[i] = {4'hf, 32'h0};
+    $readmemh({"tests/cases/", name, ".norm.hex"}, lines);
+    for (int p = first; p < loaded_packets; p++) begin
+      for (int k = 0; k < packet_users[p]; k++) begin
+        if (lines[line][35:32] != 4'h0) begin
+          fail($sformatf("case %s packet %0d: pick norm of user %0d missing", name, p, k));
+          return;
+        end
+        pick_norm[p][k] = lines[line][31:0];
+        line++;
+      end
+      pick_norm_known[p] = 1'b1;
+    end
+    if (lines[line][35:32] != 4'hf) fail($sformatf("case %s: more pick norms than users", name));
+  endfunction
+
+  // User 0 is always added, then each pick until the first one whose norm is below the floor.
+  function automatic int floor_users(int packet, int users, logic [31:0] floor);
+    if (floor == 0) return users;
+    if (!pick_norm_known[packet]) begin
+      fail($sformatf("packet %0d has no pick norms for NORM_FLOOR %h", packet, floor));
+      return users;
+    end
+    for (int k = 1; k < users; k++) begin
+      if (pick_norm[packet][k] < floor) return k;
+    end
+    return users;
+  endfunction
+
   // CONFIGURATION HISTORY
   // Every completed write of USERS or ENABLE is logged with its time. A packet may use any value
   // written within CONFIG_SETTLE_NS of its first beat, or the last value written before that.
@@ -250,16 +290,6 @@
     enable_log_value.push_back(value);
   endfunction
 
-  function automatic int users_allowed(realtime now);
-    int mask = 0;
-    for (int i = users_log_time.size() - 1; i >= 0; i--) begin
-      if (users_log_time[i] >= now - 2.0 * core_period_ns) continue;
-      mask |= 1 << users_log_value[i];
-      if (users_log_time[i] <= now - CONFIG_SETTLE_NS) break;
-    end
-    return mask;
-  endfunction
-
   // Returns the settled ENABLE value, or -1 while a change may still be in flight.
   function automatic int enable_settled(realtime now);
     for (int i = enable_log_time.size() - 1; i >= 0; i--) begin
@@ -270,6 +300,30 @@
     return -1;
   endfunction
 
+  // Every configuration that a write of USERS or NORM_FLOOR or a fab reset leaves is logged as one
+  // state, because a packet must use one complete configuration. The window is the same as for a
+  // single value.
+  realtime config_log_time [$];
+  int config_log_users [$];
+  logic [31:0] config_log_floor [$];
+
+  function automatic void log_config(int users, logic [31:0] floor);
+    config_log_time.push_back($realtime);
+    config_log_users.push_back(users);
+    config_log_floor.push_back(floor);
+  endfunction
+
+  // The result lengths, in users, that a packet starting now may show, as a mask
+  function automatic int result_users_allowed(int packet, realtime now);
+    int mask = 0;
+    for (int i = config_log_time.size() - 1; i >= 0; i--) begin
+      if (config_log_time[i] >= now - 2.0 * core_period_ns) continue;
+      mask |= 1 << floor_users(packet, config_log_users[i], config_log_floor[i]);
+      if (config_log_time[i] <= now - CONFIG_SETTLE_NS) break;
+    end
+    return mask;
+  endfunction
+
   // RESET CONTROL
   int results_done = 0;
   int packets_good = 0;  // complete packets that must get a result
@@ -278,6 +332,7 @@
   logic ingest_abort = 1'b0;
   realtime ready_settle_time = 0.0;
   int model_users = MAX_USERS;
+  logic [31:0] model_floor = '0;
   int model_enable = 0;
   int model_irq_enable = 0;
   int done_base = 0;   // results before the last fab reset
@@ -306,6 +361,8 @@
     model_users = MAX_USERS;
     model_enable = 0;
     model_irq_enable = 0;
+    model_floor = '0;
+    log_config(model_users, model_floor);
   endfunction
 
   // The release keeps clear of fab_clk edges, so the edge count after it is exact.
@@ -451,6 +508,7 @@
   int outstanding_results = 0;
   logic [63:0] last_index_beat = '0;
   longint selection_cycles_max = 0;
+  longint last_selection_cycles = 0;
 
   function automatic void build_expected(int packet, int users);
     int line;
@@ -520,6 +578,7 @@
       results_done++;
       if (outstanding_results > 0) outstanding_results--;
       if (core_cycle - sink_current.first_cycle > selection_cycles_max) selection_cycles_max = core_cycle - sink_current.first_cycle;
+      last_selection_cycles = core_cycle - sink_current.first_cycle;
     end
   endfunction
 
@@ -608,7 +667,8 @@
           ingest_in_packet = 1'b1;
           ingest_beat_count = 0;
           packets_started++;
-          expected_q.push_back('{packet: ingest_packet_id, allowed: users_allowed($realtime), first_cycle: core_cycle});
+          expected_q.push_back('{packet: ingest_packet_id, allowed: result_users_allowed(ingest_packet_id, $realtime),
+                                 first_cycle: core_cycle});
         end
         ingest_beat_count++;
         if (s_axis_tlast) begin
@@ -782,6 +842,25 @@
     end
   end
 
+  // PORT TRACE
+  // +trace prints every output port on each rising edge of its clock, on lines that start with
+  // TRACE, so that two designs can be compared cycle by cycle under the same stimulus.
+  bit trace_on = 1'b0;
+  longint fab_cycle = 0;
+
+  initial trace_on = $test$plusargs("trace");
+
+  always @(posedge core_clk) begin
+    if (trace_on)
+      $display("TRACE core %0d %b %b %b %h %h", core_cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tdata,
+               scan_out);
+  end
+
+  always @(posedge fab_clk) begin
+    fab_cycle <= fab_cycle + 1;
+    if (trace_on) $display("TRACE fab %0d %b %b %b %h", fab_cycle, ahb_hreadyout, ahb_hresp, irq, ahb_hrdata);
+  end
+
   // AHB MASTER
   typedef struct {
     logic sel;
@@ -835,6 +914,11 @@
     if (op.addr == ADDR_USERS && op.data >= 1 && op.data <= MAX_USERS) begin
       model_users = op.data;
       log_users(op.data);
+      log_config(model_users, model_floor);
+    end
+    if (op.addr == ADDR_NORM_FLOOR) begin
+      model_floor = op.data;
+      log_config(model_users, model_floor);
     end
     if (op.addr == ADDR_CONTROL) begin
       model_enable = op.data[0];
@@ -1065,6 +1149,7 @@
     ahb_drive_idle();
     log_users(MAX_USERS);
     log_enable(0);
+    log_config(MAX_USERS, '0);
     #(MIN_RESET_NS / 2.0);
     checks_on = 1'b1;
     #(MIN_RESET_NS / 2.0);
@@ -2121,6 +2206,475 @@
     finish_checks("config");
   endtask
 
+  // NORM FLOOR
+  task automatic expect_users(int users, string what);
+    if (sink_users != users) fail($sformatf("%s: result of %0d users, expected %0d", what, sink_users, users));
+  endtask
+
+  // Sets USERS and NORM_FLOOR, lets them settle, and sends one packet. The result must show the users
+  // that the floor leaves, and DONE, DONE_COUNT, SELECTED and irq must follow it.
+  task automatic floor_selection(int packet, int users, logic [31:0] floor, string what);
+    int done_before = results_done;
+    ahb_write(ADDR_USERS, users);
+    ahb_write(ADDR_NORM_FLOOR, floor);
+    ahb_write(ADDR_IRQ_STATUS, 32'h3);
+    wait_config_idle(what);
+    #(CONFIG_SETTLE_NS);
+    send_packet(packet);
+    wait_results(done_before + 1, what);
+    expect_users(floor_users(packet, users, floor), what);
+    expect_events(results_done - done_base, packets_malformed - error_base, what, 2'b01);
+    expect_selected(last_index_beat, what);
+  endtask
+
+  task automatic load_floor_case(output int first);
+    first = load_case("floor");
+    load_pick_norms("floor", first);
+  endtask
+
+  task automatic test_floor_stops();
+    int first;
+    int mixed;
+    int zero_norm;
+    longint full_cycles;
+    load_floor_case(first);
+    mixed = first + 1;
+    zero_norm = first + 2;
+    ahb_expect(ADDR_NORM_FLOOR, 0, "NORM_FLOOR after power-on reset");
+    configure(8, 1, 3);
+
+    floor_selection(first, 8, 0, "floor 0");
+    expect_users(8, "floor 0");
+    full_cycles = last_selection_cycles;
+
+    // A floor equal to the norm of pick k adds it, one above ends the selection before it
+    for (int k = 1; k < MAX_USERS; k++) begin
+      floor_selection(first, 8, pick_norm[first][k], $sformatf("floor equal to user %0d's norm", k));
+      if (sink_users <= k) fail($sformatf("floor equal to user %0d's norm: user %0d not added", k, k));
+      floor_selection(first, 8, pick_norm[first][k] + 1, $sformatf("floor above user %0d's norm", k));
+      expect_users(k, $sformatf("floor above user %0d's norm", k));
+      if (last_selection_cycles >= full_cycles)
+        fail($sformatf("selection stopped at user %0d took %0d cycles, the full one %0d", k, last_selection_cycles,
+                       full_cycles));
+    end
+
+    // Above every norm only user 0 is added
+    floor_selection(first, 8, FLOOR_ABOVE_NORMS, "floor above 2^29");
+    expect_users(1, "floor above 2^29");
+    floor_selection(first, 8, 32'hffff_ffff, "floor all ones");
+    expect_users(1, "floor all ones");
+    floor_selection(first, 1, 32'hffff_ffff, "USERS 1 with the floor all ones");
+
+    // USERS at or below the stop point
+    floor_selection(first, 3, pick_norm[first][5] + 1, "USERS 3 below a stop at user 5");
+    expect_users(3, "USERS 3 below a stop at user 5");
+    floor_selection(first, 5, pick_norm[first][5] + 1, "USERS 5 at a stop at user 5");
+    expect_users(5, "USERS 5 at a stop at user 5");
+
+    // The floor is held against the norm, not the score. User 1 has full weight and a small norm,
+    // user 2 weight 0x00FF and a large norm, and the first pick below the floor ends the selection.
+    floor_selection(mixed, 8, pick_norm[mixed][1], "floor at the full-weight user's norm");
+    expect_users(8, "floor at the full-weight user's norm");
+    floor_selection(mixed, 8, pick_norm[mixed][1] + 1, "floor above the full-weight user's norm");
+    expect_users(1, "floor above the full-weight user's norm");
+
+    // A pick with a norm of zero
+    floor_selection(zero_norm, 3, 1, "floor 1 with a zero-norm pick");
+    expect_users(2, "floor 1 with a zero-norm pick");
+    floor_selection(zero_norm, 3, 0, "floor 0 with a zero-norm pick");
+    expect_users(3, "floor 0 with a zero-norm pick");
+
+    ahb_expect(ADDR_NORM_FLOOR, 0, "NORM_FLOOR read back");
+    finish_checks("floor_stops");
+  endtask
+
+  // Starts a packet with gaps and writes NORM_FLOOR once it has taken the given beats. The transfer
+  // must complete before the packet's last beat, and the packet keeps the floor of its first beat.
+  task automatic floor_inside_packet(int packet, int beats, logic [31:0] old_floor, logic [31:0] new_floor);
+    string what = $sformatf("NORM_FLOOR transfer after beat %0d of a packet", beats);
+    int done_before = results_done;
+    ahb_write(ADDR_NORM_FLOOR, old_floor);
+    wait_config_idle(what);
+    #(CONFIG_SETTLE_NS);
+    start_packet(packet, PACKET_BEATS - 1, PACKET_BEATS, 50);
+    wait (ingest_beats_taken >= beats);
+    ahb_write(ADDR_NORM_FLOOR, new_floor);
+    wait_config_idle(what);
+    if (ingest_pending == 0) fail($sformatf("%s: the packet ended before the transfer completed", what));
+    wait_ingest_idle(what);
+    wait_results(done_before + 1, what);
+    expect_users(floor_users(packet, 8, old_floor), what);
+  endtask
+
+  // Two configuration writes back to back while a packet is offered at a random point. The packet
+  // must see the configuration before, between or after them, never the second alone.
+  task automatic race_pair(int packet, logic [7:0] first_addr, logic [31:0] first_data, logic [7:0] second_addr,
+                           logic [31:0] second_data);
+    int done_before = results_done;
+    #(CONFIG_SETTLE_NS);
+    wait (s_axis_tready);
+    ahb_ops.push_back(ahb_op(1'b1, first_addr, first_data));
+    ahb_ops.push_back(ahb_op(1'b1, second_addr, second_data));
+    ahb_batches_requested++;
+    core_cycles(random_below(40));
+    send_packet(packet);
+    wait (ahb_batches_done == ahb_batches_requested);
+    if (ahb_wait_cycles[1] < 1) fail($sformatf("write to %h right after a write to %h did not wait", second_addr, first_addr));
+    wait_results(done_before + 1, "configuration pair");
+  endtask
+
+  task automatic test_floor_config();
+    int first;
+    int waits;
+    logic [31:0] stop_at_2;
+    logic [31:0] stop_at_3;
+    logic [31:0] stop_at_6;
+    load_floor_case(first);
+    stop_at_2 = pick_norm[first][2] + 1;
+    stop_at_3 = pick_norm[first][3] + 1;
+    stop_at_6 = pick_norm[first][6] + 1;
+    configure(8, 1, 3);
+
+    // A write during a selection applies from the next packet
+    for (int n = 0; n < 3; n++) begin
+      int done_before = results_done;
+      ahb_write(ADDR_NORM_FLOOR, stop_at_3);
+      wait_config_idle("floor before a selection");
+      #(CONFIG_SETTLE_NS);
+      send_packet(first);
+      core_cycles(20 + random_below(3000));
+      if (results_done != done_before) fail("selection ended before the NORM_FLOOR write");
+      ahb_write(ADDR_NORM_FLOOR, stop_at_6);
+      wait_results(done_before + 1, "NORM_FLOOR written during a selection");
+      expect_users(3, "NORM_FLOOR written during a selection");
+      wait_config_idle("floor during a selection");
+      send_packet(first);
+      wait_results(done_before + 2, "packet after a NORM_FLOOR write during a selection");
+      expect_users(6, "packet after a NORM_FLOOR write during a selection");
+    end
+
+    // A write during a held result applies from the next packet
+    ahb_write(ADDR_NORM_FLOOR, stop_at_2);
+    wait_config_idle("floor before a held result");
+    #(CONFIG_SETTLE_NS);
+    sink_mode = SINK_BUDGET;
+    sink_budget = 0;
+    send_packet(first);
+    wait (m_axis_tvalid);
+    ahb_write(ADDR_NORM_FLOOR, stop_at_6);
+    wait_config_idle("floor during a held result");
+    sink_mode = SINK_READY;
+    wait_results(results_done + 1, "NORM_FLOOR written during a held result");
+    expect_users(2, "NORM_FLOOR written during a held result");
+    send_packet(first);
+    wait_results(results_done + 1, "packet after a NORM_FLOOR write during a result");
+    expect_users(6, "packet after a NORM_FLOOR write during a result");
+
+    // A transfer that completes between a packet's first and last beats
+    floor_inside_packet(first, 1, stop_at_3, stop_at_6);
+    floor_inside_packet(first, 2, stop_at_6, stop_at_3);
+    floor_inside_packet(first, 40 + random_below(200), stop_at_3, 0);
+    floor_inside_packet(first, 300 + random_below(100), 0, stop_at_3);
+    floor_inside_packet(first, 440, stop_at_6, stop_at_2);
+    floor_inside_packet(first, 460, stop_at_2, stop_at_6);
+
+    // Back to back with USERS, in both orders, and twice to NORM_FLOOR
+    ahb_write_pair(ADDR_NORM_FLOOR, stop_at_3, ADDR_USERS, 5, waits);
+    if (waits < 1) fail("USERS write right after a NORM_FLOOR write did not wait");
+    wait_config_idle("NORM_FLOOR then USERS");
+    ahb_expect(ADDR_NORM_FLOOR, stop_at_3, "NORM_FLOOR after NORM_FLOOR then USERS");
+    ahb_expect(ADDR_USERS, 5, "USERS after NORM_FLOOR then USERS");
+    #(CONFIG_SETTLE_NS);
+    send_packet(first);
+    wait_results(results_done + 1, "NORM_FLOOR then USERS");
+    expect_users(3, "NORM_FLOOR then USERS");
+    ahb_write_pair(ADDR_USERS, 8, ADDR_NORM_FLOOR, stop_at_6, waits);
+    if (waits < 1) fail("NORM_FLOOR write right after a USERS write did not wait");
+    wait_config_idle("USERS then NORM_FLOOR");
+    #(CONFIG_SETTLE_NS);
+    send_packet(first);
+    wait_results(results_done + 1, "USERS then NORM_FLOOR");
+    expect_users(6, "USERS then NORM_FLOOR");
+    ahb_write_pair(ADDR_NORM_FLOOR, stop_at_2, ADDR_NORM_FLOOR, stop_at_3, waits);
+    if (waits < 1) fail("second of two back-to-back NORM_FLOOR writes did not wait");
+    wait_config_idle("two NORM_FLOOR writes");
+    ahb_expect(ADDR_NORM_FLOOR, stop_at_3, "NORM_FLOOR after two writes");
+    #(CONFIG_SETTLE_NS);
+    send_packet(first);
+    wait_results(results_done + 1, "two NORM_FLOOR writes");
+    expect_users(3, "two NORM_FLOOR writes");
+
+    // NORM_FLOOR written in the two core cycles before a first beat is not used by that packet
+    for (int lag = 0; lag < 2; lag++) begin
+      int logged;
+      int done_before;
+      ahb_write(ADDR_USERS, 8);
+      ahb_write(ADDR_NORM_FLOOR, stop_at_3);
+      wait_config_idle("floor before a late write");
+      #(CONFIG_SETTLE_NS);
+      logged = config_log_time.size();
+      done_before = results_done;
+      ahb_ops.push_back(ahb_op(1'b1, ADDR_NORM_FLOOR, stop_at_6));
+      ahb_batches_requested++;
+      wait (config_log_time.size() > logged);
+      core_cycles(lag);
+      send_packet(first);
+      wait (ahb_batches_done == ahb_batches_requested);
+      wait_results(done_before + 1, "late NORM_FLOOR write");
+      expect_users(3, $sformatf("NORM_FLOOR written %0d core cycles before the first beat", lag + 1));
+    end
+
+    // Pairs racing the first beat. From USERS 8 and a stop at user 2, USERS 4 then a stop at
+    // user 6 allows 2 or 4 users and never 6. From USERS 8 and floor 0, a stop at user 3 then
+    // USERS 5 allows 8 or 3 users and never 5.
+    for (int n = 0; n < 4; n++) begin
+      ahb_write(ADDR_USERS, 8);
+      ahb_write(ADDR_NORM_FLOOR, stop_at_2);
+      wait_config_idle("race settle");
+      race_pair(first, ADDR_USERS, 4, ADDR_NORM_FLOOR, stop_at_6);
+      ahb_write(ADDR_NORM_FLOOR, 0);
+      ahb_write(ADDR_USERS, 8);
+      wait_config_idle("race settle");
+      race_pair(first, ADDR_NORM_FLOOR, stop_at_3, ADDR_USERS, 5);
+    end
+    finish_checks("floor_config");
+  endtask
+
+  // A NORM_FLOOR read in the first fab cycle after a reset ends. After a core reset it is served
+  // with the value written, after a fab reset it gets the ERROR response and then reads 0.
+  task automatic expect_floor_first_cycle(reset_kind_t kind, logic [31:0] floor, string what);
+    logic [31:0] data;
+    bit refused;
+    ahb_read_first(ADDR_NORM_FLOOR, data, refused);
+    if (kind == RESET_CORE) begin
+      if (refused || data !== floor)
+        fail($sformatf("%s: NORM_FLOOR on the first fab edge: refused %b data %h, expected %h", what, refused, data, floor));
+    end else begin
+      if (!refused) fail($sformatf("%s: NORM_FLOOR read on the first fab edge after release was served", what));
+      ahb_expect(ADDR_NORM_FLOOR, 0, {what, ", NORM_FLOOR"});
+    end
+  endtask
+
+  // The packet offered in the first core cycle after a core reset waits for the configuration and
+  // uses the floor that the register shows.
+  task automatic floor_core_reset(int packet, traffic_point_t point, logic [31:0] floor, int users, string what);
+    ahb_write(ADDR_NORM_FLOOR, floor);
+    wait_config_idle(what);
+    #(CONFIG_SETTLE_NS);
+    traffic_to(packet, point);
+    pulse_exact(RESET_CORE);
+    sink_mode = SINK_READY;
+    start_packet(packet);
+    expect_floor_first_cycle(RESET_CORE, floor, what);
+    wait_results(results_done + 1, what);
+    expect_users(users, what);
+    expect_events(results_done - done_base, packets_malformed - error_base, what);
+    expect_selected(last_index_beat, what);
+  endtask
+
+  // A packet that has started before a fab reset keeps its floor. After the reset the registers
+  // read their reset values, and the next packet waits for ENABLE and runs with floor 0.
+  task automatic floor_fab_reset(int packet, traffic_point_t point, logic [31:0] floor, int users, string what);
+    logic [31:0] count;
+    int done_before = results_done;
+    configure(8, 1, 3);
+    ahb_write(ADDR_NORM_FLOOR, floor);
+    wait_config_idle(what);
+    #(CONFIG_SETTLE_NS);
+    traffic_to(packet, point);
+    pulse_exact(RESET_FAB);
+    sink_mode = SINK_READY;
+    expect_floor_first_cycle(RESET_FAB, floor, what);
+    wait_ingest_idle(what);
+    wait_results(done_before + 1, what);
+    expect_users(users, what);
+
+    // The done event of a result taken right after the release may be lost
+    fab_cycles(20);
+    ahb_read(ADDR_DONE_COUNT, count);
+    if (point == AT_RESULT) begin
+      if (count > 1) fail($sformatf("%s: DONE_COUNT %0d", what, count));
+    end else if (count != 1) begin
+      fail($sformatf("%s: DONE_COUNT %0d, expected 1", what, count));
+    end
+    expect_selected(count == 1 ? last_index_beat : 64'h0, what);
+    done_base = results_done - count;
+    expect_registers(what);
+    ahb_expect(ADDR_NORM_FLOOR, 0, {what, ", NORM_FLOOR"});
+
+    start_packet(packet);
+    expect_held_off(200, {what, ", ENABLE clear"});
+    configure(8, 1, 3);
+    wait_results(done_before + 2, what);
+    expect_users(8, {what, ", next packet"});
+  endtask
+
+  // A process of its own writes NORM_FLOOR late in a core reset, instead of a fork in the test,
+  // because Verilator's split of a long process loses the fork's join state.
+  event floor_in_reset_go;
+  logic [31:0] floor_in_reset_value = '0;
+  bit floor_in_reset_done = 1'b0;
+
+  initial begin
+    forever begin
+      @(floor_in_reset_go);
+      floor_in_reset_done = 1'b0;
+      #(8.0);
+      ahb_expect(ADDR_STATUS, 32'h2, "STATUS late in a core reset");
+      ahb_ops.push_back(ahb_op(1'b1, ADDR_NORM_FLOOR, floor_in_reset_value));
+      ahb_submit();
+      if (ahb_wait_cycles[0] != 0) fail($sformatf("NORM_FLOOR write during a core reset waited %0d cycles", ahb_wait_cycles[0]));
+      if (core_rst_n) fail("NORM_FLOOR write during a core reset ended after the reset");
+      floor_in_reset_done = 1'b1;
+    end
+  end
+
+  task automatic test_floor_reset();
+    int first;
+    logic [31:0] stop_at_2;
+    logic [31:0] stop_at_4;
+    load_floor_case(first);
+    stop_at_2 = pick_norm[first][2] + 1;
+    stop_at_4 = pick_norm[first][4] + 1;
+    configure(8, 1, 3);
+
+    // Core reset alone in mid-traffic
+    floor_core_reset(first, AT_PACKET, stop_at_4, 4, "core reset mid-packet");
+    floor_core_reset(first, AT_SELECTION, stop_at_2, 2, "core reset mid-selection");
+    floor_core_reset(first, AT_RESULT, stop_at_4, 4, "core reset mid-result");
+
+    // A NORM_FLOOR write during a core reset completes without a wait state and applies to the
+    // packet offered in the first cycle after
+    floor_in_reset_value = stop_at_2;
+    -> floor_in_reset_go;
+    pulse_exact(RESET_CORE);
+    start_packet(first);
+    wait (floor_in_reset_done);
+    wait_results(results_done + 1, "packet after a NORM_FLOOR write during a core reset");
+    expect_users(2, "packet after a NORM_FLOOR write during a core reset");
+
+    // Fab reset alone in mid-traffic
+    floor_fab_reset(first, AT_PACKET, stop_at_4, 4, "fab reset mid-packet");
+    floor_fab_reset(first, AT_SELECTION, stop_at_2, 2, "fab reset mid-selection");
+    floor_fab_reset(first, AT_RESULT, stop_at_4, 4, "fab reset mid-result");
+
+    // A NORM_FLOOR write in the first fab cycle after a fab reset is refused, and its repeat applies
+    configure(8, 1, 3);
+    pulse_exact(RESET_FAB);
+    ahb_ops.push_back(ahb_op(1'b1, ADDR_NORM_FLOOR, stop_at_2));
+    ahb_ops.push_back(ahb_op(1'b0, ADDR_NORM_FLOOR));
+    ahb_submit_refused("NORM_FLOOR write after fab reset");
+    if (ahb_read_data[1] !== 32'h0) fail($sformatf("refused NORM_FLOOR write: NORM_FLOOR reads %h", ahb_read_data[1]));
+    ahb_write(ADDR_NORM_FLOOR, stop_at_2);
+    ahb_expect(ADDR_NORM_FLOOR, stop_at_2, "NORM_FLOOR write repeated after fab reset");
+    configure(8, 1, 3);
+    #(CONFIG_SETTLE_NS);
+    send_packet(first);
+    wait_results(results_done + 1, "packet after a repeated NORM_FLOOR write");
+    expect_users(2, "packet after a repeated NORM_FLOOR write");
+    finish_checks("floor_reset");
+  endtask
+
+  task automatic test_floor_ahb();
+    int first;
+    int waits;
+    logic [31:0] stop_at_3;
+    load_floor_case(first);
+    stop_at_3 = pick_norm[first][3] + 1;
+
+    // Reset value, read and write
+    ahb_expect(ADDR_NORM_FLOOR, 0, "NORM_FLOOR reset value");
+    for (int bit_index = 0; bit_index < 32; bit_index++) begin
+      ahb_write(ADDR_NORM_FLOOR, 32'h1 << bit_index);
+      ahb_expect(ADDR_NORM_FLOOR, 32'h1 << bit_index, "NORM_FLOOR walking one");
+      wait_config_idle("NORM_FLOOR walking one");
+    end
+    ahb_write(ADDR_NORM_FLOOR, 32'hffff_ffff);
+    ahb_expect(ADDR_NORM_FLOOR, 32'hffff_ffff, "NORM_FLOOR all ones");
+    wait_config_idle("NORM_FLOOR all ones");
+    ahb_write(ADDR_NORM_FLOOR, 32'ha5a5_5a5a);
+    ahb_expect(ADDR_NORM_FLOOR, 32'ha5a5_5a5a, "NORM_FLOOR pattern");
+    ahb_expect(ADDR_USERS, 8, "USERS after NORM_FLOOR writes");
+    ahb_expect(ADDR_CONTROL, 0, "CONTROL after NORM_FLOOR writes");
+    ahb_expect(ADDR_IRQ_ENABLE, 0, "IRQ_ENABLE after NORM_FLOOR writes");
+    wait_config_idle("NORM_FLOOR pattern");
+
+    // Every write starts a transfer, an unchanged value too, and the next write waits for it
+    for (int n = 0; n < 2; n++) begin
+      ahb_ops.push_back(ahb_op(1'b1, ADDR_NORM_FLOOR, 32'ha5a5_5a5a));
+      ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS));
+      ahb_submit();
+      if (ahb_read_data[1] !== 32'h1) fail($sformatf("STATUS right after a NORM_FLOOR write: %h, expected CONFIG_BUSY", ahb_read_data[1]));
+      wait_config_idle("unchanged NORM_FLOOR");
+    end
+    ahb_write_pair(ADDR_NORM_FLOOR, 32'h1234_5678, ADDR_NORM_FLOOR, 32'h0765_4321, waits);
+    if (waits < 1) fail("second of two back-to-back NORM_FLOOR writes did not wait");
+    ahb_expect(ADDR_NORM_FLOOR, 32'h0765_4321, "NORM_FLOOR after back-to-back writes");
+    wait_config_idle("back-to-back NORM_FLOOR");
+    ahb_write_pair(ADDR_CONTROL, 0, ADDR_NORM_FLOOR, 32'h0000_0100, waits);
+    if (waits < 1) fail("NORM_FLOOR write right after a CONTROL write did not wait");
+    wait_config_idle("CONTROL and NORM_FLOOR");
+
+    // 0x24 and 0x2C stay unmapped: a write there starts no transfer
+    ahb_expect(8'h24, 0, "read of 0x24");
+    ahb_expect(8'h2c, 0, "read of 0x2C");
+    ahb_ops.push_back(ahb_op(1'b1, 8'h24, 32'hffff_ffff));
+    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS));
+    ahb_ops.push_back(ahb_op(1'b1, 8'h2c, 32'hffff_ffff));
+    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS));
+    ahb_ops.push_back(ahb_op(1'b0, 8'h24));
+    ahb_submit();
+    if (ahb_read_data[1] !== 32'h0) fail($sformatf("STATUS after a write to 0x24: %h", ahb_read_data[1]));
+    if (ahb_read_data[3] !== 32'h0) fail($sformatf("STATUS after a write to 0x2C: %h", ahb_read_data[3]));
+    if (ahb_read_data[4] !== 32'h0) fail($sformatf("read of 0x24 after a write: %h", ahb_read_data[4]));
+    ahb_expect(ADDR_NORM_FLOOR, 32'h0000_0100, "NORM_FLOOR after writes to 0x24 and 0x2C");
+    ahb_expect(ADDR_USERS, 8, "USERS after writes to 0x24 and 0x2C");
+
+    // ERROR responses change nothing
+    ahb_expect_error(1'b1, ADDR_NORM_FLOOR, HSIZE_BYTE, 32'h5);
+    ahb_expect_error(1'b1, ADDR_NORM_FLOOR, HSIZE_HALF, 32'h5);
+    ahb_expect_error(1'b1, ADDR_NORM_FLOOR + 8'h1, HSIZE_WORD, 32'h5);
+    ahb_expect_error(1'b1, ADDR_NORM_FLOOR + 8'h2, HSIZE_WORD, 32'h5);
+    ahb_expect_error(1'b0, ADDR_NORM_FLOOR, HSIZE_BYTE);
+    ahb_expect_error(1'b0, ADDR_NORM_FLOOR + 8'h3, HSIZE_WORD);
+    fab_cycles(2);
+    ahb_expect(ADDR_NORM_FLOOR, 32'h0000_0100, "NORM_FLOOR after ERROR transfers");
+    ahb_expect(ADDR_STATUS, 0, "STATUS after ERROR transfers");
+
+    // A malformed packet with a nonzero floor raises PACKET_ERROR and gives no result, and the
+    // next packet runs with the floor
+    configure(8, 1, 2);
+    ahb_write(ADDR_NORM_FLOOR, stop_at_3);
+    wait_config_idle("floor before malformed packets");
+    send_packet(first, 200, 201);
+    expect_events(0, 1, "early tlast with a floor", 2'b10);
+    if (irq !== 1'b1) fail("irq low with PACKET_ERROR pending and enabled");
+    send_packet(first);
+    wait_results(1, "packet after early tlast with a floor");
+    expect_users(3, "packet after early tlast with a floor");
+    expect_events(1, 1, "packet after early tlast with a floor", 2'b11);
+    expect_selected(last_index_beat, "packet after early tlast with a floor");
+    ahb_write(ADDR_IRQ_STATUS, 32'h3);
+    expect_irq("after clear");
+    send_packet(first, 519, 520);
+    send_packet(first);
+    wait_results(2, "packet after a missing tlast with a floor");
+    expect_users(3, "packet after a missing tlast with a floor");
+    expect_events(2, 2, "missing tlast with a floor", 2'b11);
+    ahb_write(ADDR_IRQ_ENABLE, 1);
+    ahb_write(ADDR_IRQ_STATUS, 32'h1);
+    expect_irq("DONE cleared, PACKET_ERROR masked");
+    if (irq !== 1'b0) fail("irq high with only a masked PACKET_ERROR pending");
+    send_malformed_short(first);
+    expect_events(2, 3, "short packet with a floor", 2'b10);
+    send_packet(first);
+    wait_results(3, "packet after a short packet with a floor");
+    expect_users(3, "packet after a short packet with a floor");
+    expect_events(3, 3, "packet after a short packet with a floor", 2'b11);
+    if (irq !== 1'b1) fail("irq low with DONE pending and enabled");
+    finish_checks("floor_ahb");
+  endtask
+
   // WATCHDOG
   real watchdog_us = 100.0;
 
@@ -2134,7 +2688,7 @@
   // MAIN
   typedef enum int {TEST_NONE, TEST_WORKLOAD, TEST_USERS, TEST_CORNERS, TEST_STALLS, TEST_MALFORMED, TEST_AHB,
                     TEST_CORE_RESET, TEST_FAB_RESET, TEST_BOTH_RESET, TEST_CONFIG, TEST_CORE_RESET_SWEEP,
-                    TEST_FAB_RESET_SWEEP} test_t;
+                    TEST_FAB_RESET_SWEEP, TEST_FLOOR_STOPS, TEST_FLOOR_CONFIG, TEST_FLOOR_RESET, TEST_FLOOR_AHB} test_t;
   string test_name = "workload";
   test_t test_id = TEST_NONE;
   logic test_go = 1'b0;
@@ -2168,6 +2722,10 @@
       "config": test_id = TEST_CONFIG;
       "core_reset_sweep": test_id = TEST_CORE_RESET_SWEEP;
       "fab_reset_sweep": test_id = TEST_FAB_RESET_SWEEP;
+      "floor_stops": test_id = TEST_FLOOR_STOPS;
+      "floor_config": test_id = TEST_FLOOR_CONFIG;
+      "floor_reset": test_id = TEST_FLOOR_RESET;
+      "floor_ahb": test_id = TEST_FLOOR_AHB;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         end_run();
@@ -2176,6 +2734,8 @@
     case (test_id)
       TEST_WORKLOAD, TEST_FAB_RESET: watchdog_us = 60.0;
       TEST_CORE_RESET_SWEEP, TEST_FAB_RESET_SWEEP: watchdog_us = 400.0;
+      TEST_FLOOR_STOPS, TEST_FLOOR_CONFIG: watchdog_us = 250.0;
+      TEST_FLOOR_RESET: watchdog_us = 150.0;
       default: watchdog_us = 40.0;
     endcase
     case (test_id)
@@ -2260,4 +2820,28 @@
     end_run();
   end
 
+  initial begin
+    wait (test_go && test_id == TEST_FLOOR_STOPS);
+    test_floor_stops();
+    end_run();
+  end
+
+  initial begin
+    wait (test_go && test_id == TEST_FLOOR_CONFIG);
+    test_floor_config();
+    end_run();
+  end
+
+  initial begin
+    wait (test_go && test_id == TEST_FLOOR_RESET);
+    test_floor_reset();
+    end_run();
+  end
+
+  initial begin
+    wait (test_go && test_id == TEST_FLOOR_AHB);
+    test_floor_ahb();
+    end_run();
+  end
+
 endmodule
