Change request CR-1 (plan, section Change record), testbench: the changes against release
1.2's testbench and run list, which stay as they are in the tree, as a unified patch. make
eco-sources applies it to a copy (build/eco/src). Written with git diff from the edited files.

- The testbench reads CTRL = 0 after start-up, writes CTRL.enable = 1 after each fabric reset
  before it feeds frames, and expects the saturating framing-error count.
- Two more runs: enable_reset (the input closed after hresetn until CTRL.enable is written 1,
  the reset table's rows, and hresetn alone with the core idle and the banks free) and
  error_count (more than 65,536 framing errors).

diff --git a/design.json b/design.json
index 932c89d..e8a670e 100644
--- a/design.json
+++ b/design.json
@@ -78,7 +78,9 @@
       "+test=framing +seed=31",
       "+test=stall +seed=41",
       "+test=stream_reset +seed=51",
-      "+test=domain_reset +seed=61"
+      "+test=domain_reset +seed=61",
+      "+test=enable_reset +seed=71",
+      "+test=error_count +seed=81"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/tb/gonbad_adr_tb.sv b/tb/gonbad_adr_tb.sv
index a10933a..1f5443b 100644
--- a/tb/gonbad_adr_tb.sv
+++ b/tb/gonbad_adr_tb.sv
@@ -324,6 +324,9 @@ module gonbad_adr_tb;
   bit frame_open = 1'b0;
   bit input_held_open = 1'b0;
   bit input_held_closed = 1'b0;
+  bit input_held_reported = 1'b0;
+  longint beats_accepted = 0;
+  longint last_accept_cycle = -1;
   realtime result_valid_time = 0.0;
   int result_valid_rises = 0;
 
@@ -353,6 +356,7 @@ module gonbad_adr_tb;
     job.beats = beats;
     job.tlast_beat = tlast_beat;
     job.error_beat = error_beat;
+    job.every_last = 1'b0;
     job.result = result;
     job.has_alt = 1'b0;
     job.expect_main = '0;
@@ -367,6 +371,14 @@ module gonbad_adr_tb;
     return job.id;
   endfunction
 
+  // one-beat frames, each with tlast on its only beat and so one framing error
+  function automatic int new_error_burst(int index, int count);
+    int id;
+    id = new_job(index, 0, count, -1, -1, 1'b0);
+    source_queue[source_queue.size() - 1].every_last = 1'b1;
+    return id;
+  endfunction
+
   function automatic void allow_alternative_pending(int id, int threshold);
     foreach (pending[position]) begin
       if (pending[position].job == id) begin
@@ -413,8 +425,10 @@ module gonbad_adr_tb;
         pending.push_back(entry);
       end
     end
-    if (source_beat == job.error_beat || (source_cut && source_beat == job.tlast_beat)) framing_errors++;
-    frame_open = source_beat != job.tlast_beat;
+    beats_accepted++;
+    last_accept_cycle = clk_cycle;
+    if (source_beat == job.error_beat || job.every_last || (source_cut && source_beat == job.tlast_beat)) framing_errors++;
+    frame_open = !job.every_last && source_beat != job.tlast_beat;
     source_beat++;
     if (source_beat == job.beats) begin
       job_last_cycle[job.id] = clk_cycle;
@@ -521,8 +535,16 @@ module gonbad_adr_tb;
         end
       end
       if (frame_open && !reset_near && s_axis_tready !== 1'b1) fail("s_axis_tready low while a frame or a discard is in progress");
-      if (input_held_open && s_axis_tready !== 1'b1) fail("s_axis_tready low while the input must stay open");
-      if (input_held_closed && s_axis_tready !== 1'b0) fail("s_axis_tready high while CTRL.enable is 0");
+      // one report for each hold
+      if (!input_held_open && !input_held_closed) input_held_reported = 1'b0;
+      if (input_held_open && s_axis_tready !== 1'b1 && !input_held_reported) begin
+        input_held_reported = 1'b1;
+        fail("s_axis_tready low while the input must stay open");
+      end
+      if (input_held_closed && s_axis_tready !== 1'b0 && !input_held_reported) begin
+        input_held_reported = 1'b1;
+        fail("s_axis_tready high while CTRL.enable is 0");
+      end
       if (m_axis_tvalid === 1'b1 && !m_previous_valid) begin
         result_valid_time = $realtime - clk_period;
         result_valid_rises++;
@@ -557,7 +579,7 @@ module gonbad_adr_tb;
       if (source_queue.size() != 0 && !(source_beat == 0 && source_hold) && rng_source.percent(source_valid_percent)) begin
         s_axis_tvalid = 1'b1;
         s_axis_tdata = beat_data(source_queue[0], source_beat);
-        s_axis_tlast = source_beat == source_queue[0].tlast_beat;
+        s_axis_tlast = source_queue[0].every_last || source_beat == source_queue[0].tlast_beat;
       end else begin
         s_axis_tvalid = 1'b0;
         s_axis_tdata = rng_source.word128();
@@ -806,6 +828,27 @@ module gonbad_adr_tb;
     wait_config_done("enable write");
   endtask
 
+  // CTRL.enable written 1 opens a free input within 10 clk and 4 hclk cycles of the write
+  task automatic enable_input(string what);
+    realtime write_time;
+    bus_write(ADDR_CTRL, 32'h1);
+    ctrl_value = 32'h1;
+    write_time = bus_done_time;
+    while (s_axis_tready !== 1'b1 && $realtime < write_time + 11 * clk_period + 4 * hclk_period) @(posedge clk);
+    if (s_axis_tready !== 1'b1) fail($sformatf("%s: the input does not open within 10 clk and 4 hclk cycles of CTRL.enable written to 1", what));
+    wait_config_done(what);
+  endtask
+
+  // input closed for a number of cycles, with no beat taken of any that is offered
+  task automatic hold_closed(int cycles, string what);
+    longint beats_before;
+    beats_before = beats_accepted;
+    input_held_closed = 1'b1;
+    repeat (cycles) @(posedge clk);
+    input_held_closed = 1'b0;
+    if (beats_accepted != beats_before) fail($sformatf("%s: %0d beats taken with CTRL.enable at 0", what, beats_accepted - beats_before));
+  endtask
+
   // FRAMES and LAST polled to their new words, each read old or new when strict
   logic [31:0] frames_known = '0;
   logic [31:0] last_known = '0;
@@ -827,8 +870,11 @@ module gonbad_adr_tb;
     last_known = last_new;
   endtask
 
+  // the error count stops at its top, the result count wraps
   function automatic logic [31:0] frames_word();
-    return {16'(framing_errors), 16'(results_since_reset)};
+    int counted;
+    counted = framing_errors > ERROR_COUNT_MAX ? ERROR_COUNT_MAX : framing_errors;
+    return {16'(counted), 16'(results_since_reset)};
   endfunction
 
   // waits with limits in clk cycles
@@ -902,7 +948,7 @@ module gonbad_adr_tb;
   endtask
 
   // both resets from the start, from any state
-  task automatic start_up(bit minimum);
+  task automatic start_resets(bit minimum);
     realtime core_length;
     realtime fabric_length;
     #0.1;
@@ -923,12 +969,26 @@ module gonbad_adr_tb;
     join
     ctrl_value = CTRL_RESET;
     thresh_value = THRESH_RESET;
+  endtask
+
+  // defaults after the start, then enable written 1 unless the test does it
+  task automatic start_checks(bit enable);
     settle("start", 1'b1);
+    bus_expect(ADDR_CTRL, CTRL_RESET, "start");
+    bus_expect(ADDR_THRESH, THRESH_RESET, "start");
     bus_expect(ADDR_FRAMES, 32'h0, "start");
     bus_expect(ADDR_LAST, 32'h0, "start");
     frames_known = 32'h0;
     last_known = 32'h0;
-    wait_input_ready(1'b1, 200, "start");
+    if (enable) begin
+      hold_closed(40, "start");
+      enable_input("start");
+    end
+  endtask
+
+  task automatic start_up(bit minimum, bit enable = 1'b1);
+    start_resets(minimum);
+    start_checks(enable);
   endtask
 
   function automatic int pick_case(bit textured, int avoid = -1);
@@ -1003,6 +1063,8 @@ module gonbad_adr_tb;
         "stall": test_stall();
         "stream_reset": test_stream_reset();
         "domain_reset": test_domain_reset();
+        "enable_reset": test_enable_reset();
+        "error_count": test_error_count();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
diff --git a/tb/gonbad_adr_tb_pkg.sv b/tb/gonbad_adr_tb_pkg.sv
index 84b6934..60e7c49 100644
--- a/tb/gonbad_adr_tb_pkg.sv
+++ b/tb/gonbad_adr_tb_pkg.sv
@@ -13,11 +13,14 @@ package gonbad_adr_tb_pkg;
   localparam logic [11:0] ADDR_LAST = 12'h014;
 
   localparam logic [31:0] ID_VALUE = 32'h4741_4452;
-  localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
+  localparam logic [31:0] CTRL_RESET = 32'h0000_0000;
   localparam logic [31:0] THRESH_RESET = 32'h0000_0010;
   localparam logic [31:0] CTRL_MASK = 32'h0000_0001;
   localparam logic [31:0] THRESH_MASK = 32'h0000_00FF;
 
+  // FRAMES[31:16] holds at this count until the next core reset
+  localparam int ERROR_COUNT_MAX = 65535;
+
   localparam logic [1:0] HTRANS_IDLE = 2'b00;
   localparam logic [1:0] HTRANS_BUSY = 2'b01;
   localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
@@ -58,6 +61,7 @@ package gonbad_adr_tb_pkg;
     int beats;
     int tlast_beat;
     int error_beat;
+    bit every_last;
     bit result;
     result_t expect_main;
     bit has_alt;
diff --git a/tb/gonbad_adr_tb_tests.svh b/tb/gonbad_adr_tb_tests.svh
index d453bec..54a2af1 100644
--- a/tb/gonbad_adr_tb_tests.svh
+++ b/tb/gonbad_adr_tb_tests.svh
@@ -118,7 +118,7 @@
 
     // reset values
     bus_expect(ADDR_ID, ID_VALUE, "ID");
-    bus_expect(ADDR_CTRL, CTRL_RESET, "CTRL reset value");
+    bus_expect(ADDR_CTRL, 32'h1, "CTRL after the enable write");
     bus_expect(ADDR_THRESH, THRESH_RESET, "THRESH reset value");
     bus_expect(ADDR_STATUS, 32'h0, "STATUS after the resend");
 
@@ -132,7 +132,7 @@
     bus_write(ADDR_CTRL, 32'hFFFF_FFFF);
     bus_expect(ADDR_CTRL, CTRL_MASK, "CTRL field");
     thresh_value = 32'h0000_00A5;
-    ctrl_value = CTRL_RESET;
+    ctrl_value = CTRL_MASK;
     wait_config_done("field writes");
 
     // read-only registers ignore writes
@@ -392,7 +392,7 @@
     bus_list.push_back(xfer(1'b1, ADDR_CTRL, 32'h1));
     bus_run();
     bus_unlock();
-    ctrl_value = CTRL_RESET;
+    ctrl_value = 32'h1;
     expect_frame(id_c, "frame C");
 
     // input follows CTRL.enable in time
@@ -400,22 +400,20 @@
     bus_write(ADDR_CTRL, 32'h0);
     write_time = bus_done_time;
     while ($realtime < write_time + update_bound) @(posedge clk);
-    input_held_closed = 1'b1;
-    repeat (50) @(posedge clk);
-    input_held_closed = 1'b0;
-    bus_write(ADDR_CTRL, 32'h1);
-    write_time = bus_done_time;
-    while (s_axis_tready !== 1'b1 && $realtime < write_time + update_bound + clk_period) @(posedge clk);
-    if (s_axis_tready !== 1'b1) fail("the input does not open within 10 clk and 4 hclk cycles of CTRL.enable written to 1");
-    wait_config_done("enable written to 1");
+    hold_closed(50, "enable written to 0");
+    enable_input("enable written to 1");
   endtask
 
-  // framing errors crossed
-  task automatic errors_settled(string what);
+  // Framing errors crossed. FRAMES is read first once the status bound of 8 hclk and 4 clk cycles
+  // has passed since the last beat, with a cycle of each to spare, because a count that must not
+  // change reads the same before and after its update.
+  task automatic errors_settled(string what, longint limit = FRAME_LIMIT);
     longint start;
     start = clk_cycle;
-    while (source_queue.size() != 0 && clk_cycle - start < FRAME_LIMIT) @(posedge clk);
+    while (source_queue.size() != 0 && clk_cycle - start < limit) @(posedge clk);
     if (source_queue.size() != 0) fail($sformatf("%s: frames not taken", what));
+    while (clk_cycle - last_accept_cycle < longint'((9 * hclk_period + 5 * clk_period) / clk_period) + 1) @(posedge clk);
+    bus_expect(ADDR_FRAMES, frames_word(), what);
     expect_status(frames_word(), results_since_reset == 0 ? 32'h0 : last_known, 1'b0, what);
   endtask
 
@@ -552,7 +550,7 @@
       pulse_core_reset(clear_of_clk(reset_minimum() + 0.001 * rng_test.range(0, 4000)));
       wait_input_ready(1'b1, open_limit(1'b0), "input after a core reset");
       settle("core reset during transfers");
-      bus_expect(ADDR_CTRL, CTRL_RESET, "CTRL kept through a core reset");
+      bus_expect(ADDR_CTRL, ctrl_value, "CTRL kept through a core reset");
       bus_expect(ADDR_THRESH, 32'(threshold), "THRESH kept through a core reset");
       wait_drained(FRAME_LIMIT, "frame cut by the core reset");
       expect_status(frames_word(), 32'h0, 1'b0, "status after a core reset");
@@ -608,7 +606,6 @@
   // edges of its clock after its pin falls. Counting from the start, the registered fabric reset
   // can rise in the write's last cycle and in every cycle of the transfer that the write starts.
   task automatic config_sweep_point(int kind, int delay);
-    bit enable;
     string what;
     what = $sformatf("configuration crossing, reset kind %0d at cycle %0d", kind, delay);
     @(posedge hclk);
@@ -619,23 +616,22 @@
         sweep_reset(kind);
       end
     join
-    enable = kind != 0;
-    ctrl_value = {31'd0, enable};
+    // enable is 0 after each kind, written or by reset; a fabric reset closes the input only
+    // when its defaults arrive
+    ctrl_value = CTRL_RESET;
     if (kind == 0) input_held_closed = 1'b1;
     settle(what, kind != 0);
+    input_held_closed = 1'b0;
     bus_expect(ADDR_CTRL, ctrl_value, what);
-    if (kind == 0) begin
-      repeat (20) @(posedge clk);
-      input_held_closed = 1'b0;
-      set_enable(1'b1);
-    end
-    wait_input_ready(1'b1, 300, what);
+    hold_closed(20, what);
+    enable_input(what);
   endtask
 
   // status crossing sweep point
   // The one-beat frame is taken at the third clk edge after the start, so the registered core
   // reset can rise before the frame, at the edge that takes it, and in every cycle of the
-  // transfer of its framing error.
+  // transfer of its framing error. With hresetn alone the core keeps enable at 1 until the
+  // fabric's defaults arrive, which cannot happen before hresetn has risen.
   task automatic status_sweep_point(int kind, int delay, int index);
     int id;
     logic [31:0] last_word;
@@ -650,18 +646,24 @@
       begin
         repeat (2) @(posedge clk);
         id = new_job(index, 0, 1, 0, 0, 1'b0);
-        wait_started(id, 2000, what);
+        if (kind != 2) wait_started(id, 2000, what);
         if (kind == 1) begin
           repeat (4) @(posedge clk);
           input_held_open = 1'b1;
         end
       end
     join
-    if (kind != 1) wait_input_ready(1'b1, open_limit(kind == 2), what);
+    input_held_open = 1'b0;
+    if (kind == 0) wait_input_ready(1'b1, open_limit(1'b0), what);
     last_word = kind == 1 ? last_known : 32'h0;
     settle(what, kind == 1);
     expect_status(frames_word(), last_word, 1'b0, what);
-    input_held_open = 1'b0;
+    if (kind != 0) begin
+      bus_expect(ADDR_CTRL, CTRL_RESET, what);
+      hold_closed(20, what);
+      enable_input(what);
+    end
+    wait_started(id, 2000, what);
     wait_input_ready(1'b1, 300, what);
   endtask
 
@@ -700,6 +702,7 @@
     bus_expect(ADDR_CTRL, CTRL_RESET, "CTRL after hresetn");
     bus_expect(ADDR_THRESH, THRESH_RESET, "THRESH after hresetn");
     expect_status(frames_word(), last_known, 1'b0, "status after hresetn");
+    set_enable(1'b1);
     expect_frame(id_a, "frame A, hresetn during it");
 
     // hresetn during frame B, write right after
@@ -710,8 +713,10 @@
     ctrl_value = CTRL_RESET;
     thresh_value = 32'(threshold_c);
     bus_expect(ADDR_THRESH, 32'(threshold_c), "THRESH written right after hresetn");
+    bus_expect(ADDR_CTRL, CTRL_RESET, "CTRL after hresetn in frame B");
     settle("hresetn in frame B");
     expect_status(frames_word(), last_known, 1'b0, "status after hresetn in frame B");
+    set_enable(1'b1);
     expect_frame(id_b, "frame B, hresetn during it");
     expect_frame(id_c, "frame C, threshold written right after hresetn");
 
@@ -763,3 +768,179 @@
     rst_n = 1'b1;
     expect_frame(id, "frame D, offered through a core reset");
   endtask
+
+  // CTRL.enable through each reset: 0 after hresetn, kept through rst_n alone
+  localparam int CLOSED_WINDOW = 3000;
+
+  // The input stays closed through a window, with no beat taken from clk cycle since on, and
+  // then enable is written 1. STATUS at 0 shows that the core holds the word with enable 0.
+  task automatic offer_while_disabled(longint since, string what);
+    hold_closed(CLOSED_WINDOW, what);
+    if (s_axis_tvalid !== 1'b1) fail($sformatf("%s: no beat offered in the window", what));
+    bus_expect(ADDR_CTRL, CTRL_RESET, what);
+    bus_expect(ADDR_STATUS, 32'h0, what);
+    if (last_accept_cycle >= since) fail($sformatf("%s: a beat was taken %0d cycles after the reset", what, last_accept_cycle - since));
+    $display("%s: offered for %0d cycles before CTRL.enable was written 1", what, clk_cycle - since);
+    enable_input(what);
+  endtask
+
+  // hresetn alone at its minimum length with the core idle, the banks free and the input open.
+  // After a read of STATUS.config_pending at 0, issued after the release, a frame offered through
+  // a window takes no first beat until CTRL.enable is written 1. With offer_in_reset the frame is
+  // offered from the fall of hresetn instead: its first beat may then be taken while the core
+  // still holds the word with enable at 1, and the frame runs to its end with its result before
+  // the next frame is offered through the window.
+  task automatic fabric_reset_idle(int index, bit offer_in_reset, string what);
+    int id;
+    longint fall;
+    string outcome;
+    wait_drained(FRAME_LIMIT, what);
+    wait_input_ready(1'b1, 300, what);
+    bus_expect(ADDR_CTRL, 32'h1, what);
+    @(negedge clk);
+    #(random_in_cycle());
+    if (s_axis_tready !== 1'b1) fail($sformatf("%s: the input is not open before hresetn", what));
+    id = -1;
+    if (offer_in_reset) id = new_job(index, int'(THRESH_RESET));
+    fall = clk_cycle;
+    pulse_fabric_reset(reset_minimum());
+    if (offer_in_reset && job_first_cycle[id] < 0 && s_axis_tvalid !== 1'b1) fail($sformatf("%s: no beat offered while hresetn was low", what));
+    if (offer_in_reset && job_first_cycle[id] >= 0) outcome = $sformatf("taken while hresetn was low, at clk cycle %0d after its fall", job_first_cycle[id] - fall);
+    ctrl_value = CTRL_RESET;
+    thresh_value = THRESH_RESET;
+    settle(what, 1'b1);
+    if (offer_in_reset) begin
+      if (outcome == "" && job_first_cycle[id] >= 0) outcome = "taken after the release, before STATUS.config_pending read 0";
+      if (outcome == "") outcome = "not taken";
+      $display("%s: the first beat offered while hresetn was low was %s", what, outcome);
+    end
+    if (offer_in_reset && job_first_cycle[id] >= 0) begin
+      expect_frame(id, {what, ", frame started around hresetn"});
+      id = -1;
+    end
+    if (id < 0) id = new_job(index, int'(THRESH_RESET));
+    offer_while_disabled(clk_cycle, what);
+    expect_frame(id, {what, ", frame after CTRL.enable written 1"});
+  endtask
+
+  task automatic test_enable_reset();
+    int index [6];
+    int ids [6];
+    int beat;
+    longint start;
+    watchdog = 100000.0 + 10 * 80000.0;
+    start_resets(1'b0);
+    source_valid_percent = 100;
+    sink_ready_percent = rng_test.range(30, 100);
+    foreach (index[frame]) begin
+      index[frame] = pick_case(1'b1);
+      load_case(index[frame]);
+    end
+
+    // both resets at the start: frame A offered from their release
+    ids[0] = new_job(index[0], int'(THRESH_RESET));
+    start = clk_cycle;
+    start_checks(1'b0);
+    offer_while_disabled(start, "frame A after the start");
+    expect_frame(ids[0], "frame A");
+
+    // rst_n alone in mid-frame B: the resend carries enable 1, so the rest of B and frame C go
+    // in without a write
+    ids[1] = new_job(index[1], int'(THRESH_RESET));
+    ids[2] = new_job(index[2], int'(THRESH_RESET));
+    beat = rng_test.range(1, BEATS - 2);
+    wait_started(ids[1], FRAME_LIMIT, "frame B");
+    while (job_last_cycle[ids[1]] < 0 && source_beat < beat) @(posedge clk);
+    #(random_in_cycle());
+    pulse_core_reset(clear_of_clk(reset_minimum() + 0.001 * rng_test.range(0, 4000)));
+    wait_input_ready(1'b1, open_limit(1'b0), "input after rst_n alone");
+    settle("rst_n alone in frame B");
+    bus_expect(ADDR_CTRL, 32'h1, "CTRL kept through rst_n alone");
+    expect_frame(ids[2], "frame C after rst_n alone");
+
+    // hresetn alone in mid-frame D: D runs to its end, then the defaults hold frame E
+    ids[3] = new_job(index[3], int'(THRESH_RESET));
+    ids[4] = new_job(index[4], int'(THRESH_RESET));
+    wait_started(ids[3], FRAME_LIMIT, "frame D");
+    while (job_last_cycle[ids[3]] < 0 && source_beat < beat) @(posedge clk);
+    pulse_fabric_reset(reset_minimum() + 0.001 * rng_test.range(0, 4000));
+    ctrl_value = CTRL_RESET;
+    thresh_value = THRESH_RESET;
+    settle("hresetn alone in frame D", 1'b1);
+    bus_expect(ADDR_CTRL, CTRL_RESET, "CTRL after hresetn alone");
+    expect_frame(ids[3], "frame D, hresetn during it");
+    offer_while_disabled(job_last_cycle[ids[3]] + 1, "frame E after hresetn alone");
+    expect_frame(ids[4], "frame E");
+
+    // both resets in mid-frame F: its rest is held until enable is written 1 again
+    ids[5] = new_job(index[5], int'(THRESH_RESET));
+    wait_started(ids[5], FRAME_LIMIT, "frame F");
+    while (job_last_cycle[ids[5]] < 0 && source_beat < beat) @(posedge clk);
+    #(random_in_cycle());
+    pulse_both_resets(clear_of_clk(reset_minimum()));
+    start = clk_cycle;
+    ctrl_value = CTRL_RESET;
+    thresh_value = THRESH_RESET;
+    settle("both resets in frame F", 1'b1);
+    expect_status(32'h0, 32'h0, 1'b0, "status after both resets");
+    offer_while_disabled(start, "rest of frame F after both resets");
+    errors_settled("rest of frame F");
+    ids[0] = new_job(index[0], int'(THRESH_RESET));
+    expect_frame(ids[0], "frame A again after both resets");
+
+    // hresetn alone with the core idle, the frame offered after the read of STATUS, then from
+    // the fall of hresetn
+    fabric_reset_idle(index[1], 1'b0, "hresetn alone with the banks free");
+    fabric_reset_idle(index[2], 1'b1, "hresetn alone with the banks free, frame offered from its fall");
+  endtask
+
+  // FRAMES[31:16] stops at 65,535 while FRAMES[15:0] goes on counting results
+  task automatic test_error_count();
+    int index;
+    int id;
+    watchdog = 100000.0 + 5 * 80000.0 + 8 * (ERROR_COUNT_MAX + 400) * clk_period;
+    start_up(1'b0);
+    source_valid_percent = 100;
+    sink_ready_percent = rng_test.range(30, 100);
+    index = pick_case(1'b1);
+    load_case(index);
+    set_threshold(case_threshold[index]);
+    id = new_job(index, case_threshold[index]);
+    expect_frame(id, "frame before the framing errors");
+
+    // up to the top of the count and past it
+    void'(new_error_burst(index, ERROR_COUNT_MAX - 1));
+    errors_settled("65,534 framing errors", 8 * ERROR_COUNT_MAX);
+    void'(new_error_burst(index, 1));
+    errors_settled("65,535 framing errors");
+    void'(new_error_burst(index, 1));
+    errors_settled("65,536 framing errors");
+    void'(new_error_burst(index, rng_test.range(2, 300)));
+    void'(new_job(index, 0, BEATS + 2, BEATS + 1, BEATS - 1, 1'b0));
+    errors_settled("framing errors past 65,536");
+    $display("%0d framing errors, FRAMES %h", framing_errors, frames_known);
+
+    // results go on after the error count has stopped
+    for (int frame = 0; frame < 2; frame++) begin
+      id = new_job(index, case_threshold[index]);
+      expect_frame(id, "frame after the error count has stopped");
+    end
+
+    // hresetn alone: the core keeps its counts and sends them again
+    pulse_fabric_reset(reset_minimum());
+    ctrl_value = CTRL_RESET;
+    thresh_value = THRESH_RESET;
+    settle("hresetn with the error count stopped", 1'b1);
+    expect_status(frames_word(), last_known, 1'b0, "status after hresetn");
+    set_threshold(case_threshold[index]);
+    enable_input("after hresetn");
+
+    // rst_n alone: both counts start again from 0
+    pulse_core_reset(clear_of_clk(reset_minimum()));
+    settle("rst_n with the error count stopped");
+    expect_status(32'h0, 32'h0, 1'b0, "status after rst_n");
+    void'(new_error_burst(index, 1));
+    errors_settled("framing error after rst_n");
+    id = new_job(index, case_threshold[index]);
+    expect_frame(id, "frame after rst_n");
+  endtask
