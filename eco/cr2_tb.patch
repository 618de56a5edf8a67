Change request CR-2 (plan, section Change request CR-2 in metal), testbench: the changes against
release 2.0's testbench and run list, which stay as they are in the tree, as a unified patch.
make eco-sources applies it to a copy (build/eco/src) after eco/cr2_rtl.patch. Written with git
diff from the edited files.

- A monitor of the fabric reset: after hresetn falls, no first beat is taken at a clk edge later
  than 3 hclk plus 6 clk cycles, until a write of CTRL.enable = 1 made after the release has
  reached the core (tb/gonbad_adr_tb.sv, bound in tb/gonbad_adr_tb_pkg.sv).
- The new run +test=fabric_reset_enable (design.json): hresetn falling with the input idle and
  the banks free, in mid-frame, at a frame's last beat, during a configuration and a status
  transfer, over the phases of both clocks; the bound against the minimum reset length; rst_n
  alone and both resets released in either order.
- +test=enable_reset and +test=domain_reset expect the input to close from the bound after
  hresetn alone (tb/gonbad_adr_tb_tests.svh).
- The 34 cases run in three parts of the run list instead of four, so that the list keeps at
  most twelve runs with the new one (design.json).

diff --git a/design.json b/design.json
index e223c6d..19e8f20 100644
--- a/design.json
+++ b/design.json
@@ -70,17 +70,17 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload +seed=1",
-      "+test=cases +part=0 +parts=4 +seed=11",
-      "+test=cases +part=1 +parts=4 +seed=12",
-      "+test=cases +part=2 +parts=4 +seed=13",
-      "+test=cases +part=3 +parts=4 +seed=14",
+      "+test=cases +part=0 +parts=3 +seed=11",
+      "+test=cases +part=1 +parts=3 +seed=12",
+      "+test=cases +part=2 +parts=3 +seed=13",
       "+test=ahb +seed=21",
       "+test=framing +seed=31",
       "+test=stall +seed=41",
       "+test=stream_reset +seed=51",
       "+test=domain_reset +seed=61",
       "+test=enable_reset +seed=71",
-      "+test=error_count +seed=81"
+      "+test=error_count +seed=81",
+      "+test=fabric_reset_enable +seed=91"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/gonbad_adr_tb.sv b/tb/gonbad_adr_tb.sv
index 1f5443b..fc536bb 100644
--- a/tb/gonbad_adr_tb.sv
+++ b/tb/gonbad_adr_tb.sv
@@ -74,6 +74,7 @@ module gonbad_adr_tb;
   realtime clk_high = 0.370;
   realtime clk_low = 0.371;
   realtime hclk_period = 2.5;
+  int hclk_period_ps = 2500;
   realtime hclk_phase = 0.0;
   realtime watchdog = 0.0;
   bit minimum_start = 1'b0;
@@ -348,6 +349,72 @@ module gonbad_adr_tb;
   logic [255:0] pass_seen [2];
   int pass_edges = 0;
 
+  // Fabric reset seen from the frame input (change request CR-2). A window opens when hresetn
+  // falls and ends at the edge that ends a write of CTRL.enable = 1 made after the release. In the
+  // window no first beat may be taken at a clk edge later than the bound, 3 hclk plus 6 clk cycles
+  // after the fall. From the end of that write the order is free until the input must open
+  // (enable_input). A second fall inside a window keeps the window's first fall and bound.
+  bit fabric_window = 1'b0;
+  bit fabric_released = 1'b0;
+  longint fabric_fall_ps = 0;
+  longint fabric_bound_ps = 0;
+  longint fabric_write_ps = -1;
+  longint fabric_latest_ps = -1;
+  int fabric_edges = 0;
+  int fabric_latest_edge = -1;
+  longint fabric_offered_edges = 0;
+
+  // $realtime is copied to a variable first: Verilator 5.046 took it in whole ns inside a
+  // product. The cast rounds to the nearest ps.
+  function automatic longint now_ps();
+    realtime now;
+    now = $realtime;
+    return longint'(now * 1000.0);
+  endfunction
+
+  function automatic void fabric_first_beat();
+    longint after;
+    string state;
+    if (!fabric_window) return;
+    after = now_ps() - fabric_fall_ps;
+    if (after <= 0) return;
+    if (after > fabric_latest_ps) begin
+      fabric_latest_ps = after;
+      fabric_latest_edge = fabric_edges;
+    end
+    if (now_ps() > fabric_bound_ps) begin
+      state = "while hresetn is low";
+      if (fabric_released) state = "after the release of hresetn";
+      fail($sformatf("first beat taken at the clk edge %0.3f ns (%0d clk edges) after hresetn fell, later than 3 hclk plus 6 clk cycles (%0.3f ns), %s, with no write of CTRL.enable = 1 since the release",
+                     after / 1000.0, fabric_edges, (fabric_bound_ps - fabric_fall_ps) / 1000.0, state));
+    end
+  endfunction
+
+  function automatic void fabric_enable_written();
+    if (fabric_window && fabric_released) begin
+      fabric_write_ps = now_ps();
+      fabric_window = 1'b0;
+    end
+  endfunction
+
+  always @(negedge hresetn) begin : fabric_reset_monitor
+    if (!fabric_window) begin
+      fabric_fall_ps = now_ps();
+      fabric_bound_ps = fabric_fall_ps + FABRIC_CLOSE_HCLK_CYCLES * hclk_period_ps + FABRIC_CLOSE_CLK_CYCLES * clk_period_ps;
+      fabric_latest_ps = -1;
+      fabric_latest_edge = -1;
+      fabric_edges = 0;
+      fabric_offered_edges = 0;
+    end
+    fabric_window = 1'b1;
+    fabric_released = 1'b0;
+    fabric_write_ps = -1;
+  end
+
+  always @(posedge hresetn) begin : fabric_release_monitor
+    if (fabric_window) fabric_released = 1'b1;
+  end
+
   function automatic int new_job(int index, int threshold, int beats = BEATS, int tlast_beat = BEATS - 1, int error_beat = -1,
                                  bit result = 1'b1);
     job_t job;
@@ -408,11 +475,14 @@ module gonbad_adr_tb;
   function automatic void source_accepted();
     job_t job;
     pending_t entry;
+    bit first_beat;
     if (source_queue.size() == 0) begin
       fail("s_axis transfer with no beat offered");
       return;
     end
     job = source_queue[0];
+    first_beat = !frame_open;
+    if (first_beat) fabric_first_beat();
     if (source_beat == 0) begin
       job_first_cycle[job.id] = clk_cycle;
       if (job.result) begin
@@ -554,6 +624,11 @@ module gonbad_adr_tb;
       fail("the frame source changed a beat that was not taken");
     end
 
+    if (fabric_window) begin
+      fabric_edges++;
+      if (streams_judged && now_ps() > fabric_bound_ps && s_axis_tvalid && !frame_open) fabric_offered_edges++;
+    end
+
     if (s_transfer && streams_judged) source_accepted();
     if (m_transfer && streams_judged) sink_accepted();
 
@@ -719,6 +794,8 @@ module gonbad_adr_tb;
               if (!bus_list[data].write && ahb_hresp === 1'b0 && $isunknown(ahb_hrdata)) fail($sformatf("read of %h returns unknown bits", bus_list[data].addr));
               error_first = 1'b0;
               bus_done_count++;
+              if (bus_list[data].write && ahb_hresp === 1'b0 && bus_list[data].addr == ADDR_CTRL && bus_list[data].size == HSIZE_WORD
+                  && bus_list[data].wdata[0]) fabric_enable_written();
               data = -1;
             end else if (ahb_hresp === 1'b1) begin
               if (error_first) fail($sformatf("first ERROR cycle to %h repeats", bus_list[data].addr));
@@ -1042,6 +1119,7 @@ module gonbad_adr_tb;
     clk_high = (clk_period_ps / 2) / 1000.0;
     clk_low = (clk_period_ps - clk_period_ps / 2) / 1000.0;
     clk_period = clk_period_ps / 1000.0;
+    hclk_period_ps = int'(hclk_period * 1000.0);
     hclk_phase = rng_test.range(10, 2490) / 1000.0;
     pass_seen[0] = '0;
     pass_seen[1] = '0;
@@ -1065,6 +1143,7 @@ module gonbad_adr_tb;
         "domain_reset": test_domain_reset();
         "enable_reset": test_enable_reset();
         "error_count": test_error_count();
+        "fabric_reset_enable": test_fabric_reset_enable();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
diff --git a/tb/gonbad_adr_tb_pkg.sv b/tb/gonbad_adr_tb_pkg.sv
index 60e7c49..5846b82 100644
--- a/tb/gonbad_adr_tb_pkg.sv
+++ b/tb/gonbad_adr_tb_pkg.sv
@@ -36,6 +36,16 @@ package gonbad_adr_tb_pkg;
   localparam int RESET_OPEN_EDGES = 2;
   localparam int RESET_CLOSED_AFTER = 4;
 
+  // A fabric reset clears the core's copy of CTRL.enable (change request CR-2). Counted as the
+  // interface specification counts (section Minimum length: an asynchronous change is taken by
+  // the next edge, or the one after when the first finds the flip-flop metastable), fab_rst rises
+  // at the third hclk edge after hresetn falls at most, the core sees it at most 3 clk edges later,
+  // and the enable, the sequencer's accept flag and s_axis_tready follow one clk edge each, so no
+  // first beat is taken at a clk edge later than 3 hclk plus 6 clk cycles after the fall. The RTL
+  // in simulation takes every change at the first edge, so it stays about one hclk cycle inside.
+  localparam int FABRIC_CLOSE_HCLK_CYCLES = 3;
+  localparam int FABRIC_CLOSE_CLK_CYCLES = 6;
+
   typedef logic [RESULT_BEATS-1:0][63:0] result_t;
 
   typedef struct {
diff --git a/tb/gonbad_adr_tb_tests.svh b/tb/gonbad_adr_tb_tests.svh
index 54a2af1..6bec265 100644
--- a/tb/gonbad_adr_tb_tests.svh
+++ b/tb/gonbad_adr_tb_tests.svh
@@ -616,10 +616,10 @@
         sweep_reset(kind);
       end
     join
-    // enable is 0 after each kind, written or by reset; a fabric reset closes the input only
-    // when its defaults arrive
+    // enable is 0 after each kind, written or by reset; a fabric reset closes the input within
+    // 3 hclk and 6 clk cycles of its fall, before the pulse of minimum length ends
     ctrl_value = CTRL_RESET;
-    if (kind == 0) input_held_closed = 1'b1;
+    input_held_closed = 1'b1;
     settle(what, kind != 0);
     input_held_closed = 1'b0;
     bus_expect(ADDR_CTRL, ctrl_value, what);
@@ -630,8 +630,8 @@
   // status crossing sweep point
   // The one-beat frame is taken at the third clk edge after the start, so the registered core
   // reset can rise before the frame, at the edge that takes it, and in every cycle of the
-  // transfer of its framing error. With hresetn alone the core keeps enable at 1 until the
-  // fabric's defaults arrive, which cannot happen before hresetn has risen.
+  // transfer of its framing error. With hresetn alone the input stays open until hresetn falls;
+  // from 3 hclk and 6 clk cycles after the fall it takes no first beat (the fabric reset monitor).
   task automatic status_sweep_point(int kind, int delay, int index);
     int id;
     logic [31:0] last_word;
@@ -649,7 +649,11 @@
         if (kind != 2) wait_started(id, 2000, what);
         if (kind == 1) begin
           repeat (4) @(posedge clk);
-          input_held_open = 1'b1;
+          if (hresetn) begin
+            input_held_open = 1'b1;
+            @(negedge hresetn);
+            input_held_open = 1'b0;
+          end
         end
       end
     join
@@ -784,15 +788,26 @@
     enable_input(what);
   endtask
 
-  // hresetn alone at its minimum length with the core idle, the banks free and the input open.
-  // After a read of STATUS.config_pending at 0, issued after the release, a frame offered through
-  // a window takes no first beat until CTRL.enable is written 1. With offer_in_reset the frame is
-  // offered from the fall of hresetn instead: its first beat may then be taken while the core
-  // still holds the word with enable at 1, and the frame runs to its end with its result before
-  // the next frame is offered through the window.
-  task automatic fabric_reset_idle(int index, bit offer_in_reset, string what);
+  // hresetn alone with the core idle, the banks free and the input open. A fabric reset clears
+  // the core's copy of CTRL.enable, so from 3 hclk plus 6 clk cycles after the fall the input takes
+  // no first beat until CTRL.enable is written 1 (the fabric reset monitor). The frame is offered
+  // from one of four points: OFFER_AFTER_STATUS, after a read of STATUS.config_pending at 0 issued
+  // after the release; OFFER_AT_FALL, from the fall, where its first beat may be taken before the
+  // bound and the frame then runs to its result before the next frame is offered through the
+  // window; OFFER_PAST_BOUND, from a point past the bound while hresetn, held longer, is still
+  // low; OFFER_AT_RELEASE, from the release of hresetn. After the release of 2.0 the last two
+  // were taken while the core still held the word with enable at 1.
+  localparam int OFFER_AFTER_STATUS = 0;
+  localparam int OFFER_AT_FALL = 1;
+  localparam int OFFER_PAST_BOUND = 2;
+  localparam int OFFER_AT_RELEASE = 3;
+
+  task automatic fabric_reset_idle(int index, int offer_from, string what);
     int id;
     longint fall;
+    realtime length;
+    realtime bound;
+    realtime offer_at;
     string outcome;
     wait_drained(FRAME_LIMIT, what);
     wait_input_ready(1'b1, 300, what);
@@ -801,20 +816,35 @@
     #(random_in_cycle());
     if (s_axis_tready !== 1'b1) fail($sformatf("%s: the input is not open before hresetn", what));
     id = -1;
-    if (offer_in_reset) id = new_job(index, int'(THRESH_RESET));
+    bound = FABRIC_CLOSE_HCLK_CYCLES * hclk_period + FABRIC_CLOSE_CLK_CYCLES * clk_period;
+    length = reset_minimum();
+    offer_at = 0.0;
+    if (offer_from == OFFER_PAST_BOUND) begin
+      length = reset_minimum() + 0.001 * rng_test.range(2000, 40000);
+      offer_at = bound + 0.001 * rng_test.range(100, int'((length - bound) * 1000.0) - 500);
+    end
+    if (offer_from == OFFER_AT_FALL) id = new_job(index, int'(THRESH_RESET));
     fall = clk_cycle;
-    pulse_fabric_reset(reset_minimum());
-    if (offer_in_reset && job_first_cycle[id] < 0 && s_axis_tvalid !== 1'b1) fail($sformatf("%s: no beat offered while hresetn was low", what));
-    if (offer_in_reset && job_first_cycle[id] >= 0) outcome = $sformatf("taken while hresetn was low, at clk cycle %0d after its fall", job_first_cycle[id] - fall);
+    fork
+      pulse_fabric_reset(length);
+      if (offer_from == OFFER_PAST_BOUND) begin
+        #(offer_at);
+        id = new_job(index, int'(THRESH_RESET));
+        $display("%s: frame offered %0.3f ns after the fall of hresetn, which is low for %0.3f ns", what, offer_at, length);
+      end
+    join
+    if (offer_from == OFFER_AT_RELEASE) id = new_job(index, int'(THRESH_RESET));
+    if (offer_from == OFFER_AT_FALL && job_first_cycle[id] < 0 && s_axis_tvalid !== 1'b1) fail($sformatf("%s: no beat offered while hresetn was low", what));
+    if (id >= 0 && job_first_cycle[id] >= 0) outcome = $sformatf("taken while hresetn was low, at clk cycle %0d after its fall", job_first_cycle[id] - fall);
     ctrl_value = CTRL_RESET;
     thresh_value = THRESH_RESET;
     settle(what, 1'b1);
-    if (offer_in_reset) begin
+    if (id >= 0) begin
       if (outcome == "" && job_first_cycle[id] >= 0) outcome = "taken after the release, before STATUS.config_pending read 0";
       if (outcome == "") outcome = "not taken";
-      $display("%s: the first beat offered while hresetn was low was %s", what, outcome);
+      $display("%s: the first beat offered was %s", what, outcome);
     end
-    if (offer_in_reset && job_first_cycle[id] >= 0) begin
+    if (id >= 0 && job_first_cycle[id] >= 0) begin
       expect_frame(id, {what, ", frame started around hresetn"});
       id = -1;
     end
@@ -828,7 +858,7 @@
     int ids [6];
     int beat;
     longint start;
-    watchdog = 100000.0 + 10 * 80000.0;
+    watchdog = 100000.0 + 12 * 80000.0;
     start_resets(1'b0);
     source_valid_percent = 100;
     sink_ready_percent = rng_test.range(30, 100);
@@ -858,7 +888,7 @@
     bus_expect(ADDR_CTRL, 32'h1, "CTRL kept through rst_n alone");
     expect_frame(ids[2], "frame C after rst_n alone");
 
-    // hresetn alone in mid-frame D: D runs to its end, then the defaults hold frame E
+    // hresetn alone in mid-frame D: D runs to its end, then the cleared enable holds frame E
     ids[3] = new_job(index[3], int'(THRESH_RESET));
     ids[4] = new_job(index[4], int'(THRESH_RESET));
     wait_started(ids[3], FRAME_LIMIT, "frame D");
@@ -888,10 +918,12 @@
     ids[0] = new_job(index[0], int'(THRESH_RESET));
     expect_frame(ids[0], "frame A again after both resets");
 
-    // hresetn alone with the core idle, the frame offered after the read of STATUS, then from
-    // the fall of hresetn
-    fabric_reset_idle(index[1], 1'b0, "hresetn alone with the banks free");
-    fabric_reset_idle(index[2], 1'b1, "hresetn alone with the banks free, frame offered from its fall");
+    // hresetn alone with the core idle, the frame offered after the read of STATUS, from the fall
+    // of hresetn, from past the bound while hresetn is low, and from its release
+    fabric_reset_idle(index[1], OFFER_AFTER_STATUS, "hresetn alone with the banks free");
+    fabric_reset_idle(index[2], OFFER_AT_FALL, "hresetn alone with the banks free, frame offered from its fall");
+    fabric_reset_idle(index[3], OFFER_PAST_BOUND, "hresetn alone with the banks free, frame offered past the bound");
+    fabric_reset_idle(index[4], OFFER_AT_RELEASE, "hresetn alone with the banks free, frame offered from its release");
   endtask
 
   // FRAMES[31:16] stops at 65,535 while FRAMES[15:0] goes on counting results
@@ -944,3 +976,448 @@
     id = new_job(index, case_threshold[index]);
     expect_frame(id, "frame after rst_n");
   endtask
+
+  // Change request CR-2: a fabric reset clears the core's copy of CTRL.enable. hresetn falls in
+  // each state of the input with first beats offered from the fall on, and the fabric reset
+  // monitor fails a first beat taken at a clk edge later than 3 hclk plus 6 clk cycles after the
+  // fall until a write of CTRL.enable = 1, made after the release, has ended: while hresetn is
+  // still low, after its release and after the defaults have been read back. The first beats
+  // offered are one-beat frames (each dropped with a framing error, so the banks stay free and
+  // the input can take one at every clk edge), or good frames where a threshold or a result is
+  // checked.
+  localparam int PROBE_BEATS = 64;
+
+  function automatic int new_probe(int index);
+    return new_error_burst(index, PROBE_BEATS);
+  endfunction
+
+  function automatic longint edge_ps(longint cycle);
+    return longint'(clk_low * 1000.0) + (cycle - 1) * clk_period_ps;
+  endfunction
+
+  // time since the last rising edge of each clock, at or before a point
+  function automatic longint clk_offset(longint at_ps);
+    longint low_ps;
+    low_ps = longint'(clk_low * 1000.0);
+    return ((at_ps - low_ps) % clk_period_ps + clk_period_ps) % clk_period_ps;
+  endfunction
+
+  function automatic longint hclk_offset(longint at_ps);
+    longint phase_ps;
+    phase_ps = longint'(hclk_phase * 1000.0);
+    return ((at_ps - phase_ps) % hclk_period_ps + hclk_period_ps) % hclk_period_ps;
+  endfunction
+
+  // the expected result of a frame that still waits at the input, for a new threshold
+  function automatic void expect_waiting_job(int id, int threshold);
+    foreach (source_queue[position]) begin
+      if (source_queue[position].id == id) source_queue[position].expect_main = expected_result(source_queue[position].case_index, threshold);
+    end
+  endfunction
+
+  // latest first beat after the fall over the idle sweep: resets of minimum length, longer resets
+  longint sweep_worst_ps [2] = '{-1, -1};
+  int sweep_worst_edge [2] = '{-1, -1};
+
+  task automatic fabric_point_report(string what, bit offered_throughout);
+    longint th2;
+    longint expected_edges;
+    th2 = fabric_fall_ps - hclk_offset(fabric_fall_ps) + 2 * hclk_period_ps;
+    if (fabric_latest_ps >= 0) begin
+      $display("%s: hresetn fell %0d ps after an hclk edge and %0d ps after a clk edge, fab_rst rose %0d ps after a clk edge; latest first beat at clk edge %0d after the fall, %0.3f ns (%0.2f clk cycles), bound %0.3f ns",
+               what, hclk_offset(fabric_fall_ps), clk_offset(fabric_fall_ps), clk_offset(th2), fabric_latest_edge, fabric_latest_ps / 1000.0,
+               real'(fabric_latest_ps) / clk_period_ps, (fabric_bound_ps - fabric_fall_ps) / 1000.0);
+    end else begin
+      $display("%s: hresetn fell %0d ps after an hclk edge and %0d ps after a clk edge, fab_rst rose %0d ps after a clk edge; no first beat taken after the fall, bound %0.3f ns",
+               what, hclk_offset(fabric_fall_ps), clk_offset(fabric_fall_ps), clk_offset(th2), (fabric_bound_ps - fabric_fall_ps) / 1000.0);
+    end
+    if (fabric_window || fabric_write_ps < 0) fail($sformatf("%s: the window after hresetn did not end with a write of CTRL.enable = 1", what));
+    expected_edges = (fabric_write_ps - fabric_bound_ps) / clk_period_ps;
+    $display("%s: first beat offered at %0d of the %0d clk edges from the bound to the end of the write of CTRL.enable = 1",
+             what, fabric_offered_edges, expected_edges);
+    if (offered_throughout && fabric_offered_edges + 2 < expected_edges) fail($sformatf("%s: first beats offered at %0d of %0d clk edges in the window", what, fabric_offered_edges, expected_edges));
+  endtask
+
+  // from the release: the defaults read back with the counts resent, first beats still offered
+  // for a while, then CTRL.enable written 1, which opens the input
+  task automatic fabric_reopen(string what, bit offered_throughout);
+    ctrl_value = CTRL_RESET;
+    thresh_value = THRESH_RESET;
+    settle(what, 1'b1);
+    bus_expect(ADDR_CTRL, CTRL_RESET, what);
+    bus_expect(ADDR_THRESH, THRESH_RESET, what);
+    expect_status(frames_word(), results_since_reset == 0 ? 32'h0 : last_known, 1'b0, what);
+    repeat (40) @(posedge clk);
+    enable_input(what);
+    fabric_point_report(what, offered_throughout);
+  endtask
+
+  task automatic fabric_pulse(int index, realtime length);
+    hresetn = 1'b0;
+    void'(new_probe(index));
+    #(length);
+    hresetn = 1'b1;
+  endtask
+
+  task automatic input_idle(string what);
+    wait_drained(FRAME_LIMIT, what);
+    wait_input_ready(1'b1, 300, what);
+  endtask
+
+  // idle with the banks free and enable at 1; the fall hclk_at ps after an hclk edge and near
+  // clk_at ps after a clk edge, or where fab_rst rises on a clk edge
+  task automatic idle_point(int index, int hclk_at, int clk_at, bit coincident, realtime length, int pass, string what);
+    longint fall_ps;
+    input_idle(what);
+    fall_ps = coincident ? coincident_fall_point() : fall_point(hclk_at, clk_at);
+    if (fall_ps < 0) begin
+      $display("%s: no hclk edge meets a clk edge at a clk period of %0d ps", what, clk_period_ps);
+      return;
+    end
+    #((fall_ps - now_ps()) / 1000.0);
+    fabric_pulse(index, length);
+    fabric_reopen(what, 1'b1);
+    errors_settled(what);
+    if (fabric_latest_ps > sweep_worst_ps[pass]) begin
+      sweep_worst_ps[pass] = fabric_latest_ps;
+      sweep_worst_edge[pass] = fabric_latest_edge;
+    end
+  endtask
+
+  // the next point in time that lies hclk_at ps after an hclk edge and nearest clk_at ps after a
+  // clk edge, within the next 64 hclk cycles
+  function automatic longint fall_point(int hclk_at, int clk_at);
+    longint first;
+    longint at;
+    longint best;
+    longint best_miss;
+    longint miss;
+    first = now_ps() + 2 * hclk_period_ps - hclk_offset(now_ps());
+    best = -1;
+    best_miss = clk_period_ps;
+    for (int cycle = 0; cycle < 64; cycle++) begin
+      at = first + cycle * hclk_period_ps + hclk_at;
+      miss = clk_offset(at) - clk_at;
+      if (miss < 0) miss = -miss;
+      if (miss > clk_period_ps - miss) miss = clk_period_ps - miss;
+      if (miss < best_miss) begin
+        best_miss = miss;
+        best = at;
+      end
+    end
+    return best;
+  endfunction
+
+  // 3 ps after an hclk edge whose second successor, where fab_rst rises, falls on a clk edge
+  function automatic longint coincident_fall_point();
+    longint first;
+    first = now_ps() + 2 * hclk_period_ps - hclk_offset(now_ps());
+    for (int cycle = 0; cycle <= clk_period_ps; cycle++) begin
+      if (clk_offset(first + (cycle + 2) * hclk_period_ps) == 0) return first + cycle * hclk_period_ps + 3;
+    end
+    return -1;
+  endfunction
+
+  task automatic test_fabric_reset_enable();
+    int index_a;
+    int index_b;
+    int index_c;
+    int threshold_a;
+    int threshold_b;
+    int id;
+    int id_a;
+    int id_b;
+    int probe;
+    int hclk_at;
+    int clk_at;
+    int point;
+    longint at;
+    longint last;
+    realtime length;
+    realtime bound;
+    string what;
+    watchdog = 150000.0 + 12 * 80000.0;
+    start_up(1'b0);
+    source_valid_percent = 100;
+    sink_ready_percent = rng_test.range(30, 100);
+    bound = FABRIC_CLOSE_HCLK_CYCLES * hclk_period + FABRIC_CLOSE_CLK_CYCLES * clk_period;
+    index_c = pick_case(1'b0);
+    load_case(index_c);
+
+    // 1. idle, banks free, enable at 1: the fall swept over 8 offsets within an hclk cycle and 4
+    // within a clk cycle, with resets of minimum length, then 8 points with longer resets
+    point = 0;
+    for (int h = 0; h < 8; h++) begin
+      for (int c = 0; c < 4; c++) begin
+        hclk_at = h * (hclk_period_ps / 8) + rng_test.range(3, hclk_period_ps / 8 - 3);
+        clk_at = c * (clk_period_ps / 4) + rng_test.range(0, clk_period_ps / 4 - 1);
+        what = $sformatf("idle sweep %0d, minimum reset", point);
+        idle_point(index_c, hclk_at, clk_at, 1'b0, reset_minimum(), 0, what);
+        point++;
+      end
+    end
+    idle_point(index_c, 0, 0, 1'b1, reset_minimum(), 0, "idle, fab_rst rising on a clk edge, minimum reset");
+    for (int h = 0; h < 8; h++) begin
+      hclk_at = h * (hclk_period_ps / 8) + rng_test.range(3, hclk_period_ps / 8 - 3);
+      clk_at = rng_test.range(0, clk_period_ps - 1);
+      length = reset_minimum() + 0.001 * rng_test.range(1000, h < 6 ? 100000 : 2000000);
+      what = $sformatf("idle sweep %0d, reset of %0.3f ns", point, length);
+      idle_point(index_c, hclk_at, clk_at, 1'b0, length, 1, what);
+      point++;
+    end
+    $display("sweep, resets of minimum length: latest first beat at clk edge %0d after the fall, %0.3f ns (%0.2f clk cycles); bound %0.3f ns",
+             sweep_worst_edge[0], sweep_worst_ps[0] / 1000.0, real'(sweep_worst_ps[0]) / clk_period_ps, bound);
+    $display("sweep, longer resets: latest first beat at clk edge %0d after the fall, %0.3f ns (%0.2f clk cycles); bound %0.3f ns",
+             sweep_worst_edge[1], sweep_worst_ps[1] / 1000.0, real'(sweep_worst_ps[1]) / clk_period_ps, bound);
+    if (sweep_worst_ps[0] < 0 || sweep_worst_ps[1] < 0) fail("the sweep took no first beat after a fall of hresetn");
+
+    // a good frame offered around the fall, with a threshold of its own: taken before the bound it
+    // runs to its result with that threshold, otherwise it waits for the write and takes the
+    // defaults' threshold. Offered before the fall; 0 to 3 clk cycles after it, where it is taken,
+    // because fab_rst rises more than one hclk cycle after the fall and the input still takes a
+    // first beat at the fifth clk edge after that; 4 to 14 clk cycles after it, where either
+    // outcome is allowed; and 14 to 20 clk cycles after it, past the bound.
+    pick_separable(int'(THRESH_RESET), -1, index_a, threshold_a);
+    for (int round = 0; round < 4; round++) begin
+      what = "idle, good frame offered 0 to 2 clk cycles before the fall";
+      if (round == 1) what = "idle, good frame offered 0 to 3 clk cycles after the fall";
+      if (round == 2) what = "idle, good frame offered 4 to 14 clk cycles after the fall";
+      if (round == 3) what = "idle, good frame offered 14 to 20 clk cycles after the fall";
+      input_idle(what);
+      set_threshold(threshold_a);
+      @(negedge clk);
+      #(random_in_cycle());
+      if (round == 0) begin
+        id = new_job(index_a, threshold_a);
+        probe = new_probe(index_c);
+        repeat (rng_test.range(0, 1)) @(posedge clk);
+        #(random_in_cycle());
+        hresetn = 1'b0;
+      end else begin
+        hresetn = 1'b0;
+        if (round == 1) #(0.001 * rng_test.range(0, 3 * clk_period_ps));
+        else if (round == 2) #(0.001 * rng_test.range(4 * clk_period_ps, 14 * clk_period_ps));
+        else #(0.001 * rng_test.range(14 * clk_period_ps, 20 * clk_period_ps));
+        id = new_job(index_a, threshold_a);
+        probe = new_probe(index_c);
+      end
+      #(reset_minimum() + 0.001 * rng_test.range(0, 20000));
+      hresetn = 1'b1;
+      if (job_first_cycle[id] < 0) begin
+        expect_waiting_job(id, int'(THRESH_RESET));
+        $display("%s: not taken before the input closed, waits for CTRL.enable", what);
+      end else begin
+        $display("%s: taken at the clk edge %0.3f ns from the fall", what, (edge_ps(job_first_cycle[id]) - fabric_fall_ps) / 1000.0);
+      end
+      if (job_first_cycle[id] >= 0) begin
+        ctrl_value = CTRL_RESET;
+        thresh_value = THRESH_RESET;
+        settle(what, 1'b1);
+        expect_frame(id, {what, ", runs to its result"});
+        repeat (200) @(posedge clk);
+        if (s_axis_tvalid !== 1'b1 || job_first_cycle[probe] >= 0) fail($sformatf("%s: the first beat behind the frame is not waiting", what));
+        enable_input(what);
+        fabric_point_report(what, 1'b0);
+        errors_settled(what);
+      end else begin
+        // the first beats behind the frame go in after its result, so the status is read once
+        // they have settled; offered from past the bound, the frame is not offered throughout
+        fabric_reopen(what, round != 3);
+        wait_result(id, FRAME_LIMIT, {what, ", after CTRL.enable written 1"});
+        while (source_queue.size() != 0) @(posedge clk);
+        while (clk_cycle - last_accept_cycle < longint'((9 * hclk_period + 5 * clk_period) / clk_period) + 1) @(posedge clk);
+        expect_status(frames_word(), last_header[31:0], 1'b0, what);
+      end
+    end
+
+    // 2. mid-frame: frame A runs to its end and its result with its threshold; frame B, offered
+    // behind it, waits with the banks free until the write, and takes the threshold written after
+    // the release; hresetn held low for up to 2 us
+    pick_separable(int'(THRESH_RESET), index_a, index_b, threshold_b);
+    what = "mid-frame";
+    input_idle(what);
+    set_threshold(threshold_a);
+    id_a = new_job(index_a, threshold_a);
+    id_b = new_job(index_b, threshold_b);
+    wait_started(id_a, FRAME_LIMIT, what);
+    last = rng_test.range(100, BEATS - 100);
+    while (job_last_cycle[id_a] < 0 && source_beat < last) @(posedge clk);
+    #(random_in_cycle());
+    length = reset_minimum() + 0.001 * rng_test.range(0, 2000000);
+    $display("%s: hresetn falls at beat %0d of frame A, low for %0.3f ns", what, source_beat, length);
+    hresetn = 1'b0;
+    #(length);
+    hresetn = 1'b1;
+    ctrl_value = CTRL_RESET;
+    thresh_value = THRESH_RESET;
+    settle(what, 1'b1);
+    bus_expect(ADDR_CTRL, CTRL_RESET, what);
+    bus_expect(ADDR_THRESH, THRESH_RESET, what);
+    expect_frame(id_a, "frame A, hresetn in mid-frame");
+    repeat (300) @(posedge clk);
+    if (job_first_cycle[id_b] >= 0 || s_axis_tvalid !== 1'b1) fail($sformatf("%s: frame B is not waiting at the input", what));
+    set_threshold(threshold_b);
+    enable_input(what);
+    fabric_point_report(what, 1'b0);
+    expect_frame(id_b, "frame B, after CTRL.enable written 1");
+
+    // 3. at the last beat of a dropped frame (24 beats, tlast on beat 23), the fall swept from 14
+    // clk cycles before to 3 after the last beat, with first beats offered behind it
+    for (int shift = -14; shift <= 3; shift++) begin
+      what = $sformatf("last beat of a dropped frame, fall %0d clk cycles from it", shift);
+      input_idle(what);
+      @(negedge clk);
+      id = new_job(index_c, 0, 24, 23, 23, 1'b0);
+      void'(new_probe(index_c));
+      wait_started(id, 100, what);
+      at = edge_ps(job_first_cycle[id] + 23) + shift * clk_period_ps - rng_test.range(3, clk_period_ps - 3);
+      #((at - now_ps()) / 1000.0);
+      hresetn = 1'b0;
+      #(reset_minimum() + 0.001 * rng_test.range(0, 20000));
+      hresetn = 1'b1;
+      if (job_last_cycle[id] >= 0) $display("%s: the last beat taken %0.3f ns from the fall", what, (edge_ps(job_last_cycle[id]) - fabric_fall_ps) / 1000.0);
+      fabric_reopen(what, 1'b1);
+      errors_settled(what);
+    end
+
+    // at the last beat of a good frame, with frame B behind it
+    what = "last beat of a good frame";
+    input_idle(what);
+    set_threshold(threshold_a);
+    id_a = new_job(index_a, threshold_a);
+    id_b = new_job(index_b, int'(THRESH_RESET));
+    wait_started(id_a, FRAME_LIMIT, what);
+    at = edge_ps(job_first_cycle[id_a] + BEATS - 1) + rng_test.range(-12 * clk_period_ps, 3 * clk_period_ps);
+    #((at - now_ps()) / 1000.0);
+    hresetn = 1'b0;
+    #(reset_minimum() + 0.001 * rng_test.range(0, 20000));
+    hresetn = 1'b1;
+    $display("%s: the edge of beat 4095 %0.3f ns from the fall of hresetn", what, (edge_ps(job_first_cycle[id_a] + BEATS - 1) - fabric_fall_ps) / 1000.0);
+    ctrl_value = CTRL_RESET;
+    thresh_value = THRESH_RESET;
+    settle(what, 1'b1);
+    expect_frame(id_a, "frame A, hresetn at its last beat");
+    repeat (300) @(posedge clk);
+    if (job_first_cycle[id_b] >= 0 || s_axis_tvalid !== 1'b1) fail($sformatf("%s: frame B is not waiting at the input", what));
+    enable_input(what);
+    fabric_point_report(what, 1'b0);
+    expect_frame(id_b, "frame B, after CTRL.enable written 1");
+
+    // 4. during a configuration transfer: a write of CTRL = 1 or of THRESH ends at the second hclk
+    // edge after the start, and hresetn falls 0 to 13 clk cycles later, while its word crosses
+    for (int delay = 0; delay < 14; delay++) begin
+      bit write_ctrl;
+      realtime write_end;
+      string register;
+      write_ctrl = delay % 2 == 0;
+      register = "THRESH";
+      if (write_ctrl) register = "CTRL";
+      what = $sformatf("%s write crossing, fall %0d clk cycles after its end", register, delay);
+      input_idle(what);
+      @(posedge hclk);
+      at = now_ps() + 2 * hclk_period_ps + delay * clk_period_ps + rng_test.range(3, clk_period_ps - 3);
+      fork
+        begin
+          if (write_ctrl) bus_write(ADDR_CTRL, 32'h1);
+          else bus_write(ADDR_THRESH, 32'(threshold_a));
+          write_end = bus_done_time;
+        end
+        begin
+          #((at - now_ps()) / 1000.0);
+          fabric_pulse(index_c, reset_minimum() + 0.001 * rng_test.range(0, 20000));
+        end
+      join
+      if (longint'(write_end * 1000.0) >= fabric_fall_ps) fail($sformatf("%s: the write ended after the fall", what));
+      fabric_reopen(what, 1'b1);
+      errors_settled(what);
+    end
+    // the last THRESH write ended 13 clk cycles before the fall, time enough to reach the core;
+    // the defaults sent after the release replace it, so the next frame takes their threshold
+    id = new_job(index_a, int'(THRESH_RESET));
+    expect_frame(id, "frame after THRESH written before hresetn");
+
+    // 5. during a status transfer: a one-beat frame taken, hresetn falls half a clk cycle to 16
+    // cycles later, while its framing error crosses to the fabric
+    for (int delay = 0; delay < 16; delay++) begin
+      what = $sformatf("status crossing, fall %0d to %0d clk cycles after a framing error", delay, delay + 1);
+      input_idle(what);
+      @(negedge clk);
+      id = new_job(index_c, 0, 1, 0, 0, 1'b0);
+      for (int edges = 0; edges < 100 && job_first_cycle[id] < 0; edges++) @(negedge clk);
+      if (job_first_cycle[id] < 0 || clk_cycle != job_first_cycle[id]) fail($sformatf("%s: the one-beat frame is not taken at the next clk edge", what));
+      at = edge_ps(job_first_cycle[id]) + clk_period_ps / 2 + delay * clk_period_ps + rng_test.range(3, clk_period_ps - 3);
+      #((at - now_ps()) / 1000.0);
+      fabric_pulse(index_c, reset_minimum() + 0.001 * rng_test.range(0, 20000));
+      fabric_reopen(what, 1'b1);
+      errors_settled(what);
+    end
+
+    // a write of CTRL.enable = 1 taken while hresetn is low waits and is performed after the
+    // release: the input opens within 10 clk and 4 hclk cycles of its end
+    what = "CTRL.enable written 1 during hresetn";
+    input_idle(what);
+    fork
+      fabric_reset_and_write(ADDR_CTRL, 32'h1, 1'b1);
+      begin
+        @(negedge hresetn);
+        void'(new_probe(index_c));
+      end
+    join
+    ctrl_value = 32'h1;
+    thresh_value = THRESH_RESET;
+    while (s_axis_tready !== 1'b1 && $realtime < bus_done_time + 11 * clk_period + 4 * hclk_period) @(posedge clk);
+    if (s_axis_tready !== 1'b1) fail($sformatf("%s: the input does not open within 10 clk and 4 hclk cycles of the write's end", what));
+    wait_config_done(what);
+    bus_expect(ADDR_CTRL, 32'h1, what);
+    bus_expect(ADDR_THRESH, THRESH_RESET, what);
+    fabric_point_report(what, 1'b1);
+    errors_settled(what);
+
+    // rst_n alone: the resend carries enable 1, and the input opens again with no write
+    for (int round = 0; round < 3; round++) begin
+      what = $sformatf("rst_n alone, round %0d", round);
+      input_idle(what);
+      @(negedge clk);
+      #(random_in_cycle());
+      void'(new_probe(index_c));
+      pulse_core_reset(clear_of_clk(reset_minimum() + 0.001 * rng_test.range(0, round == 2 ? 500000 : 4000)));
+      last = clk_cycle;
+      wait_input_ready(1'b1, open_limit(1'b0), what);
+      $display("%s: s_axis_tready 1 again %0d clk cycles after the release of rst_n", what, clk_cycle - last);
+      settle(what);
+      bus_expect(ADDR_CTRL, 32'h1, what);
+      bus_expect(ADDR_THRESH, thresh_value, what);
+      errors_settled(what);
+      $display("%s: the input took first beats again with no write", what);
+    end
+
+    // both resets, released in either order
+    for (int round = 0; round < 4; round++) begin
+      bit fabric_first;
+      realtime gap;
+      string first;
+      fabric_first = round % 2 == 0;
+      first = "rst_n";
+      if (fabric_first) first = "hresetn";
+      gap = 0.001 * rng_test.range(1000, 40000);
+      length = reset_minimum() + (round < 2 ? 0.0 : 0.001 * rng_test.range(0, 200000));
+      what = $sformatf("both resets of %0.3f ns, %s released first, %0.3f ns before the other", length, first, gap);
+      input_idle(what);
+      @(negedge clk);
+      #(random_in_cycle());
+      void'(new_probe(index_c));
+      rst_n = 1'b0;
+      hresetn = 1'b0;
+      #(clear_of_clk(length));
+      if (fabric_first) hresetn = 1'b1;
+      else rst_n = 1'b1;
+      #(clear_of_clk(gap));
+      rst_n = 1'b1;
+      hresetn = 1'b1;
+      fabric_reopen(what, 1'b1);
+      errors_settled(what);
+    end
+    id = new_job(index_a, int'(THRESH_RESET));
+    expect_frame(id, "frame after both resets");
+    $display("fabric_reset_enable: %0d clk cycles", clk_cycle);
+  endtask
