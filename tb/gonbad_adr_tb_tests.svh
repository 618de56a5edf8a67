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
    // enable is 0 after each kind, written or by reset; a fabric reset closes the input only
    // when its defaults arrive
    ctrl_value = CTRL_RESET;
    if (kind == 0) input_held_closed = 1'b1;
    settle(what, kind != 0);
    input_held_closed = 1'b0;
    bus_expect(ADDR_CTRL, ctrl_value, what);
    hold_closed(20, what);
    enable_input(what);
  endtask

  // status crossing sweep point
  // The one-beat frame is taken at the third clk edge after the start, so the registered core
  // reset can rise before the frame, at the edge that takes it, and in every cycle of the
  // transfer of its framing error. With hresetn alone the core keeps enable at 1 until the
  // fabric's defaults arrive, which cannot happen before hresetn has risen.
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
          input_held_open = 1'b1;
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
    watchdog = 200000.0 + 5 * 80000.0;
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

  // hresetn alone at its minimum length with the core idle, the banks free and the input open.
  // After a read of STATUS.config_pending at 0, issued after the release, a frame offered through
  // a window takes no first beat until CTRL.enable is written 1. With offer_in_reset the frame is
  // offered from the fall of hresetn instead: its first beat may then be taken while the core
  // still holds the word with enable at 1, and the frame runs to its end with its result before
  // the next frame is offered through the window.
  task automatic fabric_reset_idle(int index, bit offer_in_reset, string what);
    int id;
    longint fall;
    string outcome;
    wait_drained(FRAME_LIMIT, what);
    wait_input_ready(1'b1, 300, what);
    bus_expect(ADDR_CTRL, 32'h1, what);
    @(negedge clk);
    #(random_in_cycle());
    if (s_axis_tready !== 1'b1) fail($sformatf("%s: the input is not open before hresetn", what));
    id = -1;
    if (offer_in_reset) id = new_job(index, int'(THRESH_RESET));
    fall = clk_cycle;
    pulse_fabric_reset(reset_minimum());
    if (offer_in_reset && job_first_cycle[id] < 0 && s_axis_tvalid !== 1'b1) fail($sformatf("%s: no beat offered while hresetn was low", what));
    if (offer_in_reset && job_first_cycle[id] >= 0) outcome = $sformatf("taken while hresetn was low, at clk cycle %0d after its fall", job_first_cycle[id] - fall);
    ctrl_value = CTRL_RESET;
    thresh_value = THRESH_RESET;
    settle(what, 1'b1);
    if (offer_in_reset) begin
      if (outcome == "" && job_first_cycle[id] >= 0) outcome = "taken after the release, before STATUS.config_pending read 0";
      if (outcome == "") outcome = "not taken";
      $display("%s: the first beat offered while hresetn was low was %s", what, outcome);
    end
    if (offer_in_reset && job_first_cycle[id] >= 0) begin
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
    watchdog = 100000.0 + 10 * 80000.0;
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

    // hresetn alone in mid-frame D: D runs to its end, then the defaults hold frame E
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

    // hresetn alone with the core idle, the frame offered after the read of STATUS, then from
    // the fall of hresetn
    fabric_reset_idle(index[1], 1'b0, "hresetn alone with the banks free");
    fabric_reset_idle(index[2], 1'b1, "hresetn alone with the banks free, frame offered from its fall");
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
