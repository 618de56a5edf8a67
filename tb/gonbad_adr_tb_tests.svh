  localparam longint FRAME_LIMIT = 200000;

  function automatic realtime random_in_cycle();
    return rng_test.range(3, clk_period_ps - 3) / 1000.0;
  endfunction

  // input open limit after a core reset, in clk cycles
  function automatic int open_limit(bit fabric_too);
    realtime bound;
    bound = (fabric_too ? 5 * hclk_period : 5 * clk_period) + 8 * clk_period + 4 * hclk_period;
    return int'(bound / clk_period) + 2;
  endfunction

  // result, then status
  task automatic expect_frame(int id, string what);
    wait_result(id, FRAME_LIMIT, what);
    expect_status(frames_word(), last_header[31:0], 1'b1, what);
  endtask

  task automatic test_workload();
    int ids [$];
    int index;
    longint cycles;
    longint worst;
    watchdog = 100000.0 + 4 * 60000.0;
    start_up(1'b0);
    source_valid_percent = 100;
    sink_ready_percent = 100;
    for (int frame = 0; frame < 4; frame++) begin
      index = pick_case(1'b1);
      load_case(index);
      ids.push_back(new_job(index, int'(thresh_value)));
    end
    wait_drained(4 * FRAME_LIMIT, "workload");
    worst = 0;
    for (int frame = 1; frame < ids.size(); frame++) begin
      cycles = job_result_cycle[ids[frame]] - job_first_cycle[ids[frame]] + 1;
      if (cycles > worst) worst = cycles;
    end
    $display("FIGURE frame_cycles %0d", worst);
  endtask

  // listed cases with back-pressure
  int status_seen = 0;
  int status_checked = 0;

  task automatic follow_status();
    forever begin
      wait (results_total > status_seen);
      status_seen = results_total;
      expect_status(frames_word(), last_header[31:0], 1'b1, "status after a result");
      status_checked = status_seen;
    end
  endtask

  task automatic test_cases();
    int list [$];
    int id;
    for (int index = 0; index < case_count; index++) begin
      if (index % parts == part) list.push_back(index);
    end
    watchdog = 100000.0 + list.size() * 80000.0;
    start_up(1'b0);
    fork
      follow_status();
    join_none
    foreach (list[position]) begin
      load_case(list[position]);
      source_valid_percent = rng_test.range(20, 100);
      sink_ready_percent = rng_test.range(5, 100);
      set_threshold(case_threshold[list[position]]);
      id = new_job(list[position], case_threshold[list[position]]);
      wait_started(id, FRAME_LIMIT, case_name[list[position]]);
    end
    wait_drained(2 * FRAME_LIMIT, "cases");
    while (status_checked < results_total) @(posedge hclk);
  endtask

  // access that must end in ERROR
  task automatic expect_error(bit write, logic [11:0] addr, logic [2:0] size);
    bus_lock();
    bus_list.delete();
    bus_list.push_back(xfer(write, addr, 32'h0000_003C, size));
    bus_run();
    if (!bus_list[0].err) fail($sformatf("access of %h with hsize %0d and hwrite %b gets OKAY, expected ERROR", addr, size, write));
    bus_unlock();
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] words [6];
    int index_a;
    int index_b;
    int index_c;
    int id_a;
    int id_b;
    int id_c;
    int old_threshold;
    int new_threshold;
    int addresses_before;
    int stop_at;
    int frames_old_seen;
    int frames_new_seen;
    int last_old_seen;
    int last_new_seen;
    int polls_after;
    longint latency;
    realtime write_time;
    realtime start_time;
    realtime update_bound;
    int rises_before;
    logic [31:0] frames_old;
    logic [31:0] frames_new;
    logic [31:0] last_old;
    logic [31:0] last_new;
    watchdog = 150000.0 + 3 * 80000.0;
    start_up(1'b0);

    // reset values
    bus_expect(ADDR_ID, ID_VALUE, "ID");
    bus_expect(ADDR_CTRL, 32'h1, "CTRL after the enable write");
    bus_expect(ADDR_THRESH, THRESH_RESET, "THRESH reset value");
    bus_expect(ADDR_STATUS, 32'h0, "STATUS after the resend");

    // read-write fields
    bus_write(ADDR_THRESH, 32'hFFFF_FFFF);
    bus_expect(ADDR_THRESH, THRESH_MASK, "THRESH field");
    bus_write(ADDR_THRESH, 32'h1234_56A5);
    bus_expect(ADDR_THRESH, 32'h0000_00A5, "THRESH field");
    bus_write(ADDR_CTRL, 32'hFFFF_FFFE);
    bus_expect(ADDR_CTRL, 32'h0, "CTRL field");
    bus_write(ADDR_CTRL, 32'hFFFF_FFFF);
    bus_expect(ADDR_CTRL, CTRL_MASK, "CTRL field");
    thresh_value = 32'h0000_00A5;
    ctrl_value = CTRL_MASK;
    wait_config_done("field writes");

    // read-only registers ignore writes
    bus_write(ADDR_ID, ~ID_VALUE);
    bus_write(ADDR_STATUS, 32'hFFFF_FFFF);
    bus_write(ADDR_FRAMES, 32'hFFFF_FFFF);
    bus_write(ADDR_LAST, 32'hFFFF_FFFF);
    bus_expect(ADDR_ID, ID_VALUE, "ID after a write");
    bus_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    bus_expect(ADDR_FRAMES, 32'h0, "FRAMES after a write");
    bus_expect(ADDR_LAST, 32'h0, "LAST after a write");

    // unmapped, misaligned and narrow accesses
    for (int write = 0; write < 2; write++) begin
      expect_error(write[0], 12'h018, HSIZE_WORD);
      expect_error(write[0], 12'h01C, HSIZE_WORD);
      expect_error(write[0], 12'h100, HSIZE_WORD);
      expect_error(write[0], 12'h804, HSIZE_WORD);
      expect_error(write[0], 12'hFFC, HSIZE_WORD);
      expect_error(write[0], 12'(4 * rng_test.range(6, 1023)), HSIZE_WORD);
      for (int offset = 1; offset < 4; offset++) begin
        expect_error(write[0], 12'(ADDR_CTRL + offset), HSIZE_WORD);
        expect_error(write[0], 12'(ADDR_THRESH + offset), HSIZE_WORD);
        expect_error(write[0], 12'(4 * rng_test.range(0, 5) + offset), HSIZE_WORD);
      end
      expect_error(write[0], ADDR_CTRL, 3'b000);
      expect_error(write[0], ADDR_THRESH, 3'b001);
      expect_error(write[0], ADDR_THRESH, 3'b000);
      expect_error(write[0], ADDR_ID, 3'b011);
      expect_error(write[0], ADDR_CTRL, 3'(rng_test.range(4, 7)));
    end
    bus_expect(ADDR_CTRL, ctrl_value, "CTRL after refused writes");
    bus_expect(ADDR_THRESH, thresh_value, "THRESH after refused writes");
    bus_expect(ADDR_STATUS, 32'h0, "STATUS after refused writes");

    // transfer behind an ERROR
    bus_lock();
    bus_list.delete();
    bus_list.push_back(xfer(1'b0, 12'h018));
    bus_list.push_back(xfer(1'b0, ADDR_ID));
    bus_run();
    if (!bus_list[0].err || bus_list[1].err || bus_list[1].rdata !== ID_VALUE) fail("read behind an ERROR response");
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, 12'h009, 32'h0));
    bus_list.push_back(xfer(1'b1, ADDR_THRESH, 32'h11));
    bus_run(1'b0, 1'b1);
    if (!bus_list[0].err || !bus_list[1].cancelled) fail("cancelled write behind an ERROR response");
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, 12'h009, 32'h0));
    bus_list.push_back(xfer(1'b1, ADDR_THRESH, 32'h22));
    bus_run();
    if (!bus_list[0].err || bus_list[1].err) fail("write behind an ERROR response");
    bus_unlock();
    bus_expect(ADDR_THRESH, 32'h22, "THRESH written behind an ERROR response");
    thresh_value = 32'h22;

    // pipelined, burst, idle and unselected
    bus_lock();
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, ADDR_THRESH, 32'h33));
    bus_list.push_back(xfer(1'b0, ADDR_THRESH));
    bus_list.push_back(xfer(1'b1, ADDR_CTRL, 32'h0));
    bus_list.push_back(xfer(1'b0, ADDR_CTRL));
    bus_list.push_back(xfer(1'b1, ADDR_CTRL, 32'h1));
    bus_list.push_back(xfer(1'b0, ADDR_CTRL));
    bus_list.push_back(xfer(1'b0, ADDR_ID));
    bus_run();
    if (bus_list[1].rdata !== 32'h33 || bus_list[3].rdata !== 32'h0 || bus_list[5].rdata !== 32'h1 || bus_list[6].rdata !== ID_VALUE) begin
      fail($sformatf("back-to-back accesses read %h %h %h %h", bus_list[1].rdata, bus_list[3].rdata, bus_list[5].rdata, bus_list[6].rdata));
    end
    bus_unlock();
    thresh_value = 32'h33;
    wait_config_done("back-to-back writes");
    bus_lock();
    bus_list.delete();
    bus_list.push_back(xfer(1'b0, ADDR_ID, 32'h0, HSIZE_WORD, HTRANS_NONSEQ));
    bus_list.push_back(xfer(1'b0, ADDR_CTRL, 32'h0, HSIZE_WORD, HTRANS_SEQ));
    bus_list.push_back(xfer(1'b0, ADDR_THRESH, 32'h0, HSIZE_WORD, HTRANS_SEQ));
    bus_list.push_back(xfer(1'b0, ADDR_STATUS, 32'h0, HSIZE_WORD, HTRANS_BUSY));
    bus_list.push_back(xfer(1'b0, ADDR_STATUS, 32'h0, HSIZE_WORD, HTRANS_SEQ));
    bus_list.push_back(xfer(1'b0, ADDR_FRAMES, 32'h0, HSIZE_WORD, HTRANS_SEQ));
    bus_list.push_back(xfer(1'b0, ADDR_LAST, 32'h0, HSIZE_WORD, HTRANS_SEQ));
    bus_list.push_back(xfer(1'b1, ADDR_CTRL, 32'h0, HSIZE_WORD, HTRANS_BUSY));
    bus_list.push_back(xfer(1'b1, ADDR_CTRL, 32'h0, HSIZE_WORD, HTRANS_IDLE));
    bus_list.push_back(xfer(1'b1, ADDR_CTRL, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0));
    bus_list.push_back(xfer(1'b1, ADDR_THRESH, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, 0, 2));
    bus_list.push_back(xfer(1'b0, ADDR_CTRL));
    bus_list.push_back(xfer(1'b0, ADDR_THRESH));
    bus_run();
    words = '{ID_VALUE, 32'h1, 32'h33, 32'h0, 32'h0, 32'h0};
    foreach (words[position]) begin
      if (bus_list[position < 3 ? position : position + 1].rdata !== words[position]) begin
        fail($sformatf("burst read of word %0d gives %h, expected %h", position, bus_list[position < 3 ? position : position + 1].rdata, words[position]));
      end
    end
    if (bus_list[11].rdata !== 32'h1 || bus_list[12].rdata !== 32'h33) fail("an idle, busy or unselected transfer changed a register");
    bus_unlock();

    // wait states of another slave
    bus_lock();
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, 12'h040, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, 0, 3));
    bus_list.push_back(xfer(1'b1, ADDR_THRESH, 32'h44));
    bus_list.push_back(xfer(1'b0, 12'h044, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b0, 0, 2));
    bus_list.push_back(xfer(1'b0, ADDR_THRESH));
    bus_list.push_back(xfer(1'b1, ADDR_THRESH, 32'h45, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 2));
    bus_list.push_back(xfer(1'b0, ADDR_THRESH, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, 1'b1, 1));
    bus_run();
    if (bus_list[3].rdata !== 32'h44 || bus_list[5].rdata !== 32'h45) fail($sformatf("accesses behind wait states read %h and %h", bus_list[3].rdata, bus_list[5].rdata));
    bus_unlock();
    thresh_value = 32'h45;

    // config_pending and core_in_reset
    bus_lock();
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, ADDR_THRESH, 32'h55));
    bus_list.push_back(xfer(1'b0, ADDR_STATUS));
    bus_run();
    if (bus_list[1].rdata !== 32'h1) fail($sformatf("STATUS right after a write reads %h, expected 1", bus_list[1].rdata));
    bus_unlock();
    thresh_value = 32'h55;
    wait_config_done("pending write");
    index_a = pick_case(1'b1);
    load_case(index_a);
    @(posedge clk);
    #(random_in_cycle());
    rst_n = 1'b0;
    value = 32'h0;
    for (int polls = 0; polls < 50 && value !== 32'h3; polls++) bus_read(ADDR_STATUS, value);
    if (value !== 32'h3) fail($sformatf("STATUS reads %h while the core is in reset, expected 3", value));
    bus_write(ADDR_THRESH, 32'(case_threshold[index_a]));
    thresh_value = 32'(case_threshold[index_a]);
    for (int polls = 0; polls < 20; polls++) begin
      bus_read(ADDR_STATUS, value);
      if (value !== 32'h3) fail($sformatf("STATUS reads %h after a write while the core is in reset, expected 3", value));
    end
    #(clear_of_clk(random_in_cycle()));
    rst_n = 1'b1;
    settle("core reset");
    bus_expect(ADDR_THRESH, 32'(case_threshold[index_a]), "THRESH kept through a core reset");
    expect_status(32'h0, 32'h0, 1'b0, "status after a core reset");
    wait_input_ready(1'b1, 200, "after a core reset");

    // frame A, threshold written in core reset
    source_valid_percent = 100;
    sink_ready_percent = 100;
    bus_lock();
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, ADDR_CTRL, 32'h0));
    bus_list.push_back(xfer(1'b1, ADDR_CTRL, 32'h1));
    bus_run();
    bus_unlock();
    wait_config_done("writes close together");
    id_a = new_job(index_a, case_threshold[index_a]);
    expect_frame(id_a, "frame A");
    latency = job_header_cycle[id_a] - job_last_cycle[id_a];

    // threshold write as frame B starts
    // B must keep the old value if it starts at or before the write's edge, and may take either after it
    old_threshold = int'(thresh_value);
    index_b = index_a;
    for (int tries = 0; tries < 100 && (index_b == index_a || separating_threshold(old_threshold, index_b) < 0
                                        || expect_store[index_b * RESULT_BEATS][31:0] === expect_store[index_a * RESULT_BEATS][31:0]); tries++) begin
      index_b = pick_case(1'b1, index_a);
      load_case(index_b);
    end
    pick_separable(old_threshold, index_b, index_c, new_threshold);
    source_hold = 1'b1;
    id_b = new_job(index_b, old_threshold);
    id_c = new_job(index_c, new_threshold);
    wait_input_ready(1'b1, 200, "before frame B");
    addresses_before = bus_addr_count;
    fork
      begin
        bus_write(ADDR_THRESH, 32'(new_threshold));
      end
      begin
        wait (bus_addr_count > addresses_before);
        write_time = $realtime + hclk_period;
        repeat (rng_test.range(1, 3)) @(posedge clk);
        source_hold = 1'b0;
      end
    join
    thresh_value = 32'(new_threshold);
    wait_started(id_b, 100, "frame B");
    start_time = (job_first_cycle[id_b] - 1) * clk_period + clk_low;
    $display("frame B starts %0d ps from the threshold write", longint'((start_time - write_time) * 1000.0));
    if (start_time > write_time + 0.0005) allow_alternative_pending(id_b, new_threshold);

    // enable cleared during frame B
    stop_at = rng_test.range(200, 3800);
    while (!(job_last_cycle[id_b] >= 0 || source_beat >= stop_at)) @(posedge clk);
    set_enable(1'b0);
    if (job_last_cycle[id_b] >= 0) fail("frame B ended before the enable write");

    // status reads during an update
    wait_sent(id_b, FRAME_LIMIT, "frame B");
    if (latency > 2000) repeat (latency - 2000) @(posedge clk);
    frames_old = frames_known;
    last_old = last_known;
    frames_new = {frames_old[31:16], frames_old[15:0] + 16'd1};
    last_new = expect_store[index_b * RESULT_BEATS][31:0];
    frames_old_seen = 0;
    frames_new_seen = 0;
    last_old_seen = 0;
    last_new_seen = 0;
    polls_after = 0;
    update_bound = 8 * hclk_period + 4 * clk_period;
    rises_before = result_valid_rises;
    while (polls_after < 8) begin
      bus_lock();
      bus_list.delete();
      for (int pair = 0; pair < 8; pair++) begin
        bus_list.push_back(xfer(1'b0, ADDR_FRAMES));
        bus_list.push_back(xfer(1'b0, ADDR_LAST));
      end
      bus_run();
      for (int pair = 0; pair < 8; pair++) begin
        if (result_valid_rises > rises_before && bus_list[2 * pair].rdata === frames_old
            && bus_list[2 * pair].done_time - hclk_period > result_valid_time + update_bound) begin
          fail($sformatf("FRAMES still old %0.3f ns after the result was produced", bus_list[2 * pair].done_time - result_valid_time));
        end
        if (bus_list[2 * pair].rdata === frames_old) frames_old_seen++;
        else if (bus_list[2 * pair].rdata === frames_new) frames_new_seen++;
        else fail($sformatf("FRAMES reads %h during an update, neither %h nor %h", bus_list[2 * pair].rdata, frames_old, frames_new));
        if (bus_list[2 * pair + 1].rdata === last_old) last_old_seen++;
        else if (bus_list[2 * pair + 1].rdata === last_new) last_new_seen++;
        else fail($sformatf("LAST reads %h during an update, neither %h nor %h", bus_list[2 * pair + 1].rdata, last_old, last_new));
      end
      // both registers load at one edge, so a read between two equal reads of the other belongs with them
      for (int position = 0; position + 2 < 16; position++) begin
        if (bus_list[position].rdata === bus_list[position + 2].rdata) begin
          if (position % 2 == 0 && bus_list[position + 1].rdata !== (bus_list[position].rdata === frames_old ? last_old : last_new)) begin
            fail($sformatf("LAST %h read between two FRAMES reads of %h", bus_list[position + 1].rdata, bus_list[position].rdata));
          end
          if (position % 2 == 1 && last_old !== last_new && bus_list[position + 1].rdata !== (bus_list[position].rdata === last_old ? frames_old : frames_new)) begin
            fail($sformatf("FRAMES %h read between two LAST reads of %h", bus_list[position + 1].rdata, bus_list[position].rdata));
          end
        end
      end
      bus_unlock();
      if (job_result_cycle[id_b] >= 0 || clk_cycle - job_last_cycle[id_b] > FRAME_LIMIT) polls_after++;
    end
    $display("status reads during the update: FRAMES %0d old %0d new, LAST %0d old %0d new", frames_old_seen, frames_new_seen, last_old_seen, last_new_seen);
    if (frames_old_seen == 0 || frames_new_seen == 0 || last_old_seen == 0 || last_new_seen == 0) fail("the status reads did not span the update");
    wait_result(id_b, FRAME_LIMIT, "frame B");
    expect_status(frames_word(), last_header[31:0], 1'b1, "after frame B");

    repeat (500) @(posedge clk);
    if (job_first_cycle[id_c] >= 0 || s_axis_tready !== 1'b0) fail("a frame was accepted with CTRL.enable at 0");

    // three writes close together
    bus_lock();
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, ADDR_THRESH, 32'(255 - new_threshold)));
    bus_list.push_back(xfer(1'b1, ADDR_THRESH, 32'(new_threshold)));
    bus_list.push_back(xfer(1'b1, ADDR_CTRL, 32'h1));
    bus_run();
    bus_unlock();
    ctrl_value = 32'h1;
    expect_frame(id_c, "frame C");

    // input follows CTRL.enable in time
    update_bound = 10 * clk_period + 4 * hclk_period;
    bus_write(ADDR_CTRL, 32'h0);
    write_time = bus_done_time;
    while ($realtime < write_time + update_bound) @(posedge clk);
    hold_closed(50, "enable written to 0");
    enable_input("enable written to 1");
  endtask

  // Framing errors crossed. FRAMES is read first once the status bound of 8 hclk and 4 clk cycles
  // has passed since the last beat, with a cycle of each to spare, because a count that must not
  // change reads the same before and after its update.
  task automatic errors_settled(string what, longint limit = FRAME_LIMIT);
    longint start;
    start = clk_cycle;
    while (source_queue.size() != 0 && clk_cycle - start < limit) @(posedge clk);
    if (source_queue.size() != 0) fail($sformatf("%s: frames not taken", what));
    while (clk_cycle - last_accept_cycle < longint'((9 * hclk_period + 5 * clk_period) / clk_period) + 1) @(posedge clk);
    bus_expect(ADDR_FRAMES, frames_word(), what);
    expect_status(frames_word(), results_since_reset == 0 ? 32'h0 : last_known, 1'b0, what);
  endtask

  task automatic test_framing();
    int index;
    int beat;
    int id;
    int early [3];
    watchdog = 100000.0 + 5 * 80000.0;
    start_up(1'b0);
    source_valid_percent = rng_test.range(50, 100);
    sink_ready_percent = rng_test.range(30, 100);
    index = pick_case(1'b0);
    load_case(index);

    // early tlast, back to back
    beat = rng_test.range(1, BEATS - 3);
    source_valid_percent = 100;
    early[0] = new_job(index, 0, 1, 0, 0, 1'b0);
    early[1] = new_job(index, 0, beat + 1, beat, beat, 1'b0);
    early[2] = new_job(index, 0, BEATS - 1, BEATS - 2, BEATS - 2, 1'b0);
    errors_settled("early tlast");
    for (int job = 0; job < 2; job++) begin
      if (job_first_cycle[early[job + 1]] - job_last_cycle[early[job]] > 4) begin
        fail($sformatf("after a dropped frame the input takes %0d cycles to open", job_first_cycle[early[job + 1]] - job_last_cycle[early[job]]));
      end
    end
    source_valid_percent = rng_test.range(50, 100);
    index = pick_case(1'b1);
    load_case(index);
    set_threshold(case_threshold[index]);
    id = new_job(index, case_threshold[index]);
    expect_frame(id, "frame after early tlast");
    if (framing_errors != 3) fail($sformatf("bench counts %0d framing errors, expected 3", framing_errors));

    // late tlast
    beat = rng_test.range(1, 40);
    void'(new_job(index, 0, BEATS + beat, BEATS + beat - 1, BEATS - 1, 1'b0));
    errors_settled("late tlast");
    index = pick_case(1'b1);
    load_case(index);
    set_threshold(case_threshold[index]);
    id = new_job(index, case_threshold[index]);
    expect_frame(id, "frame after late tlast");

    // missing tlast
    void'(new_job(index, 0, BEATS, -1, BEATS - 1, 1'b0));
    void'(new_job(index, 0, BEATS, BEATS - 1, -1, 1'b0));
    errors_settled("missing tlast");
    index = pick_case(1'b1);
    load_case(index);
    set_threshold(case_threshold[index]);
    id = new_job(index, case_threshold[index]);
    expect_frame(id, "frame after missing tlast");
    if (framing_errors != 5) fail($sformatf("bench counts %0d framing errors, expected 5", framing_errors));

    // core reset in mid-frame
    index = pick_case(1'b1);
    load_case(index);
    id = new_job(index, int'(thresh_value));
    beat = rng_test.range(1, BEATS - 2);
    wait_started(id, FRAME_LIMIT, "frame cut by a core reset");
    while (job_last_cycle[id] < 0 && source_beat < beat) @(posedge clk);
    #(random_in_cycle());
    pulse_core_reset(clear_of_clk(reset_minimum() + 0.001 * rng_test.range(0, 4000)));
    settle("core reset in mid-frame");
    errors_settled("core reset in mid-frame");
    index = pick_case(1'b1);
    load_case(index);
    set_threshold(case_threshold[index]);
    id = new_job(index, case_threshold[index]);
    expect_frame(id, "frame after a core reset in mid-frame");
    if (framing_errors != 1) fail($sformatf("bench counts %0d framing errors after the core reset, expected 1", framing_errors));
  endtask

  task automatic test_stall();
    int index [3];
    int ids [3];
    longint latency;
    longint stall_start;
    watchdog = 100000.0 + 6 * 80000.0;
    start_up(1'b0);
    source_valid_percent = 100;
    sink_stall = 1'b1;
    foreach (index[frame]) begin
      index[frame] = pick_case(1'b1);
      load_case(index[frame]);
      ids[frame] = new_job(index[frame], int'(thresh_value));
    end
    wait_started(ids[0], FRAME_LIMIT, "frame A");
    while (m_axis_tvalid !== 1'b1 && clk_cycle - job_first_cycle[ids[0]] < FRAME_LIMIT) @(posedge clk);
    latency = clk_cycle - job_first_cycle[ids[0]];
    stall_start = clk_cycle;
    wait_sent(ids[1], FRAME_LIMIT, "frame B");
    repeat (latency + latency / 4) @(posedge clk);
    if (job_first_cycle[ids[2]] >= 0) fail("frame C was accepted while the result of frame A was held");
    if (s_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b0) fail("frame C is not waiting at the input");
    $display("output stalled for %0d cycles, a frame takes %0d", clk_cycle - stall_start, latency);
    sink_stall = 1'b0;
    sink_ready_percent = rng_test.range(30, 100);
    wait_drained(3 * FRAME_LIMIT, "after the stall");
    if (job_first_cycle[ids[2]] <= job_result_cycle[ids[0]]) fail("frame C was accepted before the result of frame A was taken");
    expect_status(frames_word(), last_header[31:0], 1'b0, "after the stall");
  endtask

  // rst_n during transfers on both streams
  task automatic test_stream_reset();
    int index_a;
    int index_b;
    int index_end;
    int id_a;
    int id_b;
    int id;
    int threshold;
    int headers_before;
    watchdog = 100000.0 + 5 * 80000.0;
    start_up(1'b0);
    pick_separable(int'(THRESH_RESET), -1, index_end, threshold);
    set_threshold(threshold);
    for (int round = 0; round < 3; round++) begin
      index_a = pick_case(1'b1);
      index_b = pick_case(1'b0);
      load_case(index_a);
      load_case(index_b);
      source_valid_percent = rng_test.range(60, 100);
      sink_ready_percent = rng_test.range(15, 40);
      id_a = new_job(index_a, threshold);
      id_b = new_job(index_b, threshold);
      headers_before = headers_seen;
      while (!(headers_seen > headers_before && job_first_cycle[id_b] >= 0) && job_last_cycle[id_b] < 0) @(posedge clk);
      repeat (rng_test.range(0, 5)) @(posedge clk);
      #(random_in_cycle());
      $display("core reset at result beat %0d, frame beat %0d", sink_beat, source_beat);
      pulse_core_reset(clear_of_clk(reset_minimum() + 0.001 * rng_test.range(0, 4000)));
      wait_input_ready(1'b1, open_limit(1'b0), "input after a core reset");
      settle("core reset during transfers");
      bus_expect(ADDR_CTRL, ctrl_value, "CTRL kept through a core reset");
      bus_expect(ADDR_THRESH, 32'(threshold), "THRESH kept through a core reset");
      wait_drained(FRAME_LIMIT, "frame cut by the core reset");
      expect_status(frames_word(), 32'h0, 1'b0, "status after a core reset");
    end
    if (results_cut == 0) fail("no core reset fell inside a result");
    id = new_job(index_end, threshold);
    expect_frame(id, "frame after the core resets");
  endtask

  // hresetn, then a write right after it
  task automatic fabric_reset_and_write(logic [11:0] addr, logic [31:0] value, bit during);
    bus_lock();
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, addr, value));
    @(negedge hclk);
    #(rng_test.range(10, 1200) / 1000.0);
    hresetn = 1'b0;
    if (during) begin
      fork
        begin
          #(reset_minimum() + RESET_HCLK_CYCLES * hclk_period);
          hresetn = 1'b1;
        end
        begin
          repeat (RESET_HCLK_CYCLES) @(posedge hclk);
          @(negedge hclk);
          bus_run(1'b1, 1'b0, 1'b1);
        end
      join
    end else begin
      #(reset_minimum());
      hresetn = 1'b1;
      bus_run(1'b1, 1'b0, 1'b1);
    end
    if (bus_list[0].err) fail("write around hresetn gets ERROR");
    if (during && bus_list[0].waits == 0) fail("write taken during hresetn completed without wait states");
    $display("write around hresetn: %0d wait states", bus_list[0].waits);
    bus_unlock();
  endtask

  task automatic sweep_reset(int kind);
    if (kind == 0) pulse_core_reset(clear_of_clk(reset_minimum()));
    else if (kind == 1) pulse_fabric_reset(reset_minimum());
    else pulse_both_resets(clear_of_clk(reset_minimum()));
    if (kind != 0) begin
      ctrl_value = CTRL_RESET;
      thresh_value = THRESH_RESET;
    end
  endtask

  // configuration crossing sweep point
  // The write ends at the second hclk edge after the start, and a registered reset rises two
  // edges of its clock after its pin falls. Counting from the start, the registered fabric reset
  // can rise in the write's last cycle and in every cycle of the transfer that the write starts.
  task automatic config_sweep_point(int kind, int delay);
    string what;
    what = $sformatf("configuration crossing, reset kind %0d at cycle %0d", kind, delay);
    @(posedge hclk);
    fork
      bus_write(ADDR_CTRL, 32'h0);
      begin
        #(clear_of_clk(delay * clk_period + random_in_cycle()));
        sweep_reset(kind);
      end
    join
    // enable is 0 after each kind, written or by reset; a fabric reset closes the input within
    // 3 hclk and 6 clk cycles of its fall, before the pulse of minimum length ends
    ctrl_value = CTRL_RESET;
    input_held_closed = 1'b1;
    settle(what, kind != 0);
    input_held_closed = 1'b0;
    bus_expect(ADDR_CTRL, ctrl_value, what);
    hold_closed(20, what);
    enable_input(what);
  endtask

  // status crossing sweep point
  // The one-beat frame is taken at the third clk edge after the start, so the registered core
  // reset can rise before the frame, at the edge that takes it, and in every cycle of the
  // transfer of its framing error. With hresetn alone the input stays open until hresetn falls;
  // from 3 hclk and 6 clk cycles after the fall it takes no first beat (the fabric reset monitor).
  task automatic status_sweep_point(int kind, int delay, int index);
    int id;
    logic [31:0] last_word;
    string what;
    what = $sformatf("status crossing, reset kind %0d at cycle %0d", kind, delay);
    @(posedge clk);
    fork
      begin
        #(clear_of_clk(delay * clk_period + random_in_cycle()));
        sweep_reset(kind);
      end
      begin
        repeat (2) @(posedge clk);
        id = new_job(index, 0, 1, 0, 0, 1'b0);
        if (kind != 2) wait_started(id, 2000, what);
        if (kind == 1) begin
          repeat (4) @(posedge clk);
          if (hresetn) begin
            input_held_open = 1'b1;
            @(negedge hresetn);
            input_held_open = 1'b0;
          end
        end
      end
    join
    input_held_open = 1'b0;
    if (kind == 0) wait_input_ready(1'b1, open_limit(1'b0), what);
    last_word = kind == 1 ? last_known : 32'h0;
    settle(what, kind == 1);
    expect_status(frames_word(), last_word, 1'b0, what);
    if (kind != 0) begin
      bus_expect(ADDR_CTRL, CTRL_RESET, what);
      hold_closed(20, what);
      enable_input(what);
    end
    wait_started(id, 2000, what);
    wait_input_ready(1'b1, 300, what);
  endtask

  task automatic test_domain_reset();
    int index_a;
    int index_b;
    int index_c;
    int index_d;
    int id_a;
    int id_b;
    int id_c;
    int id;
    int threshold_a;
    int threshold_c;
    int threshold_d;
    int beat;
    watchdog = 240000.0 + 5 * 80000.0;
    start_up(1'b1);
    source_valid_percent = 100;
    sink_ready_percent = 100;

    // hresetn alone during frame A
    pick_separable(int'(THRESH_RESET), -1, index_b, threshold_a);
    pick_separable(int'(THRESH_RESET), index_b, index_a, threshold_a);
    pick_separable(int'(THRESH_RESET), -1, index_c, threshold_c);
    set_threshold(threshold_a);
    id_a = new_job(index_a, threshold_a);
    id_b = new_job(index_b, int'(THRESH_RESET));
    beat = rng_test.range(100, BEATS - 100);
    wait_started(id_a, FRAME_LIMIT, "frame A");
    while (job_last_cycle[id_a] < 0 && source_beat < beat) @(posedge clk);
    pulse_fabric_reset(reset_minimum());
    ctrl_value = CTRL_RESET;
    thresh_value = THRESH_RESET;
    settle("hresetn in frame A", 1'b1);
    bus_expect(ADDR_CTRL, CTRL_RESET, "CTRL after hresetn");
    bus_expect(ADDR_THRESH, THRESH_RESET, "THRESH after hresetn");
    expect_status(frames_word(), last_known, 1'b0, "status after hresetn");
    set_enable(1'b1);
    expect_frame(id_a, "frame A, hresetn during it");

    // hresetn during frame B, write right after
    id_c = new_job(index_c, threshold_c);
    wait_started(id_b, FRAME_LIMIT, "frame B");
    while (job_last_cycle[id_b] < 0 && source_beat < beat) @(posedge clk);
    fabric_reset_and_write(ADDR_THRESH, 32'(threshold_c), 1'b0);
    ctrl_value = CTRL_RESET;
    thresh_value = 32'(threshold_c);
    bus_expect(ADDR_THRESH, 32'(threshold_c), "THRESH written right after hresetn");
    bus_expect(ADDR_CTRL, CTRL_RESET, "CTRL after hresetn in frame B");
    settle("hresetn in frame B");
    expect_status(frames_word(), last_known, 1'b0, "status after hresetn in frame B");
    set_enable(1'b1);
    expect_frame(id_b, "frame B, hresetn during it");
    expect_frame(id_c, "frame C, threshold written right after hresetn");

    // write taken during hresetn
    fabric_reset_and_write(ADDR_THRESH, 32'h77, 1'b1);
    thresh_value = 32'h77;
    bus_expect(ADDR_THRESH, 32'h77, "THRESH written during hresetn");
    settle("write during hresetn");
    expect_status(frames_word(), last_known, 1'b0, "status after hresetn");

    // ERROR response across fab_rst
    bus_lock();
    bus_list.delete();
    bus_list.push_back(xfer(1'b0, 12'h018));
    @(negedge hclk);
    fork
      bus_run(1'b1);
      begin
        #(hclk_period / 2.0 - 0.3);
        hresetn = 1'b0;
        #(reset_minimum());
        hresetn = 1'b1;
      end
    join
    if (!bus_list[0].err) fail("ERROR response cut by hresetn");
    bus_unlock();
    ctrl_value = CTRL_RESET;
    thresh_value = THRESH_RESET;
    settle("ERROR response during hresetn", 1'b1);
    expect_status(frames_word(), last_known, 1'b0, "status after hresetn");

    // minimum resets across both crossings
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 40; delay++) config_sweep_point(kind, delay);
    end
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 40; delay++) status_sweep_point(kind, delay, index_a);
    end

    // frame D offered through a core reset
    pick_separable(int'(THRESH_RESET), -1, index_d, threshold_d);
    set_threshold(threshold_d);
    @(posedge clk);
    #(random_in_cycle());
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    id = new_job(index_d, threshold_d);
    #(clear_of_clk(reset_minimum()));
    rst_n = 1'b1;
    expect_frame(id, "frame D, offered through a core reset");

    // rst_n alone under back-to-back reads of STATUS
    status_poll_sweep();
  endtask

  // STATUS read in every hclk cycle across rst_n alone. Counted as the interface specification
  // counts, core_rst rises at the second or third clk edge after rst_n falls and falls at the
  // fourth or fifth after it rises, and core_in_reset follows it two or three hclk edges later. A
  // read returns the value of the cycle before the edge that ends it.
  localparam int STATUS_POLL_LEAD = 4;
  localparam int STATUS_POLL_TAIL = 8;

  // Section Register map bounds the clear at 8 hclk plus 8 clk cycles after core_rst falls, and
  // core_rst falls at most 5 clk edges after rst_n rises.
  localparam int STATUS_CLEAR_CLK_CYCLES = 13;
  localparam int STATUS_CLEAR_HCLK_CYCLES = 8;

  // The resend is loaded at an hclk edge after core_in_reset has fallen, and its request and
  // acknowledge each pass a two-flip-flop synchronizer, so the first read of config_pending at 0
  // ends at least 4 hclk edges after the edge where core_in_reset fell.
  localparam int STATUS_CLEAR_EDGES_MIN = 4;

  // the count-th rising edge strictly later than a point
  function automatic longint clk_edge_after(longint at_ps, int count);
    return at_ps - clk_offset(at_ps) + count * clk_period_ps;
  endfunction

  function automatic longint hclk_edge_after(longint at_ps, int count);
    return at_ps - hclk_offset(at_ps) + count * hclk_period_ps;
  endfunction

  // hclk edges later than from_ps up to an hclk edge at to_ps, negative before from_ps
  function automatic longint hclk_edges_since(longint from_ps, longint to_ps);
    longint span;
    span = to_ps - (from_ps - hclk_offset(from_ps));
    if (span < 0) return -((-span + hclk_period_ps - 1) / hclk_period_ps);
    return span / hclk_period_ps;
  endfunction

  // 3 to clk - 3 ps after a clk edge whose second successor, where core_rst rises, is an hclk edge
  function automatic longint core_coincident_fall_point(longint from_ps);
    longint first;
    first = hclk_edge_after(from_ps, 2);
    for (int cycle = 0; cycle <= clk_period_ps; cycle++) begin
      if (clk_offset(first + cycle * hclk_period_ps) == 0) begin
        return first + cycle * hclk_period_ps - RESET_OPEN_EDGES * clk_period_ps + rng_test.range(3, clk_period_ps - 3);
      end
    end
    return -1;
  endfunction

  int status_poll_minimum = 0;
  int status_poll_longer = 0;
  int status_poll_reads = 0;
  int status_poll_reads_2 = 0;
  longint status_poll_longest_ps = 0;
  longint status_clear_worst_ps = -1;
  longint status_in_edges_first = -1;
  longint status_in_edges_last = -1;

  // every read of the list against the order 0, 3, 1, 0 and the bounds in time
  task automatic status_poll_judge(longint fall_ps, longint rise_ps, string what);
    longint core_rise_ps;
    longint in_earliest;
    longint in_latest;
    longint out_earliest;
    longint out_latest;
    longint clear_latest;
    longint done_ps;
    longint previous_ps;
    longint first_in_ps;
    longint last_in_ps;
    longint clear_ps;
    longint in_edges;
    logic [31:0] value;
    int step;
    int in_reads;
    int pending_reads;
    string at;
    core_rise_ps = clk_edge_after(fall_ps, RESET_OPEN_EDGES);
    in_earliest = hclk_edge_after(clk_edge_after(fall_ps, 2), 3);
    in_latest = hclk_edge_after(clk_edge_after(fall_ps, 3), 4);
    out_earliest = hclk_edge_after(clk_edge_after(rise_ps, 4), 3);
    out_latest = hclk_edge_after(clk_edge_after(rise_ps, 5), 4);
    clear_latest = rise_ps + STATUS_CLEAR_CLK_CYCLES * clk_period_ps + STATUS_CLEAR_HCLK_CYCLES * hclk_period_ps;
    first_in_ps = -1;
    last_in_ps = -1;
    clear_ps = -1;
    previous_ps = -1;
    step = 0;
    in_reads = 0;
    pending_reads = 0;
    foreach (bus_list[position]) begin
      value = bus_list[position].rdata;
      done_ps = longint'(bus_list[position].done_time * 1000.0);
      at = $sformatf("the read ending at hclk edge %0d after core_rst rose, %0.3f ns after rst_n fell (low for %0.3f ns)",
                     hclk_edges_since(core_rise_ps, done_ps), (done_ps - fall_ps) / 1000.0, (rise_ps - fall_ps) / 1000.0);
      status_poll_reads++;
      if (!bus_list[position].done || bus_list[position].err) fail($sformatf("%s: %s gets ERROR or does not end", what, at));
      if (previous_ps >= 0 && done_ps - previous_ps != hclk_period_ps) fail($sformatf("%s: %s does not follow the read before it by one hclk cycle", what, at));
      previous_ps = done_ps;
      if ($isunknown(value) || value[31:2] !== '0) fail($sformatf("%s: STATUS reads %h in %s", what, value, at));
      if (value === 32'h2) begin
        status_poll_reads_2++;
        fail($sformatf("%s: STATUS reads 00000002, core_in_reset 1 with config_pending 0, in %s", what, at));
      end

      // order: idle, core in reset, resend pending, cleared
      case (step)
        0: begin
          if (value[1] === 1'b1) step = 1;
          else if (value !== 32'h0) fail($sformatf("%s: STATUS reads %h before core_in_reset, in %s", what, value, at));
        end
        1: begin
          if (value === 32'h1) step = 2;
          else if (value === 32'h0) begin
            fail($sformatf("%s: config_pending reads 0 as core_in_reset falls, before the resend can be acknowledged, in %s", what, at));
            step = 3;
            clear_ps = done_ps;
          end
        end
        2: begin
          if (value === 32'h0) begin
            step = 3;
            clear_ps = done_ps;
          end else if (value[1] !== 1'b0) fail($sformatf("%s: core_in_reset reads 1 again after it fell, in %s", what, at));
        end
        default: begin
          if (value !== 32'h0) fail($sformatf("%s: STATUS reads %h after config_pending cleared, with no write, in %s", what, value, at));
        end
      endcase
      if (value[1] === 1'b1) begin
        if (first_in_ps < 0) first_in_ps = done_ps;
        last_in_ps = done_ps;
        in_reads++;
      end
      if (value === 32'h1 && step == 2) pending_reads++;

      // bounds in time
      if (value[1] === 1'b1 && done_ps < in_earliest) fail($sformatf("%s: core_in_reset reads 1 earlier than core_rst can pass the synchronizer, in %s", what, at));
      if (value[1] !== 1'b1 && done_ps >= in_latest && done_ps < out_earliest) fail($sformatf("%s: STATUS reads %h while the core is in reset, in %s", what, value, at));
      if (value[1] === 1'b1 && done_ps >= out_latest) fail($sformatf("%s: core_in_reset still reads 1 after core_rst has fallen, in %s", what, at));
      if (value !== 32'h0 && done_ps > clear_latest) begin
        fail($sformatf("%s: STATUS reads %h later than %0d clk plus %0d hclk cycles after rst_n rose, in %s", what, value, STATUS_CLEAR_CLK_CYCLES,
                       STATUS_CLEAR_HCLK_CYCLES, at));
      end
    end

    // the reads span the reset and the bound
    if (bus_list.size() == 0 || longint'(bus_list[0].done_time * 1000.0) >= fall_ps) fail($sformatf("%s: no read ends before rst_n falls", what));
    if (previous_ps <= clear_latest) fail($sformatf("%s: the reads end before the bound for config_pending to clear", what));
    if (first_in_ps < 0 || clear_ps < 0) begin
      fail($sformatf("%s: the reads did not show core_in_reset at 1 and then config_pending at 0", what));
      return;
    end
    if (clear_ps - last_in_ps < STATUS_CLEAR_EDGES_MIN * hclk_period_ps) begin
      fail($sformatf("%s: the first read of config_pending at 0 ends %0d hclk edges after core_in_reset fell, before the resend can have been acknowledged",
                     what, (clear_ps - last_in_ps) / hclk_period_ps));
    end
    in_edges = hclk_edges_since(core_rise_ps, first_in_ps);
    if (status_in_edges_first < 0 || in_edges < status_in_edges_first) status_in_edges_first = in_edges;
    if (in_edges > status_in_edges_last) status_in_edges_last = in_edges;
    if (clear_ps - rise_ps > status_clear_worst_ps) status_clear_worst_ps = clear_ps - rise_ps;
    $display("%s: rst_n fell %0d ps after an hclk edge and %0d ps after a clk edge, low for %0.3f ns; core_in_reset read 1 from hclk edge %0d after core_rst rose, in %0d reads; config_pending alone in %0d reads, 0 again %0.3f ns after the release",
             what, hclk_offset(fall_ps), clk_offset(fall_ps), (rise_ps - fall_ps) / 1000.0, in_edges, in_reads, pending_reads, (clear_ps - rise_ps) / 1000.0);
  endtask

  // STATUS at 0, then back-to-back reads of it from before the fall of rst_n to past the bound
  // after its rise. The request of the configuration handshake toggles at each send and a core
  // reset clears both sides, so the pulse comes either right after the resend of the previous core
  // reset or after a write of CTRL.enable = 1, which leaves the request at the other level.
  task automatic status_poll_point(int hclk_at, int clk_at, bit coincident, bit write_first, realtime length, string what);
    longint from_ps;
    longint fall_ps;
    longint rise_ps;
    int reads;
    if (write_first) bus_write(ADDR_CTRL, 32'h1);
    settle(what);
    from_ps = now_ps() + STATUS_POLL_LEAD * hclk_period_ps;
    fall_ps = coincident ? core_coincident_fall_point(from_ps) : fall_point(hclk_at, clk_at, from_ps);
    if (fall_ps < 0) begin
      fail($sformatf("%s: no clk edge meets an hclk edge at a clk period of %0d ps", what, clk_period_ps));
      return;
    end
    reads = int'((fall_ps - now_ps() + longint'(length * 1000.0) + STATUS_CLEAR_CLK_CYCLES * clk_period_ps) / hclk_period_ps)
            + STATUS_CLEAR_HCLK_CYCLES + STATUS_POLL_TAIL;
    bus_lock();
    bus_list.delete();
    repeat (reads) bus_list.push_back(xfer(1'b0, ADDR_STATUS));
    fork
      bus_run();
      begin
        #(clear_of_clk((fall_ps - now_ps()) / 1000.0));
        fall_ps = now_ps();
        rst_n = 1'b0;
        #(clear_of_clk(length));
        rise_ps = now_ps();
        rst_n = 1'b1;
      end
    join
    status_poll_judge(fall_ps, rise_ps, what);
    bus_unlock();
    if (length > reset_minimum()) status_poll_longer++;
    else status_poll_minimum++;
    if (rise_ps - fall_ps > status_poll_longest_ps) status_poll_longest_ps = rise_ps - fall_ps;
    wait_input_ready(1'b1, open_limit(1'b0), what);
  endtask

  // the fall swept over 8 offsets within an hclk cycle and 4 within a clk cycle with resets of
  // minimum length, then core_rst rising on an hclk edge, each with and without the write first;
  // then 8 longer resets
  task automatic status_poll_sweep();
    int hclk_at;
    int clk_at;
    int point;
    realtime length;
    string after;
    point = 0;
    for (int h = 0; h < 8; h++) begin
      for (int c = 0; c < 4; c++) begin
        hclk_at = h * (hclk_period_ps / 8) + rng_test.range(3, hclk_period_ps / 8 - 3);
        clk_at = c * (clk_period_ps / 4) + rng_test.range(3, clk_period_ps / 4 - 3);
        for (int write_first = 0; write_first < 2; write_first++) begin
          after = write_first ? "after a write of CTRL" : "after the resend";
          status_poll_point(hclk_at, clk_at, 1'b0, write_first[0], reset_minimum(), $sformatf("STATUS poll %0d, minimum reset %s", point, after));
          point++;
        end
      end
    end
    for (int write_first = 0; write_first < 2; write_first++) begin
      after = write_first ? "after a write of CTRL" : "after the resend";
      status_poll_point(0, 0, 1'b1, write_first[0], reset_minimum(), $sformatf("STATUS poll %0d, core_rst rising on an hclk edge, minimum reset %s", point, after));
      point++;
    end
    for (int h = 0; h < 8; h++) begin
      hclk_at = h * (hclk_period_ps / 8) + rng_test.range(3, hclk_period_ps / 8 - 3);
      clk_at = rng_test.range(3, clk_period_ps - 3);
      length = reset_minimum() + 0.001 * rng_test.range(1000, h < 6 ? 100000 : 2000000);
      after = h % 2 ? "after a write of CTRL" : "after the resend";
      status_poll_point(hclk_at, clk_at, 1'b0, h % 2 == 1, length, $sformatf("STATUS poll %0d, reset of %0.3f ns %s", point, length, after));
      point++;
    end
    $display("STATUS poll: %0d rst_n pulses, %0d of minimum length (8 phases against hclk by 4 against clk, and core_rst rising on an hclk edge, each after the resend and after a write) and %0d longer, up to %0.3f ns; %0d reads, %0d of 00000002",
             status_poll_minimum + status_poll_longer, status_poll_minimum, status_poll_longer, status_poll_longest_ps / 1000.0, status_poll_reads,
             status_poll_reads_2);
    $display("STATUS poll: core_in_reset read 1 from hclk edge %0d to %0d after core_rst rose; config_pending 0 again at most %0.3f ns after the release, bound %0.3f ns",
             status_in_edges_first, status_in_edges_last, status_clear_worst_ps / 1000.0,
             (STATUS_CLEAR_CLK_CYCLES * clk_period_ps + STATUS_CLEAR_HCLK_CYCLES * hclk_period_ps) / 1000.0);
  endtask

  // CTRL.enable through each reset: 0 after hresetn, kept through rst_n alone
  localparam int CLOSED_WINDOW = 3000;

  // The input stays closed through a window, with no beat taken from clk cycle since on, and
  // then enable is written 1. STATUS at 0 shows that the core holds the word with enable 0.
  task automatic offer_while_disabled(longint since, string what);
    hold_closed(CLOSED_WINDOW, what);
    if (s_axis_tvalid !== 1'b1) fail($sformatf("%s: no beat offered in the window", what));
    bus_expect(ADDR_CTRL, CTRL_RESET, what);
    bus_expect(ADDR_STATUS, 32'h0, what);
    if (last_accept_cycle >= since) fail($sformatf("%s: a beat was taken %0d cycles after the reset", what, last_accept_cycle - since));
    $display("%s: offered for %0d cycles before CTRL.enable was written 1", what, clk_cycle - since);
    enable_input(what);
  endtask

  // hresetn alone with the core idle, the banks free and the input open. A fabric reset clears
  // the core's copy of CTRL.enable, so from 3 hclk plus 6 clk cycles after the fall the input takes
  // no first beat until CTRL.enable is written 1 (the fabric reset monitor). The frame is offered
  // from one of four points: OFFER_AFTER_STATUS, after a read of STATUS.config_pending at 0 issued
  // after the release; OFFER_AT_FALL, from the fall, where its first beat may be taken before the
  // bound and the frame then runs to its result before the next frame is offered through the
  // window; OFFER_PAST_BOUND, from a point past the bound while hresetn, held longer, is still
  // low; OFFER_AT_RELEASE, from the release of hresetn. After the release of 2.0 the last two
  // were taken while the core still held the word with enable at 1.
  localparam int OFFER_AFTER_STATUS = 0;
  localparam int OFFER_AT_FALL = 1;
  localparam int OFFER_PAST_BOUND = 2;
  localparam int OFFER_AT_RELEASE = 3;

  task automatic fabric_reset_idle(int index, int offer_from, string what);
    int id;
    longint fall;
    realtime length;
    realtime bound;
    realtime offer_at;
    string outcome;
    wait_drained(FRAME_LIMIT, what);
    wait_input_ready(1'b1, 300, what);
    bus_expect(ADDR_CTRL, 32'h1, what);
    @(negedge clk);
    #(random_in_cycle());
    if (s_axis_tready !== 1'b1) fail($sformatf("%s: the input is not open before hresetn", what));
    id = -1;
    bound = FABRIC_CLOSE_HCLK_CYCLES * hclk_period + FABRIC_CLOSE_CLK_CYCLES * clk_period;
    length = reset_minimum();
    offer_at = 0.0;
    if (offer_from == OFFER_PAST_BOUND) begin
      length = reset_minimum() + 0.001 * rng_test.range(2000, 40000);
      offer_at = bound + 0.001 * rng_test.range(100, int'((length - bound) * 1000.0) - 500);
    end
    if (offer_from == OFFER_AT_FALL) id = new_job(index, int'(THRESH_RESET));
    fall = clk_cycle;
    fork
      pulse_fabric_reset(length);
      if (offer_from == OFFER_PAST_BOUND) begin
        #(offer_at);
        id = new_job(index, int'(THRESH_RESET));
        $display("%s: frame offered %0.3f ns after the fall of hresetn, which is low for %0.3f ns", what, offer_at, length);
      end
    join
    if (offer_from == OFFER_AT_RELEASE) id = new_job(index, int'(THRESH_RESET));
    if (offer_from == OFFER_AT_FALL && job_first_cycle[id] < 0 && s_axis_tvalid !== 1'b1) fail($sformatf("%s: no beat offered while hresetn was low", what));
    if (id >= 0 && job_first_cycle[id] >= 0) outcome = $sformatf("taken while hresetn was low, at clk cycle %0d after its fall", job_first_cycle[id] - fall);
    ctrl_value = CTRL_RESET;
    thresh_value = THRESH_RESET;
    settle(what, 1'b1);
    if (id >= 0) begin
      if (outcome == "" && job_first_cycle[id] >= 0) outcome = "taken after the release, before STATUS.config_pending read 0";
      if (outcome == "") outcome = "not taken";
      $display("%s: the first beat offered was %s", what, outcome);
    end
    if (id >= 0 && job_first_cycle[id] >= 0) begin
      expect_frame(id, {what, ", frame started around hresetn"});
      id = -1;
    end
    if (id < 0) id = new_job(index, int'(THRESH_RESET));
    offer_while_disabled(clk_cycle, what);
    expect_frame(id, {what, ", frame after CTRL.enable written 1"});
  endtask

  task automatic test_enable_reset();
    int index [6];
    int ids [6];
    int beat;
    longint start;
    watchdog = 100000.0 + 12 * 80000.0;
    start_resets(1'b0);
    source_valid_percent = 100;
    sink_ready_percent = rng_test.range(30, 100);
    foreach (index[frame]) begin
      index[frame] = pick_case(1'b1);
      load_case(index[frame]);
    end

    // both resets at the start: frame A offered from their release
    ids[0] = new_job(index[0], int'(THRESH_RESET));
    start = clk_cycle;
    start_checks(1'b0);
    offer_while_disabled(start, "frame A after the start");
    expect_frame(ids[0], "frame A");

    // rst_n alone in mid-frame B: the resend carries enable 1, so the rest of B and frame C go
    // in without a write
    ids[1] = new_job(index[1], int'(THRESH_RESET));
    ids[2] = new_job(index[2], int'(THRESH_RESET));
    beat = rng_test.range(1, BEATS - 2);
    wait_started(ids[1], FRAME_LIMIT, "frame B");
    while (job_last_cycle[ids[1]] < 0 && source_beat < beat) @(posedge clk);
    #(random_in_cycle());
    pulse_core_reset(clear_of_clk(reset_minimum() + 0.001 * rng_test.range(0, 4000)));
    wait_input_ready(1'b1, open_limit(1'b0), "input after rst_n alone");
    settle("rst_n alone in frame B");
    bus_expect(ADDR_CTRL, 32'h1, "CTRL kept through rst_n alone");
    expect_frame(ids[2], "frame C after rst_n alone");

    // hresetn alone in mid-frame D: D runs to its end, then the cleared enable holds frame E
    ids[3] = new_job(index[3], int'(THRESH_RESET));
    ids[4] = new_job(index[4], int'(THRESH_RESET));
    wait_started(ids[3], FRAME_LIMIT, "frame D");
    while (job_last_cycle[ids[3]] < 0 && source_beat < beat) @(posedge clk);
    pulse_fabric_reset(reset_minimum() + 0.001 * rng_test.range(0, 4000));
    ctrl_value = CTRL_RESET;
    thresh_value = THRESH_RESET;
    settle("hresetn alone in frame D", 1'b1);
    bus_expect(ADDR_CTRL, CTRL_RESET, "CTRL after hresetn alone");
    expect_frame(ids[3], "frame D, hresetn during it");
    offer_while_disabled(job_last_cycle[ids[3]] + 1, "frame E after hresetn alone");
    expect_frame(ids[4], "frame E");

    // both resets in mid-frame F: its rest is held until enable is written 1 again
    ids[5] = new_job(index[5], int'(THRESH_RESET));
    wait_started(ids[5], FRAME_LIMIT, "frame F");
    while (job_last_cycle[ids[5]] < 0 && source_beat < beat) @(posedge clk);
    #(random_in_cycle());
    pulse_both_resets(clear_of_clk(reset_minimum()));
    start = clk_cycle;
    ctrl_value = CTRL_RESET;
    thresh_value = THRESH_RESET;
    settle("both resets in frame F", 1'b1);
    expect_status(32'h0, 32'h0, 1'b0, "status after both resets");
    offer_while_disabled(start, "rest of frame F after both resets");
    errors_settled("rest of frame F");
    ids[0] = new_job(index[0], int'(THRESH_RESET));
    expect_frame(ids[0], "frame A again after both resets");

    // hresetn alone with the core idle, the frame offered after the read of STATUS, from the fall
    // of hresetn, from past the bound while hresetn is low, and from its release
    fabric_reset_idle(index[1], OFFER_AFTER_STATUS, "hresetn alone with the banks free");
    fabric_reset_idle(index[2], OFFER_AT_FALL, "hresetn alone with the banks free, frame offered from its fall");
    fabric_reset_idle(index[3], OFFER_PAST_BOUND, "hresetn alone with the banks free, frame offered past the bound");
    fabric_reset_idle(index[4], OFFER_AT_RELEASE, "hresetn alone with the banks free, frame offered from its release");
  endtask

  // FRAMES[31:16] stops at 65,535 while FRAMES[15:0] goes on counting results
  task automatic test_error_count();
    int index;
    int id;
    watchdog = 100000.0 + 5 * 80000.0 + 8 * (ERROR_COUNT_MAX + 400) * clk_period;
    start_up(1'b0);
    source_valid_percent = 100;
    sink_ready_percent = rng_test.range(30, 100);
    index = pick_case(1'b1);
    load_case(index);
    set_threshold(case_threshold[index]);
    id = new_job(index, case_threshold[index]);
    expect_frame(id, "frame before the framing errors");

    // up to the top of the count and past it
    void'(new_error_burst(index, ERROR_COUNT_MAX - 1));
    errors_settled("65,534 framing errors", 8 * ERROR_COUNT_MAX);
    void'(new_error_burst(index, 1));
    errors_settled("65,535 framing errors");
    void'(new_error_burst(index, 1));
    errors_settled("65,536 framing errors");
    void'(new_error_burst(index, rng_test.range(2, 300)));
    void'(new_job(index, 0, BEATS + 2, BEATS + 1, BEATS - 1, 1'b0));
    errors_settled("framing errors past 65,536");
    $display("%0d framing errors, FRAMES %h", framing_errors, frames_known);

    // results go on after the error count has stopped
    for (int frame = 0; frame < 2; frame++) begin
      id = new_job(index, case_threshold[index]);
      expect_frame(id, "frame after the error count has stopped");
    end

    // hresetn alone: the core keeps its counts and sends them again
    pulse_fabric_reset(reset_minimum());
    ctrl_value = CTRL_RESET;
    thresh_value = THRESH_RESET;
    settle("hresetn with the error count stopped", 1'b1);
    expect_status(frames_word(), last_known, 1'b0, "status after hresetn");
    set_threshold(case_threshold[index]);
    enable_input("after hresetn");

    // rst_n alone: both counts start again from 0
    pulse_core_reset(clear_of_clk(reset_minimum()));
    settle("rst_n with the error count stopped");
    expect_status(32'h0, 32'h0, 1'b0, "status after rst_n");
    void'(new_error_burst(index, 1));
    errors_settled("framing error after rst_n");
    id = new_job(index, case_threshold[index]);
    expect_frame(id, "frame after rst_n");
  endtask

  // Change request CR-2: a fabric reset clears the core's copy of CTRL.enable. hresetn falls in
  // each state of the input with first beats offered from the fall on, and the fabric reset
  // monitor fails a first beat taken at a clk edge later than 3 hclk plus 6 clk cycles after the
  // fall until a write of CTRL.enable = 1, made after the release, has ended: while hresetn is
  // still low, after its release and after the defaults have been read back. The first beats
  // offered are one-beat frames (each dropped with a framing error, so the banks stay free and
  // the input can take one at every clk edge), or good frames where a threshold or a result is
  // checked.
  localparam int PROBE_BEATS = 64;

  function automatic int new_probe(int index);
    return new_error_burst(index, PROBE_BEATS);
  endfunction

  function automatic longint edge_ps(longint cycle);
    return longint'(clk_low * 1000.0) + (cycle - 1) * clk_period_ps;
  endfunction

  // time since the last rising edge of each clock, at or before a point
  function automatic longint clk_offset(longint at_ps);
    longint low_ps;
    low_ps = longint'(clk_low * 1000.0);
    return ((at_ps - low_ps) % clk_period_ps + clk_period_ps) % clk_period_ps;
  endfunction

  function automatic longint hclk_offset(longint at_ps);
    longint phase_ps;
    phase_ps = longint'(hclk_phase * 1000.0);
    return ((at_ps - phase_ps) % hclk_period_ps + hclk_period_ps) % hclk_period_ps;
  endfunction

  // the expected result of a frame that still waits at the input, for a new threshold
  function automatic void expect_waiting_job(int id, int threshold);
    foreach (source_queue[position]) begin
      if (source_queue[position].id == id) source_queue[position].expect_main = expected_result(source_queue[position].case_index, threshold);
    end
  endfunction

  // latest first beat after the fall over the idle sweep: resets of minimum length, longer resets
  longint sweep_worst_ps [2] = '{-1, -1};
  int sweep_worst_edge [2] = '{-1, -1};

  task automatic fabric_point_report(string what, bit offered_throughout);
    longint th2;
    longint expected_edges;
    th2 = fabric_fall_ps - hclk_offset(fabric_fall_ps) + 2 * hclk_period_ps;
    if (fabric_latest_ps >= 0) begin
      $display("%s: hresetn fell %0d ps after an hclk edge and %0d ps after a clk edge, fab_rst rose %0d ps after a clk edge; latest first beat at clk edge %0d after the fall, %0.3f ns (%0.2f clk cycles), bound %0.3f ns",
               what, hclk_offset(fabric_fall_ps), clk_offset(fabric_fall_ps), clk_offset(th2), fabric_latest_edge, fabric_latest_ps / 1000.0,
               real'(fabric_latest_ps) / clk_period_ps, (fabric_bound_ps - fabric_fall_ps) / 1000.0);
    end else begin
      $display("%s: hresetn fell %0d ps after an hclk edge and %0d ps after a clk edge, fab_rst rose %0d ps after a clk edge; no first beat taken after the fall, bound %0.3f ns",
               what, hclk_offset(fabric_fall_ps), clk_offset(fabric_fall_ps), clk_offset(th2), (fabric_bound_ps - fabric_fall_ps) / 1000.0);
    end
    if (fabric_window || fabric_write_ps < 0) fail($sformatf("%s: the window after hresetn did not end with a write of CTRL.enable = 1", what));
    expected_edges = (fabric_write_ps - fabric_bound_ps) / clk_period_ps;
    $display("%s: first beat offered at %0d of the %0d clk edges from the bound to the end of the write of CTRL.enable = 1",
             what, fabric_offered_edges, expected_edges);
    if (offered_throughout && fabric_offered_edges + 2 < expected_edges) fail($sformatf("%s: first beats offered at %0d of %0d clk edges in the window", what, fabric_offered_edges, expected_edges));
  endtask

  // from the release: the defaults read back with the counts resent, first beats still offered
  // for a while, then CTRL.enable written 1, which opens the input
  task automatic fabric_reopen(string what, bit offered_throughout);
    ctrl_value = CTRL_RESET;
    thresh_value = THRESH_RESET;
    settle(what, 1'b1);
    bus_expect(ADDR_CTRL, CTRL_RESET, what);
    bus_expect(ADDR_THRESH, THRESH_RESET, what);
    expect_status(frames_word(), results_since_reset == 0 ? 32'h0 : last_known, 1'b0, what);
    repeat (40) @(posedge clk);
    enable_input(what);
    fabric_point_report(what, offered_throughout);
  endtask

  task automatic fabric_pulse(int index, realtime length);
    hresetn = 1'b0;
    void'(new_probe(index));
    #(length);
    hresetn = 1'b1;
  endtask

  task automatic input_idle(string what);
    wait_drained(FRAME_LIMIT, what);
    wait_input_ready(1'b1, 300, what);
  endtask

  // idle with the banks free and enable at 1; the fall hclk_at ps after an hclk edge and near
  // clk_at ps after a clk edge, or where fab_rst rises on a clk edge
  task automatic idle_point(int index, int hclk_at, int clk_at, bit coincident, realtime length, int pass, string what);
    longint fall_ps;
    input_idle(what);
    fall_ps = coincident ? coincident_fall_point() : fall_point(hclk_at, clk_at);
    if (fall_ps < 0) begin
      $display("%s: no hclk edge meets a clk edge at a clk period of %0d ps", what, clk_period_ps);
      return;
    end
    #((fall_ps - now_ps()) / 1000.0);
    fabric_pulse(index, length);
    fabric_reopen(what, 1'b1);
    errors_settled(what);
    if (fabric_latest_ps > sweep_worst_ps[pass]) begin
      sweep_worst_ps[pass] = fabric_latest_ps;
      sweep_worst_edge[pass] = fabric_latest_edge;
    end
  endtask

  // the next point in time, after from_ps or after now, that lies hclk_at ps after an hclk edge
  // and nearest clk_at ps after a clk edge, within the next 64 hclk cycles
  function automatic longint fall_point(int hclk_at, int clk_at, longint from_ps = -1);
    longint first;
    longint at;
    longint best;
    longint best_miss;
    longint miss;
    if (from_ps < 0) from_ps = now_ps();
    first = from_ps + 2 * hclk_period_ps - hclk_offset(from_ps);
    best = -1;
    best_miss = clk_period_ps;
    for (int cycle = 0; cycle < 64; cycle++) begin
      at = first + cycle * hclk_period_ps + hclk_at;
      miss = clk_offset(at) - clk_at;
      if (miss < 0) miss = -miss;
      if (miss > clk_period_ps - miss) miss = clk_period_ps - miss;
      if (miss < best_miss) begin
        best_miss = miss;
        best = at;
      end
    end
    return best;
  endfunction

  // 3 ps after an hclk edge whose second successor, where fab_rst rises, falls on a clk edge
  function automatic longint coincident_fall_point();
    longint first;
    first = now_ps() + 2 * hclk_period_ps - hclk_offset(now_ps());
    for (int cycle = 0; cycle <= clk_period_ps; cycle++) begin
      if (clk_offset(first + (cycle + 2) * hclk_period_ps) == 0) return first + cycle * hclk_period_ps + 3;
    end
    return -1;
  endfunction

  task automatic test_fabric_reset_enable();
    int index_a;
    int index_b;
    int index_c;
    int threshold_a;
    int threshold_b;
    int id;
    int id_a;
    int id_b;
    int probe;
    int hclk_at;
    int clk_at;
    int point;
    longint at;
    longint last;
    realtime length;
    realtime bound;
    string what;
    watchdog = 150000.0 + 12 * 80000.0;
    start_up(1'b0);
    source_valid_percent = 100;
    sink_ready_percent = rng_test.range(30, 100);
    bound = FABRIC_CLOSE_HCLK_CYCLES * hclk_period + FABRIC_CLOSE_CLK_CYCLES * clk_period;
    index_c = pick_case(1'b0);
    load_case(index_c);

    // 1. idle, banks free, enable at 1: the fall swept over 8 offsets within an hclk cycle and 4
    // within a clk cycle, with resets of minimum length, then 8 points with longer resets
    point = 0;
    for (int h = 0; h < 8; h++) begin
      for (int c = 0; c < 4; c++) begin
        hclk_at = h * (hclk_period_ps / 8) + rng_test.range(3, hclk_period_ps / 8 - 3);
        clk_at = c * (clk_period_ps / 4) + rng_test.range(0, clk_period_ps / 4 - 1);
        what = $sformatf("idle sweep %0d, minimum reset", point);
        idle_point(index_c, hclk_at, clk_at, 1'b0, reset_minimum(), 0, what);
        point++;
      end
    end
    idle_point(index_c, 0, 0, 1'b1, reset_minimum(), 0, "idle, fab_rst rising on a clk edge, minimum reset");
    for (int h = 0; h < 8; h++) begin
      hclk_at = h * (hclk_period_ps / 8) + rng_test.range(3, hclk_period_ps / 8 - 3);
      clk_at = rng_test.range(0, clk_period_ps - 1);
      length = reset_minimum() + 0.001 * rng_test.range(1000, h < 6 ? 100000 : 2000000);
      what = $sformatf("idle sweep %0d, reset of %0.3f ns", point, length);
      idle_point(index_c, hclk_at, clk_at, 1'b0, length, 1, what);
      point++;
    end
    $display("sweep, resets of minimum length: latest first beat at clk edge %0d after the fall, %0.3f ns (%0.2f clk cycles); bound %0.3f ns",
             sweep_worst_edge[0], sweep_worst_ps[0] / 1000.0, real'(sweep_worst_ps[0]) / clk_period_ps, bound);
    $display("sweep, longer resets: latest first beat at clk edge %0d after the fall, %0.3f ns (%0.2f clk cycles); bound %0.3f ns",
             sweep_worst_edge[1], sweep_worst_ps[1] / 1000.0, real'(sweep_worst_ps[1]) / clk_period_ps, bound);
    if (sweep_worst_ps[0] < 0 || sweep_worst_ps[1] < 0) fail("the sweep took no first beat after a fall of hresetn");

    // a good frame offered around the fall, with a threshold of its own: taken before the bound it
    // runs to its result with that threshold, otherwise it waits for the write and takes the
    // defaults' threshold. Offered before the fall; 0 to 3 clk cycles after it, where it is taken,
    // because fab_rst rises more than one hclk cycle after the fall and the input still takes a
    // first beat at the fifth clk edge after that; 4 to 14 clk cycles after it, where either
    // outcome is allowed; and 14 to 20 clk cycles after it, past the bound.
    pick_separable(int'(THRESH_RESET), -1, index_a, threshold_a);
    for (int round = 0; round < 4; round++) begin
      what = "idle, good frame offered 0 to 2 clk cycles before the fall";
      if (round == 1) what = "idle, good frame offered 0 to 3 clk cycles after the fall";
      if (round == 2) what = "idle, good frame offered 4 to 14 clk cycles after the fall";
      if (round == 3) what = "idle, good frame offered 14 to 20 clk cycles after the fall";
      input_idle(what);
      set_threshold(threshold_a);
      @(negedge clk);
      #(random_in_cycle());
      if (round == 0) begin
        id = new_job(index_a, threshold_a);
        probe = new_probe(index_c);
        repeat (rng_test.range(0, 1)) @(posedge clk);
        #(random_in_cycle());
        hresetn = 1'b0;
      end else begin
        hresetn = 1'b0;
        if (round == 1) #(0.001 * rng_test.range(0, 3 * clk_period_ps));
        else if (round == 2) #(0.001 * rng_test.range(4 * clk_period_ps, 14 * clk_period_ps));
        else #(0.001 * rng_test.range(14 * clk_period_ps, 20 * clk_period_ps));
        id = new_job(index_a, threshold_a);
        probe = new_probe(index_c);
      end
      #(reset_minimum() + 0.001 * rng_test.range(0, 20000));
      hresetn = 1'b1;
      if (job_first_cycle[id] < 0) begin
        expect_waiting_job(id, int'(THRESH_RESET));
        $display("%s: not taken before the input closed, waits for CTRL.enable", what);
      end else begin
        $display("%s: taken at the clk edge %0.3f ns from the fall", what, (edge_ps(job_first_cycle[id]) - fabric_fall_ps) / 1000.0);
      end
      if (job_first_cycle[id] >= 0) begin
        ctrl_value = CTRL_RESET;
        thresh_value = THRESH_RESET;
        settle(what, 1'b1);
        expect_frame(id, {what, ", runs to its result"});
        repeat (200) @(posedge clk);
        if (s_axis_tvalid !== 1'b1 || job_first_cycle[probe] >= 0) fail($sformatf("%s: the first beat behind the frame is not waiting", what));
        enable_input(what);
        fabric_point_report(what, 1'b0);
        errors_settled(what);
      end else begin
        // the first beats behind the frame go in after its result, so the status is read once
        // they have settled; offered from past the bound, the frame is not offered throughout
        fabric_reopen(what, round != 3);
        wait_result(id, FRAME_LIMIT, {what, ", after CTRL.enable written 1"});
        while (source_queue.size() != 0) @(posedge clk);
        while (clk_cycle - last_accept_cycle < longint'((9 * hclk_period + 5 * clk_period) / clk_period) + 1) @(posedge clk);
        expect_status(frames_word(), last_header[31:0], 1'b0, what);
      end
    end

    // 2. mid-frame: frame A runs to its end and its result with its threshold; frame B, offered
    // behind it, waits with the banks free until the write, and takes the threshold written after
    // the release; hresetn held low for up to 2 us
    pick_separable(int'(THRESH_RESET), index_a, index_b, threshold_b);
    what = "mid-frame";
    input_idle(what);
    set_threshold(threshold_a);
    id_a = new_job(index_a, threshold_a);
    id_b = new_job(index_b, threshold_b);
    wait_started(id_a, FRAME_LIMIT, what);
    last = rng_test.range(100, BEATS - 100);
    while (job_last_cycle[id_a] < 0 && source_beat < last) @(posedge clk);
    #(random_in_cycle());
    length = reset_minimum() + 0.001 * rng_test.range(0, 2000000);
    $display("%s: hresetn falls at beat %0d of frame A, low for %0.3f ns", what, source_beat, length);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
    ctrl_value = CTRL_RESET;
    thresh_value = THRESH_RESET;
    settle(what, 1'b1);
    bus_expect(ADDR_CTRL, CTRL_RESET, what);
    bus_expect(ADDR_THRESH, THRESH_RESET, what);
    expect_frame(id_a, "frame A, hresetn in mid-frame");
    repeat (300) @(posedge clk);
    if (job_first_cycle[id_b] >= 0 || s_axis_tvalid !== 1'b1) fail($sformatf("%s: frame B is not waiting at the input", what));
    set_threshold(threshold_b);
    enable_input(what);
    fabric_point_report(what, 1'b0);
    expect_frame(id_b, "frame B, after CTRL.enable written 1");

    // 3. at the last beat of a dropped frame (24 beats, tlast on beat 23), the fall swept from 14
    // clk cycles before to 3 after the last beat, with first beats offered behind it
    for (int shift = -14; shift <= 3; shift++) begin
      what = $sformatf("last beat of a dropped frame, fall %0d clk cycles from it", shift);
      input_idle(what);
      @(negedge clk);
      id = new_job(index_c, 0, 24, 23, 23, 1'b0);
      void'(new_probe(index_c));
      wait_started(id, 100, what);
      at = edge_ps(job_first_cycle[id] + 23) + shift * clk_period_ps - rng_test.range(3, clk_period_ps - 3);
      #((at - now_ps()) / 1000.0);
      hresetn = 1'b0;
      #(reset_minimum() + 0.001 * rng_test.range(0, 20000));
      hresetn = 1'b1;
      if (job_last_cycle[id] >= 0) $display("%s: the last beat taken %0.3f ns from the fall", what, (edge_ps(job_last_cycle[id]) - fabric_fall_ps) / 1000.0);
      fabric_reopen(what, 1'b1);
      errors_settled(what);
    end

    // at the last beat of a good frame, with frame B behind it
    what = "last beat of a good frame";
    input_idle(what);
    set_threshold(threshold_a);
    id_a = new_job(index_a, threshold_a);
    id_b = new_job(index_b, int'(THRESH_RESET));
    wait_started(id_a, FRAME_LIMIT, what);
    at = edge_ps(job_first_cycle[id_a] + BEATS - 1) + rng_test.range(-12 * clk_period_ps, 3 * clk_period_ps);
    #((at - now_ps()) / 1000.0);
    hresetn = 1'b0;
    #(reset_minimum() + 0.001 * rng_test.range(0, 20000));
    hresetn = 1'b1;
    $display("%s: the edge of beat 4095 %0.3f ns from the fall of hresetn", what, (edge_ps(job_first_cycle[id_a] + BEATS - 1) - fabric_fall_ps) / 1000.0);
    ctrl_value = CTRL_RESET;
    thresh_value = THRESH_RESET;
    settle(what, 1'b1);
    expect_frame(id_a, "frame A, hresetn at its last beat");
    repeat (300) @(posedge clk);
    if (job_first_cycle[id_b] >= 0 || s_axis_tvalid !== 1'b1) fail($sformatf("%s: frame B is not waiting at the input", what));
    enable_input(what);
    fabric_point_report(what, 1'b0);
    expect_frame(id_b, "frame B, after CTRL.enable written 1");

    // 4. during a configuration transfer: a write of CTRL = 1 or of THRESH ends at the second hclk
    // edge after the start, and hresetn falls 0 to 13 clk cycles later, while its word crosses
    for (int delay = 0; delay < 14; delay++) begin
      bit write_ctrl;
      realtime write_end;
      string register;
      write_ctrl = delay % 2 == 0;
      register = "THRESH";
      if (write_ctrl) register = "CTRL";
      what = $sformatf("%s write crossing, fall %0d clk cycles after its end", register, delay);
      input_idle(what);
      @(posedge hclk);
      at = now_ps() + 2 * hclk_period_ps + delay * clk_period_ps + rng_test.range(3, clk_period_ps - 3);
      fork
        begin
          if (write_ctrl) bus_write(ADDR_CTRL, 32'h1);
          else bus_write(ADDR_THRESH, 32'(threshold_a));
          write_end = bus_done_time;
        end
        begin
          #((at - now_ps()) / 1000.0);
          fabric_pulse(index_c, reset_minimum() + 0.001 * rng_test.range(0, 20000));
        end
      join
      if (longint'(write_end * 1000.0) >= fabric_fall_ps) fail($sformatf("%s: the write ended after the fall", what));
      fabric_reopen(what, 1'b1);
      errors_settled(what);
    end
    // the last THRESH write ended 13 clk cycles before the fall, time enough to reach the core;
    // the defaults sent after the release replace it, so the next frame takes their threshold
    id = new_job(index_a, int'(THRESH_RESET));
    expect_frame(id, "frame after THRESH written before hresetn");

    // 5. during a status transfer: a one-beat frame taken, hresetn falls half a clk cycle to 16
    // cycles later, while its framing error crosses to the fabric
    for (int delay = 0; delay < 16; delay++) begin
      what = $sformatf("status crossing, fall %0d to %0d clk cycles after a framing error", delay, delay + 1);
      input_idle(what);
      @(negedge clk);
      id = new_job(index_c, 0, 1, 0, 0, 1'b0);
      for (int edges = 0; edges < 100 && job_first_cycle[id] < 0; edges++) @(negedge clk);
      if (job_first_cycle[id] < 0 || clk_cycle != job_first_cycle[id]) fail($sformatf("%s: the one-beat frame is not taken at the next clk edge", what));
      at = edge_ps(job_first_cycle[id]) + clk_period_ps / 2 + delay * clk_period_ps + rng_test.range(3, clk_period_ps - 3);
      #((at - now_ps()) / 1000.0);
      fabric_pulse(index_c, reset_minimum() + 0.001 * rng_test.range(0, 20000));
      fabric_reopen(what, 1'b1);
      errors_settled(what);
    end

    // a write of CTRL.enable = 1 taken while hresetn is low waits and is performed after the
    // release: the input opens within 10 clk and 4 hclk cycles of its end
    what = "CTRL.enable written 1 during hresetn";
    input_idle(what);
    fork
      fabric_reset_and_write(ADDR_CTRL, 32'h1, 1'b1);
      begin
        @(negedge hresetn);
        void'(new_probe(index_c));
      end
    join
    ctrl_value = 32'h1;
    thresh_value = THRESH_RESET;
    while (s_axis_tready !== 1'b1 && $realtime < bus_done_time + 11 * clk_period + 4 * hclk_period) @(posedge clk);
    if (s_axis_tready !== 1'b1) fail($sformatf("%s: the input does not open within 10 clk and 4 hclk cycles of the write's end", what));
    wait_config_done(what);
    bus_expect(ADDR_CTRL, 32'h1, what);
    bus_expect(ADDR_THRESH, THRESH_RESET, what);
    fabric_point_report(what, 1'b1);
    errors_settled(what);

    // rst_n alone: the resend carries enable 1, and the input opens again with no write
    for (int round = 0; round < 3; round++) begin
      what = $sformatf("rst_n alone, round %0d", round);
      input_idle(what);
      @(negedge clk);
      #(random_in_cycle());
      void'(new_probe(index_c));
      pulse_core_reset(clear_of_clk(reset_minimum() + 0.001 * rng_test.range(0, round == 2 ? 500000 : 4000)));
      last = clk_cycle;
      wait_input_ready(1'b1, open_limit(1'b0), what);
      $display("%s: s_axis_tready 1 again %0d clk cycles after the release of rst_n", what, clk_cycle - last);
      settle(what);
      bus_expect(ADDR_CTRL, 32'h1, what);
      bus_expect(ADDR_THRESH, thresh_value, what);
      errors_settled(what);
      $display("%s: the input took first beats again with no write", what);
    end

    // both resets, released in either order
    for (int round = 0; round < 4; round++) begin
      bit fabric_first;
      realtime gap;
      string first;
      fabric_first = round % 2 == 0;
      first = "rst_n";
      if (fabric_first) first = "hresetn";
      gap = 0.001 * rng_test.range(1000, 40000);
      length = reset_minimum() + (round < 2 ? 0.0 : 0.001 * rng_test.range(0, 200000));
      what = $sformatf("both resets of %0.3f ns, %s released first, %0.3f ns before the other", length, first, gap);
      input_idle(what);
      @(negedge clk);
      #(random_in_cycle());
      void'(new_probe(index_c));
      rst_n = 1'b0;
      hresetn = 1'b0;
      #(clear_of_clk(length));
      if (fabric_first) hresetn = 1'b1;
      else rst_n = 1'b1;
      #(clear_of_clk(gap));
      rst_n = 1'b1;
      hresetn = 1'b1;
      fabric_reopen(what, 1'b1);
      errors_settled(what);
    end
    id = new_job(index_a, int'(THRESH_RESET));
    expect_frame(id, "frame after both resets");
    $display("fabric_reset_enable: %0d clk cycles", clk_cycle);
  endtask
