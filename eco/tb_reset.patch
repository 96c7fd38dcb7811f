diff -ruN orig/tb/rockling_qrd_tb.sv new/tb/rockling_qrd_tb.sv
--- orig/tb/rockling_qrd_tb.sv	2026-12-28 18:39:06.055680965 +0000
+++ new/tb/rockling_qrd_tb.sv	2026-12-28 19:02:48.748871451 +0000
@@ -2675,6 +2675,436 @@
     finish_checks("floor_ahb");
   endtask
 
+  // STATUS DURING A CORE RESET
+  localparam int STATUS_POINTS = 48;           // reset starts, half a core cycle apart
+  localparam int STATUS_TRACE_READS = 64;
+  localparam real IN_RESET_CROSSING_NS = 14.0;  // minimum reset length less its margin of 3 fab cycles
+  localparam int PHASE_SEARCH_CYCLES = 2500;
+  localparam real LONG_CORE_RESET_NS = 3800.0;
+  localparam int FAB_RESETS_INSIDE = 25;
+  localparam real FAB_RESET_SPACING_NS = 145.3;
+  localparam int FAB_TRIAL_READS = 40;
+  localparam int RELEASE_TRACE_READS = 60;
+
+  // Every STATUS read that shows CORE_IN_RESET with CONFIG_BUSY set is counted while the rule is on.
+  bit status_rule_on = 1'b0;
+  logic status_read_phase = 1'b0;
+  int status_both_reads = 0;
+  realtime status_both_first = 0.0;
+
+  always @(posedge fab_clk) begin
+    if (status_rule_on && status_read_phase && ahb_hreadyout && !ahb_hresp && ahb_hrdata[1:0] == 2'b11) begin
+      if (status_both_reads == 0) status_both_first = $realtime;
+      status_both_reads++;
+    end
+    if (ahb_hready)
+      status_read_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite && ahb_haddr == ADDR_STATUS &&
+                          ahb_hsize == HSIZE_WORD && fab_rst_n;
+  end
+
+  task automatic expect_status_rule(string what);
+    if (status_both_reads > 0)
+      fail($sformatf("%s: %0d STATUS reads showed CORE_IN_RESET with CONFIG_BUSY set, the first at %0.3f ns", what,
+                     status_both_reads, status_both_first));
+  endtask
+
+  // The clock process rounds its delays to the time precision, so the core period is measured.
+  real core_period_seen = 0.0;
+
+  task automatic measure_core_period();
+    realtime first_rise;
+    @(posedge core_clk);
+    first_rise = core_rise_time;
+    @(posedge core_clk);
+    core_period_seen = core_rise_time - first_rise;
+  endtask
+
+  function automatic real core_phase(realtime at);
+    real phase = at - core_rise_time;
+    return phase - core_period_seen * $floor(phase / core_period_seen);
+  endfunction
+
+  function automatic bit same_core_phase(real first, real second);
+    real difference = first > second ? first - second : second - first;
+    return difference < 0.0005 || difference > core_period_seen - 0.0005;
+  endfunction
+
+  // A reset edge in the time step of a core_clk rise is moved 10 ps later, so that the first
+  // synchronizer sample is not decided by process order.
+  task automatic core_reset_edge_point();
+    real phase = core_phase($realtime);
+    if (phase < 0.005 || phase > core_period_seen - 0.005) #(0.01);
+  endtask
+
+  function automatic string register_name(logic [7:0] addr);
+    case (addr)
+      ADDR_CONTROL: return "CONTROL";
+      ADDR_USERS: return "USERS";
+      ADDR_NORM_FLOOR: return "NORM_FLOOR";
+      ADDR_STATUS: return "STATUS";
+      default: return $sformatf("%h", addr);
+    endcase
+  endfunction
+
+  function automatic string status_digit(logic [31:0] data);
+    if ($isunknown(data) || data > 32'h3) return "?";
+    return $sformatf("%0d", data);
+  endfunction
+
+  // One pass of a reset point: a configuration write, then STATUS in every fab cycle, with a second
+  // write in place of read write_slot when that is above 0. core_rst_n falls reset_offset_ns after
+  // the first write's data phase ends (the anchor). Given an anchor phase, the pass first waits
+  // until the core clock will have that phase at the anchor, so that it repeats an earlier pass
+  // edge for edge.
+  realtime trace_anchor;
+  realtime trace_reset_fall;
+  realtime trace_reset_rise;
+  real trace_phase;
+
+  task automatic status_trace(logic [7:0] first_addr, logic [31:0] first_data, int write_slot,
+                              logic [7:0] second_addr, logic [31:0] second_data, real reset_offset_ns,
+                              real anchor_phase);
+    int waited = 0;
+    @(negedge fab_clk);
+    while (anchor_phase >= 0.0 && !same_core_phase(core_phase($realtime + 1.5 * FAB_PERIOD_NS), anchor_phase)) begin
+      @(negedge fab_clk);
+      if (++waited > PHASE_SEARCH_CYCLES) begin
+        fail($sformatf("no fab cycle with core phase %0.4f ns found for a repeated pass", anchor_phase));
+        break;
+      end
+    end
+
+    ahb_ops.push_back(ahb_op(1'b1, first_addr, first_data));
+    for (int slot = 1; slot <= STATUS_TRACE_READS; slot++)
+      ahb_ops.push_back(slot == write_slot ? ahb_op(1'b1, second_addr, second_data) : ahb_op(1'b0, ADDR_STATUS));
+    ahb_batches_requested++;
+    @(posedge fab_clk);
+    @(posedge fab_clk);
+    trace_anchor = $realtime;
+    trace_phase = core_phase(trace_anchor);
+
+    #(reset_offset_ns);
+    core_reset_edge_point();
+    trace_reset_fall = $realtime;
+    assert_core_reset();
+    #(MIN_RESET_NS);
+    trace_reset_rise = $realtime;
+    release_core_reset();
+    wait (ahb_batches_done == ahb_batches_requested);
+    if (ahb_wait_cycles[0] != 0) fail($sformatf("write to %h with CONFIG_BUSY clear waited %0d cycles", first_addr,
+                                                ahb_wait_cycles[0]));
+  endtask
+
+  // Checks every read of the last pass and returns the pass as a string, a hex digit for each read
+  // and W for the second write. Reads go busy, maybe idle, in reset, busy with the configuration
+  // sent again, then idle. A read of 3 is counted by the caller and taken as in reset here.
+  function automatic string check_status_trace(int write_slot, output string problem);
+    string reads = "W";
+    int stage = 0;  // busy, idle, in reset, resent, idle after
+    realtime data_end = trace_anchor;
+    problem = "";
+    for (int slot = 1; slot <= STATUS_TRACE_READS; slot++) begin
+      logic [31:0] data = ahb_read_data[slot];
+      data_end += FAB_PERIOD_NS * (1 + ahb_wait_cycles[slot]);
+      if (slot == write_slot) begin
+        reads = {reads, "W"};
+        continue;
+      end
+      reads = {reads, status_digit(data)};
+      if (problem != "") continue;
+
+      if ($isunknown(data) || data > 32'h3)
+        problem = $sformatf("read %0d gave %h", slot, data);
+      else if (data[1] && data_end <= trace_reset_fall)
+        problem = $sformatf("read %0d shows CORE_IN_RESET before core_rst_n fell", slot);
+      else if (!data[1] && data_end >= trace_reset_fall + IN_RESET_CROSSING_NS && data_end <= trace_reset_rise)
+        problem = $sformatf("read %0d, %0.1f ns into the core reset, shows no CORE_IN_RESET", slot,
+                            data_end - trace_reset_fall);
+      else if (data[1] && data_end >= trace_reset_rise + IN_RESET_CROSSING_NS)
+        problem = $sformatf("read %0d, %0.1f ns after the core reset, still shows CORE_IN_RESET", slot,
+                            data_end - trace_reset_rise);
+      else if (slot == 1 && data != 32'h1)
+        problem = $sformatf("first read after the write gave %h, not CONFIG_BUSY", data);
+      else begin
+        case ({data[1], data[0] && !data[1]})
+          2'b10: if (stage <= 2) stage = 2; else problem = $sformatf("read %0d: CORE_IN_RESET again", slot);
+          2'b01: if (stage == 0 || stage == 3) ; else if (stage == 2) stage = 3;
+                 else problem = $sformatf("read %0d: CONFIG_BUSY with no transfer to send", slot);
+          default: if (stage <= 1) stage = 1; else if (stage >= 3) stage = 4;
+                   else problem = $sformatf("read %0d: idle right after CORE_IN_RESET, with no configuration sent", slot);
+        endcase
+      end
+    end
+    if (problem == "" && stage != 4) problem = "STATUS not idle after the configuration was sent again";
+    return reads;
+  endfunction
+
+  function automatic bit status_reads_both(int write_slot);
+    for (int slot = 1; slot <= STATUS_TRACE_READS; slot++)
+      if (slot != write_slot && ahb_read_data[slot][1:0] === 2'b11) return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // After a pass the configuration is sent again and the core's ENABLE settles, which the ingest
+  // monitor checks against CONTROL.
+  task automatic settle_after_trace(string what);
+    wait_config_idle(what);
+    expect_registers(what);
+    ahb_expect(ADDR_NORM_FLOOR, model_floor, {what, ", NORM_FLOOR"});
+    #(RESET_SETTLE_NS);
+  endtask
+
+  task automatic test_status_core_reset();
+    int first;
+    int both_points = 0;
+    int wait_points = 0;
+    int rule_points = 0;
+    string both_list = "";
+    string wait_list = "";
+    string rule_first = "";
+    first = load_case("workload");
+    measure_core_period();
+    status_rule_on = 1'b1;
+    configure(8, 1, 0);
+
+    for (int point = 0; point < STATUS_POINTS; point++) begin
+      real offset = (point + 1) * core_period_seen / 2.0;
+      logic [7:0] first_addr = point % 2 == 0 ? ADDR_CONTROL : ADDR_USERS;
+      logic [31:0] first_data = point % 2 == 0 ? 32'(point % 4 == 0) : 32'(1 + point % 8);
+      logic [7:0] second_addr = point % 3 == 0 ? ADDR_CONTROL : point % 3 == 1 ? ADDR_USERS : ADDR_NORM_FLOOR;
+      logic [31:0] second_data = point % 3 == 0 ? 32'h1 : point % 3 == 1 ? 32'(8 - point % 8) : 32'h0;
+      string what = $sformatf("core reset %0.3f ns after a %s write", offset, register_name(first_addr));
+      logic [31:0] reads_alone [STATUS_TRACE_READS + 1];
+      string problem;
+      string alone;
+      string with_write = "";
+      int in_reset_slot = 0;
+      int second_waits = 0;
+      bit both;
+
+      // STATUS alone
+      status_trace(first_addr, first_data, 0, ADDR_STATUS, 0, offset, -1.0);
+      foreach (reads_alone[slot]) reads_alone[slot] = ahb_read_data[slot];
+      both = status_reads_both(0);
+      alone = check_status_trace(0, problem);
+      for (int slot = STATUS_TRACE_READS; slot >= 1; slot--)
+        if (reads_alone[slot][1] === 1'b1) in_reset_slot = slot;
+      settle_after_trace(what);
+
+      // A write in the first cycle that shows CORE_IN_RESET
+      if (in_reset_slot == 0) begin
+        if (problem == "") problem = "no read shows CORE_IN_RESET";
+      end else begin
+        string repeat_problem;
+        status_trace(first_addr, first_data, in_reset_slot, second_addr, second_data, offset, trace_phase);
+        second_waits = ahb_wait_cycles[in_reset_slot];
+        both |= status_reads_both(in_reset_slot);
+        with_write = check_status_trace(in_reset_slot, repeat_problem);
+        if (problem == "") problem = repeat_problem;
+        if (problem == "" && in_reset_slot > 1 && ahb_read_data[in_reset_slot - 1] !== reads_alone[in_reset_slot - 1])
+          problem = "the repeated pass is not in step with the first";
+        if (problem == "" && second_waits == 0 && ahb_read_data[in_reset_slot + 1][1] !== 1'b1)
+          problem = "the repeated pass is not in step with the first";
+        settle_after_trace(what);
+      end
+
+      if (both || second_waits != 0 || problem != "")
+        $display("status_core_reset point %0d, %s, core phase %0.3f ns: STATUS %s, with a %s write %s, waited %0d%s",
+                 point, what, trace_phase, alone, register_name(second_addr), with_write, second_waits,
+                 problem == "" ? problem : {", ", problem});
+      if (both) begin
+        both_points++;
+        both_list = $sformatf("%s %0d", both_list, point);
+      end
+      if (second_waits != 0) begin
+        wait_points++;
+        wait_list = $sformatf("%s %0d", wait_list, point);
+      end
+      if (problem != "") begin
+        if (rule_points == 0) rule_first = $sformatf("point %0d, %s: %s", point, what, problem);
+        rule_points++;
+      end
+    end
+
+    if (both_points > 0)
+      fail($sformatf("STATUS read CORE_IN_RESET with CONFIG_BUSY set at %0d of %0d reset points:%s", both_points,
+                     STATUS_POINTS, both_list));
+    if (wait_points > 0)
+      fail($sformatf("a write in the first fab cycle that shows CORE_IN_RESET waited at %0d of %0d reset points:%s",
+                     wait_points, STATUS_POINTS, wait_list));
+    if (rule_points > 0)
+      fail($sformatf("STATUS out of order at %0d of %0d reset points, first at %s", rule_points, STATUS_POINTS, rule_first));
+
+    // The configuration last written reaches the core
+    ahb_write(ADDR_CONTROL, 1);
+    wait_config_idle("status_core_reset last ENABLE");
+    #(CONFIG_SETTLE_NS);
+    send_packet(first);
+    wait_results(results_done + 1, "packet after the STATUS sweep");
+    if (sink_users != model_users) fail($sformatf("packet after the STATUS sweep used USERS %0d, registers show %0d",
+                                                   sink_users, model_users));
+    finish_checks("status_core_reset");
+    expect_status_rule("status_core_reset");
+  endtask
+
+  // A fab reset of the minimum length inside a long core reset. From the given fab_clk edge after
+  // its release the master reads STATUS, writes a configuration register and reads STATUS again,
+  // with gap idle cycles between them, then reads STATUS in every cycle. Every read must give 2
+  // and the write must not wait. Returns the pass as a string as check_status_trace does.
+  task automatic fab_reset_in_core_reset(int first_edge, int gap, logic [7:0] addr, logic [31:0] data,
+                                         output string reads, output string problem, output bit both,
+                                         output int write_waits);
+    ahb_op_t idle = ahb_op(1'b0, ADDR_STATUS);
+    int write_index = 1 + gap;
+    idle.trans = HTRANS_IDLE;
+    pulse_fab_reset(MIN_RESET_NS);
+    do @(posedge fab_clk); while (fab_release_edges() < first_edge - 1);
+    @(negedge fab_clk);
+
+    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, HSIZE_WORD, 0, 1));
+    repeat (gap) ahb_ops.push_back(idle);
+    ahb_ops.push_back(ahb_op(1'b1, addr, data));
+    repeat (gap) ahb_ops.push_back(idle);
+    repeat (1 + FAB_TRIAL_READS) ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS));
+    ahb_submit();
+
+    reads = "";
+    problem = "";
+    both = 1'b0;
+    write_waits = ahb_wait_cycles[write_index];
+    for (int index = 0; index < ahb_read_data.size(); index++) begin
+      if (index == write_index) begin
+        reads = {reads, "W"};
+      end else if (index == 0 || index > write_index + gap) begin
+        reads = {reads, status_digit(ahb_read_data[index])};
+        if (ahb_read_data[index] === 32'h3) both = 1'b1;
+        if (problem == "" && ahb_read_data[index] !== 32'h2)
+          problem = $sformatf("read %0d from the first served edge gave %h", index, ahb_read_data[index]);
+      end
+    end
+    if (ahb_refused[0]) problem = "first access refused";
+  endtask
+
+  // Reads across the core release go in reset, busy with the configuration, then idle. The first
+  // read's data phase ends on trace_anchor.
+  task automatic check_release_trace();
+    string reads = "";
+    string problem = "";
+    int stage = 0;  // in reset, resent, idle
+    foreach (ahb_read_data[index]) begin
+      logic [31:0] data = ahb_read_data[index];
+      realtime data_end = trace_anchor + index * FAB_PERIOD_NS;
+      reads = {reads, status_digit(data)};
+      if (problem != "") continue;
+      if (data_end <= trace_reset_rise && data !== 32'h2)
+        problem = $sformatf("read %0d, before the release, gave %h", index, data);
+      else if (data_end >= trace_reset_rise + IN_RESET_CROSSING_NS && data[1] !== 1'b0)
+        problem = $sformatf("read %0d, %0.1f ns after the release, gave %h", index, data_end - trace_reset_rise, data);
+      else if (data === 32'h2 && stage == 0) ;
+      else if (data === 32'h1 && stage <= 1) stage = 1;
+      else if (data === 32'h0 && stage >= 1) stage = 2;
+      else problem = $sformatf("read %0d gave %h", index, data);
+    end
+    if (problem == "" && stage != 2) problem = "STATUS not idle after the configuration was sent";
+    if (problem != "") fail($sformatf("core release after fab resets, STATUS %s: %s", reads, problem));
+  endtask
+
+  task automatic test_status_fab_in_core_reset();
+    int first;
+    int both_trials = 0;
+    int wait_trials = 0;
+    int rule_trials = 0;
+    string both_list = "";
+    string wait_list = "";
+    string rule_first = "";
+    first = load_case("workload");
+    measure_core_period();
+    status_rule_on = 1'b1;
+    if ($realtime < 100.0) #(100.0 - $realtime);
+
+    // The first fab reset starts 97 ns into the first core reset and 3 ns into the second, before
+    // the fab side can have seen the core in reset.
+    for (int hold = 0; hold < 2; hold++) begin
+      realtime fall;
+      string reads;
+      string problem;
+      core_reset_edge_point();
+      fall = $realtime;
+      assert_core_reset();
+
+      for (int trial = 0; trial < FAB_RESETS_INSIDE; trial++) begin
+        int first_edge = 3 + trial % 6;
+        int gap = (trial / 6) % 2;
+        logic [7:0] addr = trial % 3 == 0 ? ADDR_CONTROL : trial % 3 == 1 ? ADDR_USERS : ADDR_NORM_FLOOR;
+        logic [31:0] data = trial % 3 == 0 ? 32'h1 : trial % 3 == 1 ? 32'(1 + trial % 8) : 32'(trial) << 12;
+        realtime start = fall + (hold == 0 ? 97.0 : 3.0) + trial * FAB_RESET_SPACING_NS;
+        int label = hold * FAB_RESETS_INSIDE + trial;
+        bit both;
+        int write_waits;
+        if ($realtime > start) fail($sformatf("fab reset %0d inside the core reset starts late", label));
+        else #(start - $realtime);
+        fab_reset_in_core_reset(first_edge, gap, addr, data, reads, problem, both, write_waits);
+        if (!(core_rst_n === 1'b0)) problem = "the core reset ended before the accesses";
+
+        if (both || write_waits != 0 || problem != "")
+          $display("status_fab_in_core_reset fab reset %0d at %0.3f ns, edge %0d, gap %0d: STATUS %s, %s write waited %0d%s",
+                   label, start, first_edge, gap, reads, register_name(addr), write_waits,
+                   problem == "" ? problem : {", ", problem});
+        if (both) begin
+          both_trials++;
+          both_list = $sformatf("%s %0d", both_list, label);
+        end
+        if (write_waits != 0) begin
+          wait_trials++;
+          wait_list = $sformatf("%s %0d", wait_list, label);
+        end
+        if (problem != "") begin
+          if (rule_trials == 0) rule_first = $sformatf("fab reset %0d, first access on edge %0d, gap %0d: %s", label,
+                                                       first_edge, gap, problem);
+          rule_trials++;
+        end
+      end
+
+      // STATUS in every cycle across the core release. No configuration is sent before it, and
+      // the one sent after it carries the CONTROL write of the last fab reset.
+      #(fall + LONG_CORE_RESET_NS - 20.0 - $realtime);
+      @(negedge fab_clk);
+      repeat (RELEASE_TRACE_READS) ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS));
+      ahb_batches_requested++;
+      @(posedge fab_clk);
+      @(posedge fab_clk);
+      trace_anchor = $realtime;
+      #(fall + LONG_CORE_RESET_NS - $realtime);
+      core_reset_edge_point();
+      trace_reset_rise = $realtime;
+      release_core_reset();
+      wait (ahb_batches_done == ahb_batches_requested);
+      check_release_trace();
+      wait_config_idle("after the long core reset");
+      expect_registers("after the long core reset");
+      ahb_expect(ADDR_NORM_FLOOR, 0, "NORM_FLOOR after the long core reset");
+      #(RESET_SETTLE_NS);
+    end
+
+    if (both_trials > 0)
+      fail($sformatf("STATUS read CORE_IN_RESET with CONFIG_BUSY set after %0d of %0d fab resets inside a core reset:%s",
+                     both_trials, 2 * FAB_RESETS_INSIDE, both_list));
+    if (wait_trials > 0)
+      fail($sformatf("a write inside a core reset waited after %0d of %0d fab resets:%s", wait_trials,
+                     2 * FAB_RESETS_INSIDE, wait_list));
+    if (rule_trials > 0)
+      fail($sformatf("STATUS not 2 inside a core reset after %0d of %0d fab resets, first at %s", rule_trials,
+                     2 * FAB_RESETS_INSIDE, rule_first));
+
+    // The configuration that the registers show reaches the core
+    send_packet(first);
+    wait_results(results_done + 1, "packet after fab resets inside a core reset");
+    if (sink_users != MAX_USERS) fail($sformatf("packet after fab resets inside a core reset used USERS %0d, expected %0d",
+                                                 sink_users, MAX_USERS));
+    finish_checks("status_fab_in_core_reset");
+    expect_status_rule("status_fab_in_core_reset");
+  endtask
+
   // WATCHDOG
   real watchdog_us = 100.0;
 
@@ -2688,7 +3118,8 @@
   // MAIN
   typedef enum int {TEST_NONE, TEST_WORKLOAD, TEST_USERS, TEST_CORNERS, TEST_STALLS, TEST_MALFORMED, TEST_AHB,
                     TEST_CORE_RESET, TEST_FAB_RESET, TEST_BOTH_RESET, TEST_CONFIG, TEST_CORE_RESET_SWEEP,
-                    TEST_FAB_RESET_SWEEP, TEST_FLOOR_STOPS, TEST_FLOOR_CONFIG, TEST_FLOOR_RESET, TEST_FLOOR_AHB} test_t;
+                    TEST_FAB_RESET_SWEEP, TEST_FLOOR_STOPS, TEST_FLOOR_CONFIG, TEST_FLOOR_RESET, TEST_FLOOR_AHB,
+                    TEST_STATUS_CORE_RESET, TEST_STATUS_FAB_IN_CORE_RESET} test_t;
   string test_name = "workload";
   test_t test_id = TEST_NONE;
   logic test_go = 1'b0;
@@ -2726,6 +3157,8 @@
       "floor_config": test_id = TEST_FLOOR_CONFIG;
       "floor_reset": test_id = TEST_FLOOR_RESET;
       "floor_ahb": test_id = TEST_FLOOR_AHB;
+      "status_core_reset": test_id = TEST_STATUS_CORE_RESET;
+      "status_fab_in_core_reset": test_id = TEST_STATUS_FAB_IN_CORE_RESET;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         end_run();
@@ -2735,7 +3168,8 @@
       TEST_WORKLOAD, TEST_FAB_RESET: watchdog_us = 60.0;
       TEST_CORE_RESET_SWEEP, TEST_FAB_RESET_SWEEP: watchdog_us = 400.0;
       TEST_FLOOR_STOPS, TEST_FLOOR_CONFIG: watchdog_us = 250.0;
-      TEST_FLOOR_RESET: watchdog_us = 150.0;
+      TEST_FLOOR_RESET, TEST_STATUS_CORE_RESET: watchdog_us = 150.0;
+      TEST_STATUS_FAB_IN_CORE_RESET: watchdog_us = 60.0;
       default: watchdog_us = 40.0;
     endcase
     case (test_id)
@@ -2844,4 +3278,16 @@
     end_run();
   end
 
+  initial begin
+    wait (test_go && test_id == TEST_STATUS_CORE_RESET);
+    test_status_core_reset();
+    end_run();
+  end
+
+  initial begin
+    wait (test_go && test_id == TEST_STATUS_FAB_IN_CORE_RESET);
+    test_status_fab_in_core_reset();
+    end_run();
+  end
+
 endmodule
