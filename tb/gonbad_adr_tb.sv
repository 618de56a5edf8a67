module gonbad_adr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import gonbad_adr_tb_pkg::*;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic [255:0] pt_in = '0;
  logic [255:0] pt_out;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = HTRANS_IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = HSIZE_WORD;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  gonbad_adr dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int seed = 1;
  int part = 0;
  int parts = 1;
  real period_ns = 0.7407;
  int clk_period_ps = 741;
  realtime clk_period = 0.741;
  realtime clk_high = 0.370;
  realtime clk_low = 0.371;
  realtime hclk_period = 2.5;
  int hclk_period_ps = 2500;
  realtime hclk_phase = 0.0;
  realtime watchdog = 0.0;
  bit minimum_start = 1'b0;
  bit clocks_on = 1'b0;

  tb_random rng_test;
  tb_random rng_source;
  tb_random rng_sink;
  tb_random rng_pass;
  tb_random rng_bus;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= 20) begin
      $error("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // clocks
  initial begin : clk_generator
    wait (clocks_on);
    forever begin
      #(clk_low) clk = 1'b1;
      #(clk_high) clk = 1'b0;
    end
  end

  initial begin : hclk_generator
    wait (clocks_on);
    #(hclk_phase);
    forever begin
      hclk = 1'b1;
      #(hclk_period / 2.0) hclk = 1'b0;
      #(hclk_period / 2.0);
    end
  end

  initial begin : run_watchdog
    wait (watchdog > 0.0);
    #(watchdog);
    fail($sformatf("watchdog: test %s still running", test_name));
    $finish;
  end

  // stretches a delay to end at least 3 ps from a rising clk edge
  function automatic realtime clear_of_clk(realtime wanted);
    longint at_ps;
    longint phase;
    at_ps = longint'(($realtime + wanted) * 1000.0 + 0.5);
    phase = (at_ps - longint'(clk_low * 1000.0 + 0.5)) % clk_period_ps;
    if (phase < 3) at_ps = at_ps + 3 - phase;
    if (phase > clk_period_ps - 3) at_ps = at_ps + 3 + (clk_period_ps - phase);
    return (at_ps / 1000.0) - $realtime;
  endfunction

  function automatic realtime reset_minimum();
    return RESET_CLK_CYCLES * clk_period + RESET_HCLK_CYCLES * hclk_period + 0.002;
  endfunction

  // test cases on disk
  int case_count = 0;
  string case_name [MAX_CASES];
  int case_threshold [MAX_CASES];
  bit case_loaded [MAX_CASES];
  logic [127:0] frame_store [MAX_CASES * BEATS];
  logic [63:0] expect_store [MAX_CASES * RESULT_BEATS];

  function automatic bit is_hex_digit(byte value);
    return (value >= "0" && value <= "9") || (value >= "a" && value <= "f") || (value >= "A" && value <= "F");
  endfunction

  task automatic count_hex_lines(string path, output int count);
    int fd;
    int got;
    string line;
    count = -1;
    fd = $fopen(path, "r");
    if (fd == 0) return;
    count = 0;
    got = $fgets(line, fd);
    while (got > 0) begin
      if (line.len() > 0 && is_hex_digit(line[0])) count++;
      got = $fgets(line, fd);
    end
    $fclose(fd);
  endtask

  task automatic read_index();
    int fd;
    int got;
    int threshold;
    string line;
    string name;
    fd = $fopen({cases_dir, "/index.txt"}, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s/index.txt", cases_dir));
      return;
    end
    got = $fgets(line, fd);
    while (got > 0) begin
      if (line.len() > 0 && line[0] != "#" && line[0] != "\n" && line[0] != " ") begin
        if ($sscanf(line, "%s %d", name, threshold) != 2 || threshold < 0 || threshold > 255) fail($sformatf("index line not understood: %s", line));
        else if (case_count == MAX_CASES) fail("more cases than the bench holds");
        else begin
          case_name[case_count] = name;
          case_threshold[case_count] = threshold;
          case_loaded[case_count] = 1'b0;
          case_count++;
        end
      end
      got = $fgets(line, fd);
    end
    $fclose(fd);
    if (case_count == 0) fail("no test case in the index");
    for (int index = 0; index < case_count; index++) load_expect(index);
  endtask

  function automatic logic [7:0] pixel(int index, int row, int column);
    logic [127:0] word;
    word = frame_store[index * BEATS + row * 16 + column / 16];
    return word[(column % 16) * 8 +: 8];
  endfunction

  // reference difference step and top 8
  function automatic result_t expected_result(int index, int threshold);
    result_t result;
    logic [63:0] header;
    int sums [256];
    bit taken [256];
    int dx;
    int dy;
    int best;
    int difference;
    int reference;
    header = expect_store[index * RESULT_BEATS];
    dx = int'($signed(header[7:0]));
    dy = int'($signed(header[15:8]));
    for (int block = 0; block < 256; block++) begin
      sums[block] = 0;
      taken[block] = 1'b0;
    end
    for (int row = 64; row < 192; row++) begin
      for (int column = 64; column < 192; column++) begin
        reference = (int'(pixel(index, row + dy, column + dx)) + int'(pixel(index, row - dy, column - dx)) + 1) >> 1;
        difference = int'(pixel(index, row, column)) - reference;
        if (difference < 0) difference = -difference;
        if (difference > threshold) sums[((row - 64) / 8) * 16 + (column - 64) / 8] += difference;
      end
    end
    result[0] = header;
    for (int rank = 0; rank < 8; rank++) begin
      best = -1;
      for (int block = 0; block < 256; block++) begin
        if (!taken[block] && (best < 0 || sums[block] > sums[best])) best = block;
      end
      taken[best] = 1'b1;
      result[rank + 1] = {1'b0, 41'd0, 14'(sums[best]), 8'(best)};
    end
    return result;
  endfunction

  // case files
  task automatic load_expect(int index);
    string folder;
    int lines;
    logic [63:0] header;
    folder = {cases_dir, "/", case_name[index]};
    count_hex_lines({folder, "/expect.hex"}, lines);
    if (lines != RESULT_BEATS) begin
      fail($sformatf("%s/expect.hex holds %0d beats, not %0d", folder, lines, RESULT_BEATS));
      return;
    end
    $readmemh({folder, "/expect.hex"}, expect_store, index * RESULT_BEATS, index * RESULT_BEATS + RESULT_BEATS - 1);
    header = expect_store[index * RESULT_BEATS];
    if (header[63] !== 1'b1 || header[62:32] !== '0 || header[23:22] !== '0) fail($sformatf("%s: header %h is not well formed", case_name[index], header));
    for (int beat = 1; beat < RESULT_BEATS; beat++) begin
      if (expect_store[index * RESULT_BEATS + beat][63:22] !== '0) fail($sformatf("%s: beat %0d is not well formed", case_name[index], beat));
    end
  endtask

  task automatic load_case(int index);
    string folder;
    int lines;
    result_t own;
    if (index < 0 || index >= case_count) begin
      fail($sformatf("case %0d does not exist", index));
      return;
    end
    if (case_loaded[index]) return;
    folder = {cases_dir, "/", case_name[index]};
    count_hex_lines({folder, "/frame.hex"}, lines);
    if (lines != BEATS) begin
      fail($sformatf("%s/frame.hex holds %0d beats, not %0d", folder, lines, BEATS));
      return;
    end
    $readmemh({folder, "/frame.hex"}, frame_store, index * BEATS, index * BEATS + BEATS - 1);
    case_loaded[index] = 1'b1;

    // bench reference against expect.hex
    own = expected_result(index, case_threshold[index]);
    for (int beat = 1; beat < RESULT_BEATS; beat++) begin
      if (own[beat] !== expect_store[index * RESULT_BEATS + beat]) begin
        fail($sformatf("%s: beat %0d of expect.hex is %h, the bench computes %h", case_name[index], beat, expect_store[index * RESULT_BEATS + beat], own[beat]));
      end
    end
  endtask

  function automatic bit case_textured(int index);
    logic [63:0] header;
    header = expect_store[index * RESULT_BEATS];
    return header[31:30] == 2'b00;
  endfunction

  // frame source
  job_t source_queue [$];
  int source_beat = 0;
  bit source_hold = 1'b0;
  bit source_cut = 1'b0;
  int source_valid_percent = 100;
  bit source_accepted_last = 1'b0;
  int job_count = 0;
  localparam int MAX_JOBS = 1024;
  longint job_first_cycle [MAX_JOBS];
  longint job_last_cycle [MAX_JOBS];
  longint job_result_cycle [MAX_JOBS];
  longint job_header_cycle [MAX_JOBS];

  // result sink
  pending_t pending [$];
  int sink_beat = 0;
  bit sink_stall = 1'b0;
  int sink_ready_percent = 100;
  bit sink_orphan = 1'b0;
  bit sink_match_main = 1'b0;
  bit sink_match_alt = 1'b0;
  bit sink_reported = 1'b0;
  logic [63:0] sink_header = '0;
  logic [63:0] last_header = '0;
  int results_total = 0;
  int results_since_reset = 0;
  int headers_seen = 0;
  int results_cut = 0;
  int framing_errors = 0;
  bit frame_open = 1'b0;
  bit input_held_open = 1'b0;
  bit input_held_closed = 1'b0;
  bit input_held_reported = 1'b0;
  longint beats_accepted = 0;
  longint last_accept_cycle = -1;
  realtime result_valid_time = 0.0;
  int result_valid_rises = 0;

  // core reset seen from the ports
  longint clk_cycle = 0;
  int reset_low_edges = 0;
  int reset_last_low = 0;
  int edges_since_release = 1000;
  int core_resets = 0;
  bit streams_judged = 1'b0;
  bit m_previous_valid = 1'b0;
  bit m_previous_ready = 1'b0;
  logic [63:0] m_previous_data = '0;
  logic m_previous_last = 1'b0;
  bit s_previous_valid = 1'b0;
  bit s_previous_ready = 1'b0;
  logic [127:0] s_previous_data = '0;
  logic s_previous_last = 1'b0;
  logic [255:0] pass_seen [2];
  int pass_edges = 0;

  // Fabric reset seen from the frame input (change request CR-2). A window opens when hresetn
  // falls and ends at the edge that ends a write of CTRL.enable = 1 made after the release. In the
  // window no first beat may be taken at a clk edge later than the bound, 3 hclk plus 6 clk cycles
  // after the fall. From the end of that write the order is free until the input must open
  // (enable_input). A second fall inside a window keeps the window's first fall and bound.
  bit fabric_window = 1'b0;
  bit fabric_released = 1'b0;
  longint fabric_fall_ps = 0;
  longint fabric_bound_ps = 0;
  longint fabric_write_ps = -1;
  longint fabric_latest_ps = -1;
  int fabric_edges = 0;
  int fabric_latest_edge = -1;
  longint fabric_offered_edges = 0;

  // $realtime is copied to a variable first: Verilator 5.046 took it in whole ns inside a
  // product. The cast rounds to the nearest ps.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void fabric_first_beat();
    longint after;
    string state;
    if (!fabric_window) return;
    after = now_ps() - fabric_fall_ps;
    if (after <= 0) return;
    if (after > fabric_latest_ps) begin
      fabric_latest_ps = after;
      fabric_latest_edge = fabric_edges;
    end
    if (now_ps() > fabric_bound_ps) begin
      state = "while hresetn is low";
      if (fabric_released) state = "after the release of hresetn";
      fail($sformatf("first beat taken at the clk edge %0.3f ns (%0d clk edges) after hresetn fell, later than 3 hclk plus 6 clk cycles (%0.3f ns), %s, with no write of CTRL.enable = 1 since the release",
                     after / 1000.0, fabric_edges, (fabric_bound_ps - fabric_fall_ps) / 1000.0, state));
    end
  endfunction

  function automatic void fabric_enable_written();
    if (fabric_window && fabric_released) begin
      fabric_write_ps = now_ps();
      fabric_window = 1'b0;
    end
  endfunction

  always @(negedge hresetn) begin : fabric_reset_monitor
    if (!fabric_window) begin
      fabric_fall_ps = now_ps();
      fabric_bound_ps = fabric_fall_ps + FABRIC_CLOSE_HCLK_CYCLES * hclk_period_ps + FABRIC_CLOSE_CLK_CYCLES * clk_period_ps;
      fabric_latest_ps = -1;
      fabric_latest_edge = -1;
      fabric_edges = 0;
      fabric_offered_edges = 0;
    end
    fabric_window = 1'b1;
    fabric_released = 1'b0;
    fabric_write_ps = -1;
  end

  always @(posedge hresetn) begin : fabric_release_monitor
    if (fabric_window) fabric_released = 1'b1;
  end

  function automatic int new_job(int index, int threshold, int beats = BEATS, int tlast_beat = BEATS - 1, int error_beat = -1,
                                 bit result = 1'b1);
    job_t job;
    job.id = job_count;
    job.case_index = index;
    job.beats = beats;
    job.tlast_beat = tlast_beat;
    job.error_beat = error_beat;
    job.every_last = 1'b0;
    job.result = result;
    job.has_alt = 1'b0;
    job.expect_main = '0;
    job.expect_alt = '0;
    if (result) job.expect_main = expected_result(index, threshold);
    job_first_cycle[job.id] = -1;
    job_last_cycle[job.id] = -1;
    job_result_cycle[job.id] = -1;
    job_header_cycle[job.id] = -1;
    job_count++;
    source_queue.push_back(job);
    return job.id;
  endfunction

  // one-beat frames, each with tlast on its only beat and so one framing error
  function automatic int new_error_burst(int index, int count);
    int id;
    id = new_job(index, 0, count, -1, -1, 1'b0);
    source_queue[source_queue.size() - 1].every_last = 1'b1;
    return id;
  endfunction

  function automatic void allow_alternative_pending(int id, int threshold);
    foreach (pending[position]) begin
      if (pending[position].job == id) begin
        pending[position].has_alt = 1'b1;
        pending[position].expect_alt = expected_result(pending[position].case_index, threshold);
      end
    end
  endfunction

  function automatic logic [127:0] beat_data(job_t job, int beat);
    if (beat < BEATS) return frame_store[job.case_index * BEATS + beat];
    return rng_source.word128();
  endfunction

  function automatic void core_reset_acted();
    core_resets++;
    streams_judged = 1'b1;
    pending.delete();
    if (sink_beat != 0) results_cut++;
    sink_beat = 0;
    results_since_reset = 0;
    framing_errors = 0;
    if (source_beat != 0) source_cut = 1'b1;
    frame_open = 1'b0;
  endfunction

  function automatic void source_accepted();
    job_t job;
    pending_t entry;
    bit first_beat;
    if (source_queue.size() == 0) begin
      fail("s_axis transfer with no beat offered");
      return;
    end
    job = source_queue[0];
    first_beat = !frame_open;
    if (first_beat) fabric_first_beat();
    if (source_beat == 0) begin
      job_first_cycle[job.id] = clk_cycle;
      if (job.result) begin
        entry.job = job.id;
        entry.case_index = job.case_index;
        entry.expect_main = job.expect_main;
        entry.has_alt = job.has_alt;
        entry.expect_alt = job.expect_alt;
        entry.first_cycle = clk_cycle;
        pending.push_back(entry);
      end
    end
    beats_accepted++;
    last_accept_cycle = clk_cycle;
    if (source_beat == job.error_beat || job.every_last || (source_cut && source_beat == job.tlast_beat)) framing_errors++;
    frame_open = !job.every_last && source_beat != job.tlast_beat;
    source_beat++;
    if (source_beat == job.beats) begin
      job_last_cycle[job.id] = clk_cycle;
      void'(source_queue.pop_front());
      source_beat = 0;
      source_cut = 1'b0;
    end
  endfunction

  function automatic void sink_accepted();
    logic [63:0] beat;
    logic [63:0] want_main;
    logic [63:0] want_alt;
    longint cycles;
    beat = m_axis_tdata;
    if (beat[63]) begin
      if (sink_beat != 0) fail($sformatf("header %h at beat %0d of a result", beat, sink_beat));
      sink_beat = 0;
      headers_seen++;
      sink_header = beat;
      sink_reported = 1'b0;
      if (pending.size() == 0) begin
        fail($sformatf("result header %h with no frame outstanding", beat));
        sink_orphan = 1'b1;
      end else begin
        sink_orphan = 1'b0;
        sink_match_main = 1'b1;
        sink_match_alt = pending[0].has_alt;
        job_header_cycle[pending[0].job] = clk_cycle;
      end
    end else if (sink_beat == 0) begin
      fail($sformatf("result beat %h without a header", beat));
      return;
    end
    if (m_axis_tlast !== (sink_beat == RESULT_BEATS - 1)) fail($sformatf("m_axis_tlast is %b on beat %0d", m_axis_tlast, sink_beat));
    if (!sink_orphan) begin
      want_main = pending[0].expect_main[sink_beat];
      want_alt = pending[0].expect_alt[sink_beat];
      if (sink_beat == 0) begin
        want_main[47:32] = results_since_reset[15:0];
        want_alt[47:32] = results_since_reset[15:0];
      end
      if (beat !== want_main) sink_match_main = 1'b0;
      if (beat !== want_alt) sink_match_alt = 1'b0;
      if (!sink_match_main && !sink_match_alt && !sink_reported) begin
        sink_reported = 1'b1;
        if (pending[0].has_alt) begin
          fail($sformatf("case %s, result %0d, beat %0d: expected %h or %h, got %h", case_name[pending[0].case_index], results_total, sink_beat,
                         want_main, want_alt, beat));
        end else begin
          fail($sformatf("case %s, result %0d, beat %0d: expected %h, got %h", case_name[pending[0].case_index], results_total, sink_beat, want_main, beat));
        end
      end
    end
    sink_beat++;
    if (sink_beat == RESULT_BEATS) begin
      if (!sink_orphan) begin
        cycles = clk_cycle - pending[0].first_cycle + 1;
        job_result_cycle[pending[0].job] = clk_cycle;
        $display("frame %0d case %s cycles %0d", results_total, case_name[pending[0].case_index], cycles);
        void'(pending.pop_front());
      end
      last_header = sink_header;
      results_total++;
      results_since_reset++;
      sink_beat = 0;
    end
  endfunction

  // stream and pass-through checks
  always @(posedge clk) begin : clk_monitor
    bit s_transfer;
    bit m_transfer;
    bit closed;
    bit reset_near;
    clk_cycle++;
    if (!rst_n) begin
      reset_low_edges++;
      edges_since_release = 0;
    end else begin
      if (reset_low_edges != 0) reset_last_low = reset_low_edges;
      reset_low_edges = 0;
      edges_since_release++;
    end
    closed = reset_low_edges > RESET_OPEN_EDGES || (reset_low_edges == 0 && reset_last_low > RESET_OPEN_EDGES && edges_since_release <= RESET_CLOSED_AFTER);
    reset_near = reset_low_edges > 0 || edges_since_release <= 8;
    if (reset_low_edges == RESET_OPEN_EDGES + 1) core_reset_acted();

    s_transfer = s_axis_tvalid && s_axis_tready === 1'b1;
    m_transfer = m_axis_tvalid === 1'b1 && m_axis_tready;

    if (streams_judged) begin
      if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid)) fail("s_axis_tready or m_axis_tvalid is unknown");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tlast})) fail("m_axis_tdata or m_axis_tlast is unknown while valid");
      if (closed && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        fail($sformatf("stream port open during core reset (edge %0d after rst_n fell): s_axis_tready %b m_axis_tvalid %b",
                       reset_low_edges, s_axis_tready, m_axis_tvalid));
      end
      if (m_previous_valid && !m_previous_ready) begin
        if (m_axis_tvalid !== 1'b1) begin
          if (!reset_near) fail("m_axis_tvalid fell without a transfer");
        end else if (m_axis_tdata !== m_previous_data || m_axis_tlast !== m_previous_last) begin
          fail($sformatf("m_axis_tdata or tlast changed while stalled: %h to %h", m_previous_data, m_axis_tdata));
        end
      end
      if (frame_open && !reset_near && s_axis_tready !== 1'b1) fail("s_axis_tready low while a frame or a discard is in progress");
      // one report for each hold
      if (!input_held_open && !input_held_closed) input_held_reported = 1'b0;
      if (input_held_open && s_axis_tready !== 1'b1 && !input_held_reported) begin
        input_held_reported = 1'b1;
        fail("s_axis_tready low while the input must stay open");
      end
      if (input_held_closed && s_axis_tready !== 1'b0 && !input_held_reported) begin
        input_held_reported = 1'b1;
        fail("s_axis_tready high while CTRL.enable is 0");
      end
      if (m_axis_tvalid === 1'b1 && !m_previous_valid) begin
        result_valid_time = $realtime - clk_period;
        result_valid_rises++;
      end
    end
    if (s_previous_valid && !s_previous_ready && (!s_axis_tvalid || s_axis_tdata !== s_previous_data || s_axis_tlast !== s_previous_last)) begin
      fail("the frame source changed a beat that was not taken");
    end

    if (fabric_window) begin
      fabric_edges++;
      if (streams_judged && now_ps() > fabric_bound_ps && s_axis_tvalid && !frame_open) fabric_offered_edges++;
    end

    if (s_transfer && streams_judged) source_accepted();
    if (m_transfer && streams_judged) sink_accepted();

    if (pass_edges >= 2 && pt_out !== pass_seen[1]) fail($sformatf("pt_out %h, expected %h", pt_out, pass_seen[1]));
    pass_seen[1] = pass_seen[0];
    pass_seen[0] = pt_in;
    pass_edges++;

    m_previous_valid = m_axis_tvalid === 1'b1;
    m_previous_ready = m_axis_tready;
    m_previous_data = m_axis_tdata;
    m_previous_last = m_axis_tlast;
    s_previous_valid = s_axis_tvalid;
    s_previous_ready = s_axis_tready === 1'b1;
    s_previous_data = s_axis_tdata;
    s_previous_last = s_axis_tlast;
    source_accepted_last = s_transfer;
  end

  // inputs change at the falling edge
  always @(negedge clk) begin : clk_driver
    if (!(s_axis_tvalid && !source_accepted_last)) begin
      if (source_queue.size() != 0 && !(source_beat == 0 && source_hold) && rng_source.percent(source_valid_percent)) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = beat_data(source_queue[0], source_beat);
        s_axis_tlast = source_queue[0].every_last || source_beat == source_queue[0].tlast_beat;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = rng_source.word128();
        s_axis_tlast = rng_source.percent(50);
      end
    end
    m_axis_tready = !sink_stall && rng_sink.percent(sink_ready_percent);
    pt_in = rng_pass.word256();
  end

  // AHB-Lite master and bus hready
  ahb_xfer_t bus_list [$];
  bit bus_busy = 1'b0;
  bit bus_data_dut = 1'b0;
  bit bus_other_ready = 1'b1;
  int fabric_low_edges = 0;
  bit bus_judged = 1'b0;
  int bus_addr_count = 0;
  int bus_done_count = 0;
  realtime bus_done_time = 0.0;

  assign ahb_hready = bus_data_dut ? ahb_hreadyout : bus_other_ready;

  always @(posedge hclk) begin : hclk_monitor
    if (!hresetn) begin
      fabric_low_edges++;
      if (fabric_low_edges == 4) bus_judged = 1'b1;
    end else begin
      fabric_low_edges = 0;
    end
    if (bus_judged) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) fail("ahb_hreadyout or ahb_hresp is unknown");
      else if (!bus_data_dut && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("outside a data phase the slave gives hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  function automatic ahb_xfer_t xfer(bit write, logic [11:0] addr, logic [31:0] wdata = 32'h0, logic [2:0] size = HSIZE_WORD,
                                      logic [1:0] trans = HTRANS_NONSEQ, bit sel = 1'b1, int idle_before = 0, int other_waits = 0);
    ahb_xfer_t item;
    item.sel = sel;
    item.trans = trans;
    item.addr = addr;
    item.write = write;
    item.size = size;
    item.wdata = wdata;
    item.idle_before = idle_before;
    item.other_waits = other_waits;
    item.rdata = '0;
    item.err = 1'b0;
    item.waits = 0;
    item.done = 1'b0;
    item.cancelled = 1'b0;
    item.done_time = 0.0;
    return item;
  endfunction

  task automatic bus_lock();
    while (bus_busy) @(posedge hclk);
    bus_busy = 1'b1;
  endtask

  task automatic bus_unlock();
    bus_busy = 1'b0;
  endtask

  // bus engine: one process drives the bus for every caller, because each call of a task with delays is inlined
  int bus_requests = 0;
  int bus_served = 0;
  bit bus_drive_now = 1'b0;
  bit bus_cancel_on_error = 1'b0;
  bit bus_allow_waits = 1'b0;

  task automatic bus_run(bit drive_now = 1'b0, bit cancel_on_error = 1'b0, bit allow_waits = 1'b0);
    bus_drive_now = drive_now;
    bus_cancel_on_error = cancel_on_error;
    bus_allow_waits = allow_waits;
    bus_requests++;
    wait (bus_served >= bus_requests);
  endtask

  initial begin : bus_engine
    int count;
    int next;
    int address;
    int data;
    int idle_left;
    int other_left;
    bit error_first;
    bit ready;
    forever begin
      wait (bus_requests > bus_served);
      count = bus_list.size();
      next = 0;
      address = -1;
      data = -1;
      idle_left = count > 0 ? bus_list[0].idle_before : 0;
      other_left = 0;
      error_first = 1'b0;
      if (!bus_drive_now) @(negedge hclk);
      forever begin
        if (address < 0 && next < count && idle_left == 0) begin
          address = next;
          next++;
        end
        if (address >= 0) begin
          ahb_hsel = bus_list[address].sel;
          ahb_haddr = bus_list[address].addr;
          ahb_htrans = bus_list[address].trans;
          ahb_hwrite = bus_list[address].write;
          ahb_hsize = bus_list[address].size;
        end else begin
          ahb_hsel = rng_bus.percent(50);
          ahb_haddr = 12'(rng_bus.next32());
          ahb_htrans = HTRANS_IDLE;
          ahb_hwrite = rng_bus.percent(50);
          ahb_hsize = 3'(rng_bus.next32());
        end
        ahb_hwdata = (data >= 0 && bus_list[data].write) ? bus_list[data].wdata : rng_bus.next32();
        bus_data_dut = data >= 0 && bus_list[data].sel;
        bus_other_ready = !(data >= 0 && !bus_list[data].sel && other_left > 0);
        if (address < 0 && data < 0 && next >= count) break;

        @(posedge hclk);
        ready = ahb_hready;
        if (data >= 0) begin
          if (bus_list[data].sel) begin
            if (ahb_hreadyout === 1'b1) begin
              bus_list[data].rdata = ahb_hrdata;
              bus_list[data].err = ahb_hresp;
              bus_list[data].done = 1'b1;
              bus_list[data].done_time = $realtime;
              bus_done_time = $realtime;
              if (ahb_hresp === 1'b1 && !error_first) fail($sformatf("ERROR response to %h without its first cycle", bus_list[data].addr));
              if (ahb_hresp !== 1'b1 && error_first) fail($sformatf("ERROR response to %h ends with OKAY", bus_list[data].addr));
              if (!bus_list[data].write && ahb_hresp === 1'b0 && $isunknown(ahb_hrdata)) fail($sformatf("read of %h returns unknown bits", bus_list[data].addr));
              error_first = 1'b0;
              bus_done_count++;
              if (bus_list[data].write && ahb_hresp === 1'b0 && bus_list[data].addr == ADDR_CTRL && bus_list[data].size == HSIZE_WORD
                  && bus_list[data].wdata[0]) fabric_enable_written();
              data = -1;
            end else if (ahb_hresp === 1'b1) begin
              if (error_first) fail($sformatf("first ERROR cycle to %h repeats", bus_list[data].addr));
              error_first = 1'b1;
            end else begin
              if (error_first) fail($sformatf("ERROR response to %h not completed", bus_list[data].addr));
              bus_list[data].waits++;
              if (!bus_allow_waits) fail($sformatf("wait state on the access to %h", bus_list[data].addr));
            end
          end else if (other_left == 0) begin
            bus_list[data].done = 1'b1;
            bus_done_count++;
            data = -1;
          end else begin
            other_left--;
          end
        end
        if (address >= 0 && ready) begin
          bus_addr_count++;
          if (bus_list[address].trans[1]) begin
            data = address;
            other_left = bus_list[address].other_waits;
          end else begin
            bus_list[address].done = 1'b1;
          end
          address = -1;
          if (next < count) idle_left = bus_list[next].idle_before;
        end else if (address < 0 && idle_left > 0) begin
          idle_left--;
        end
        if (bus_cancel_on_error && error_first && address >= 0) begin
          bus_list[address].cancelled = 1'b1;
          bus_list[address].done = 1'b1;
          address = -1;
        end
        @(negedge hclk);
      end
      bus_served++;
    end
  end

  task automatic bus_write(logic [11:0] addr, logic [31:0] value);
    bus_lock();
    bus_list.delete();
    bus_list.push_back(xfer(1'b1, addr, value));
    bus_run();
    if (bus_list[0].err) fail($sformatf("write of %h to %h gets ERROR", value, addr));
    bus_unlock();
  endtask

  task automatic bus_read(logic [11:0] addr, output logic [31:0] value, input bit allow_waits = 1'b0);
    bus_lock();
    bus_list.delete();
    bus_list.push_back(xfer(1'b0, addr));
    bus_run(1'b0, 1'b0, allow_waits);
    if (bus_list[0].err) fail($sformatf("read of %h gets ERROR", addr));
    value = bus_list[0].rdata;
    bus_unlock();
  endtask

  task automatic bus_expect(logic [11:0] addr, logic [31:0] want, string what);
    logic [31:0] value;
    bus_read(addr, value);
    if (value !== want) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, want));
  endtask

  // configuration and status
  logic [31:0] ctrl_value = CTRL_RESET;
  logic [31:0] thresh_value = THRESH_RESET;

  task automatic wait_config_done(string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    bus_read(ADDR_STATUS, status);
    while (status[0] !== 1'b0 && polls < 400) begin
      polls++;
      bus_read(ADDR_STATUS, status);
    end
    if (status[0] !== 1'b0) fail($sformatf("%s: STATUS.config_pending stays set", what));
  endtask

  // right after hresetn the first read must still show the resend pending
  task automatic settle(string what, bit after_fabric_reset = 1'b0);
    logic [31:0] status;
    int polls;
    polls = 0;
    bus_read(ADDR_STATUS, status, 1'b1);
    if (after_fabric_reset && status[0] !== 1'b1) fail($sformatf("%s: STATUS reads %h right after hresetn, config_pending must be 1", what, status));
    while (status !== 32'h0 && polls < 400) begin
      polls++;
      bus_read(ADDR_STATUS, status, 1'b1);
    end
    if (status !== 32'h0) fail($sformatf("%s: STATUS stays %h", what, status));
  endtask

  task automatic set_threshold(int threshold);
    if (thresh_value == 32'(threshold)) return;
    bus_write(ADDR_THRESH, 32'(threshold));
    thresh_value = 32'(threshold);
    wait_config_done("threshold write");
  endtask

  task automatic set_enable(bit enable);
    bus_write(ADDR_CTRL, {31'd0, enable});
    ctrl_value = {31'd0, enable};
    wait_config_done("enable write");
  endtask

  // CTRL.enable written 1 opens a free input within 10 clk and 4 hclk cycles of the write
  task automatic enable_input(string what);
    realtime write_time;
    bus_write(ADDR_CTRL, 32'h1);
    ctrl_value = 32'h1;
    write_time = bus_done_time;
    while (s_axis_tready !== 1'b1 && $realtime < write_time + 11 * clk_period + 4 * hclk_period) @(posedge clk);
    if (s_axis_tready !== 1'b1) fail($sformatf("%s: the input does not open within 10 clk and 4 hclk cycles of CTRL.enable written to 1", what));
    wait_config_done(what);
  endtask

  // input closed for a number of cycles, with no beat taken of any that is offered
  task automatic hold_closed(int cycles, string what);
    longint beats_before;
    beats_before = beats_accepted;
    input_held_closed = 1'b1;
    repeat (cycles) @(posedge clk);
    input_held_closed = 1'b0;
    if (beats_accepted != beats_before) fail($sformatf("%s: %0d beats taken with CTRL.enable at 0", what, beats_accepted - beats_before));
  endtask

  // FRAMES and LAST polled to their new words, each read old or new when strict
  logic [31:0] frames_known = '0;
  logic [31:0] last_known = '0;

  task automatic expect_status(logic [31:0] frames_new, logic [31:0] last_new, bit strict, string what);
    logic [31:0] frames;
    logic [31:0] last;
    int polls;
    polls = 0;
    do begin
      bus_read(ADDR_FRAMES, frames);
      bus_read(ADDR_LAST, last);
      if (strict && frames !== frames_known && frames !== frames_new) fail($sformatf("%s: FRAMES reads %h, neither %h nor %h", what, frames, frames_known, frames_new));
      if (strict && last !== last_known && last !== last_new) fail($sformatf("%s: LAST reads %h, neither %h nor %h", what, last, last_known, last_new));
      polls++;
    end while ((frames !== frames_new || last !== last_new) && polls < 300);
    if (frames !== frames_new || last !== last_new) fail($sformatf("%s: FRAMES %h LAST %h, expected %h and %h", what, frames, last, frames_new, last_new));
    frames_known = frames_new;
    last_known = last_new;
  endtask

  // the error count stops at its top, the result count wraps
  function automatic logic [31:0] frames_word();
    int counted;
    counted = framing_errors > ERROR_COUNT_MAX ? ERROR_COUNT_MAX : framing_errors;
    return {16'(counted), 16'(results_since_reset)};
  endfunction

  // waits with limits in clk cycles
  task automatic wait_started(int id, longint limit, string what);
    longint start;
    start = clk_cycle;
    while (job_first_cycle[id] < 0 && clk_cycle - start < limit) @(posedge clk);
    if (job_first_cycle[id] < 0) fail($sformatf("%s: frame not accepted within %0d cycles", what, limit));
  endtask

  task automatic wait_sent(int id, longint limit, string what);
    longint start;
    start = clk_cycle;
    while (job_last_cycle[id] < 0 && clk_cycle - start < limit) @(posedge clk);
    if (job_last_cycle[id] < 0) fail($sformatf("%s: frame not taken within %0d cycles", what, limit));
  endtask

  task automatic wait_result(int id, longint limit, string what);
    longint start;
    start = clk_cycle;
    while (job_result_cycle[id] < 0 && clk_cycle - start < limit) @(posedge clk);
    if (job_result_cycle[id] < 0) fail($sformatf("%s: no result within %0d cycles", what, limit));
  endtask

  task automatic wait_drained(longint limit, string what);
    longint start;
    start = clk_cycle;
    while ((source_queue.size() != 0 || pending.size() != 0 || sink_beat != 0) && clk_cycle - start < limit) @(posedge clk);
    if (source_queue.size() != 0 || pending.size() != 0 || sink_beat != 0) begin
      fail($sformatf("%s: %0d frames unsent and %0d results outstanding after %0d cycles", what, source_queue.size(), pending.size(), limit));
    end
  endtask

  task automatic wait_input_ready(bit want, int limit, string what);
    int cycles;
    cycles = 0;
    while (s_axis_tready !== want && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (s_axis_tready !== want) fail($sformatf("%s: s_axis_tready is not %b within %0d cycles", what, want, limit));
  endtask

  // resets
  task automatic pulse_core_reset(realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(realtime length);
    hresetn = 1'b0;
    #(length);
    hresetn = 1'b1;
  endtask

  // both fall together and rise in either order
  task automatic pulse_both_resets(realtime length);
    realtime later;
    bit core_first;
    later = rng_test.range(0, 3000) / 1000.0;
    core_first = rng_test.percent(50);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(length);
    if (core_first) rst_n = 1'b1;
    else hresetn = 1'b1;
    #(clear_of_clk(later));
    rst_n = 1'b1;
    hresetn = 1'b1;
  endtask

  // both resets from the start, from any state
  task automatic start_resets(bit minimum);
    realtime core_length;
    realtime fabric_length;
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    minimum = minimum || minimum_start;
    core_length = minimum ? reset_minimum() : reset_minimum() + 0.001 * rng_test.range(0, 20000);
    fabric_length = minimum ? reset_minimum() : reset_minimum() + 0.001 * rng_test.range(0, 20000);
    fork
      begin
        #(clear_of_clk(core_length));
        rst_n = 1'b1;
      end
      begin
        #(fabric_length);
        hresetn = 1'b1;
      end
    join
    ctrl_value = CTRL_RESET;
    thresh_value = THRESH_RESET;
  endtask

  // defaults after the start, then enable written 1 unless the test does it
  task automatic start_checks(bit enable);
    settle("start", 1'b1);
    bus_expect(ADDR_CTRL, CTRL_RESET, "start");
    bus_expect(ADDR_THRESH, THRESH_RESET, "start");
    bus_expect(ADDR_FRAMES, 32'h0, "start");
    bus_expect(ADDR_LAST, 32'h0, "start");
    frames_known = 32'h0;
    last_known = 32'h0;
    if (enable) begin
      hold_closed(40, "start");
      enable_input("start");
    end
  endtask

  task automatic start_up(bit minimum, bit enable = 1'b1);
    start_resets(minimum);
    start_checks(enable);
  endtask

  function automatic int pick_case(bit textured, int avoid = -1);
    int index;
    for (int tries = 0; tries < 1000; tries++) begin
      index = rng_test.below(case_count);
      if (index != avoid && (!textured || case_textured(index))) return index;
    end
    return index;
  endfunction

  // threshold that changes the results, or -1
  function automatic int separating_threshold(int from, int first, int second = -1);
    int candidates [8] = '{0, 255, 60, 8, 100, 30, 150, 200};
    foreach (candidates[position]) begin
      if (candidates[position] != from && expected_result(first, candidates[position]) !== expected_result(first, from)
          && (second < 0 || expected_result(second, candidates[position]) !== expected_result(second, from))) return candidates[position];
    end
    return -1;
  endfunction

  // textured case that depends on the threshold
  task automatic pick_separable(int from, int partner, output int index, output int threshold);
    threshold = -1;
    for (int tries = 0; tries < 50 && threshold < 0; tries++) begin
      index = pick_case(1'b1, partner);
      load_case(index);
      threshold = separating_threshold(from, index, partner);
    end
    if (threshold < 0) fail("no case has a result that changes with the threshold");
  endtask

  // tests
  `include "gonbad_adr_tb_tests.svh"

  initial begin : main
    int value;
    if ($value$plusargs("test=%s", test_name)) begin end
    if ($value$plusargs("cases=%s", cases_dir)) begin end
    if ($value$plusargs("seed=%d", value)) seed = value;
    if ($value$plusargs("part=%d", value)) part = value;
    if ($value$plusargs("parts=%d", value)) parts = value;
    if ($value$plusargs("period_ns=%f", period_ns)) begin end
    if ($test$plusargs("minimum_reset")) minimum_start = 1'b1;
    rng_test = new(64'(seed) * 4 + 1);
    rng_source = new(64'(seed) * 4 + 2);
    rng_sink = new(64'(seed) * 4 + 3);
    rng_pass = new(64'(seed) * 4 + 4);
    rng_bus = new(64'(seed) * 4 + 5);
    clk_period_ps = int'(period_ns * 1000.0 + 0.5);
    clk_high = (clk_period_ps / 2) / 1000.0;
    clk_low = (clk_period_ps - clk_period_ps / 2) / 1000.0;
    clk_period = clk_period_ps / 1000.0;
    hclk_period_ps = int'(hclk_period * 1000.0);
    hclk_phase = rng_test.range(10, 2490) / 1000.0;
    pass_seen[0] = '0;
    pass_seen[1] = '0;
    for (int id = 0; id < MAX_JOBS; id++) begin
      job_first_cycle[id] = -1;
      job_last_cycle[id] = -1;
      job_result_cycle[id] = -1;
      job_header_cycle[id] = -1;
    end
    $display("test %s seed %0d clk %0d ps hclk %0.3f ns phase %0.3f ns", test_name, seed, clk_period_ps, hclk_period, hclk_phase);
    read_index();
    clocks_on = 1'b1;
    if (errors == 0) begin
      case (test_name)
        "workload": test_workload();
        "cases": test_cases();
        "ahb": test_ahb();
        "framing": test_framing();
        "stall": test_stall();
        "stream_reset": test_stream_reset();
        "domain_reset": test_domain_reset();
        "enable_reset": test_enable_reset();
        "error_count": test_error_count();
        "fabric_reset_enable": test_fabric_reset_enable();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    end
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) begin
      if (source_queue.size() != 0 || pending.size() != 0 || sink_beat != 0) fail("frames or results still outstanding at the end");
    end
    if (errors == 0) begin
      $display("results %0d, core resets %0d, results cut %0d", results_total, core_resets, results_cut);
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

endmodule
