module four_state_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam time CLK_PERIOD = 741;
  localparam time HCLK_PERIOD = 2500;
  // 8 clk cycles plus 4 hclk cycles, the shortest reset that the specification allows
  localparam time RESET_LENGTH = 8 * CLK_PERIOD + 4 * HCLK_PERIOD;
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n;
  logic         hresetn;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic         m_axis_tlast;
  logic [255:0] pt_in = 'x;
  logic [255:0] pt_out;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = 'x;
  logic [1:0]   ahb_htrans = IDLE;
  logic         ahb_hwrite = 1'bx;
  logic [2:0]   ahb_hsize = 'x;
  logic [31:0]  ahb_hwdata = 'x;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic [23:0]  scan_out;

  // the bus fabric returns the slave's ready only in its own data phase
  logic data_phase = 1'b0;
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  logic [15:0] beat_count = '0;
  logic        last_beat = 1'b0;

  // data is unknown whenever the sender does not mark it valid
  assign s_axis_tdata = s_axis_tvalid ? {8{beat_count}} : 'x;
  assign s_axis_tlast = s_axis_tvalid ? last_beat : 1'bx;

  bit          checking = 1'b0;
  int          checks = 0;
  int          failures = 0;

  gonbad_adr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .pt_in         (pt_in),
    .pt_out        (pt_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  // clocks, asynchronous to each other
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_PERIOD / 3);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // control outputs, sampled where the receiver samples them
  always @(posedge clk) begin
    if (checking) begin
      checks++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out})) begin
        failures++;
        $error("unknown control output at %0t: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b scan_out %h",
               $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
      end
      // no whole frame is sent, so no result may be offered
      if (m_axis_tvalid === 1'b1) begin
        failures++;
        $error("m_axis_tvalid at %0t without a frame", $time);
      end
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      checks++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        failures++;
        $error("unknown control output at %0t: ahb_hreadyout %b ahb_hresp %b", $time, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  // stream source: beats while valid, the last one marked
  task automatic send_beats(int count);
    for (int beat = 0; beat < count; beat++) begin
      @(negedge clk);
      s_axis_tvalid = 1'b1;
      last_beat = beat == count - 1;
      do @(posedge clk); while (s_axis_tready !== 1'b1);
      beat_count++;
    end
    @(negedge clk);
    s_axis_tvalid = 1'b0;
  endtask

  // one AHB-Lite word transfer
  task automatic bus_access(bit write, logic [11:0] address, logic [31:0] value);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = WORD;
    @(posedge hclk);
    #1;
    data_phase = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_haddr = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = write ? value : 'x;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    #1;
    data_phase = 1'b0;
    ahb_hwdata = 'x;
  endtask

  task automatic wait_ready(time limit);
    fork : wait_for_ready
      begin
        wait (s_axis_tready === 1'b1);
      end
      begin
        #(limit);
        failures++;
        $error("s_axis_tready did not rise within %0t", limit);
      end
    join_any
    disable wait_for_ready;
  endtask

  initial begin
    // power-up: every register unknown, both resets asserted
    // The design's own assertions judge a state that the reset has not yet cleared, so they
    // are held off until the reset has lasted its minimum length.
    $assertoff(0, dut);
    rst_n = 1'bx;
    hresetn = 1'bx;
    #(CLK_PERIOD / 4);
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_LENGTH);
    $asserton(0, dut);
    checking = 1'b1;
    rst_n = 1'b1;
    #(HCLK_PERIOD / 5);
    hresetn = 1'b1;
    $display("four state: resets released at %0t", $time);

    // configuration, an unmapped address, a status read
    bus_access(1'b1, 12'h008, 32'h0000_0020);
    bus_access(1'b1, 12'h004, 32'h0000_0001);
    bus_access(1'b0, 12'h0fc, 'x);
    bus_access(1'b0, 12'h00c, 'x);
    wait_ready(200 * CLK_PERIOD);

    // a frame cut short by tlast, counted as a framing error
    $display("four state: input open at %0t", $time);
    send_beats(5);

    // a core reset in the middle of a frame
    fork
      send_beats(40);
      begin
        repeat (20) @(posedge clk);
        #(CLK_PERIOD / 3);
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
      end
    join_any
    disable fork;
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    wait_ready(200 * CLK_PERIOD);
    $display("four state: input open again after the core reset at %0t", $time);

    // a fabric reset during a bus transfer
    fork
      bus_access(1'b0, 12'h010, 'x);
      begin
        #(HCLK_PERIOD / 4);
        hresetn = 1'b0;
        #(RESET_LENGTH);
        hresetn = 1'b1;
      end
    join
    bus_access(1'b0, 12'h000, 'x);
    // From release 2.1 (change request CR-2) a fabric reset also clears the core's copy of the
    // enable, so the enable is written again before the next frame; on release 2.0's RTL, whose
    // core keeps its copy, the write changes nothing.
    bus_access(1'b1, 12'h004, 32'h0000_0001);
    send_beats(3);

    repeat (50) @(posedge hclk);
    if (failures == 0) begin
      $display("FOUR STATE PASS: %0d samples of the control outputs after reset", checks);
    end else begin
      $display("FOUR STATE FAIL: %0d faults in %0d samples", failures, checks);
    end
    $finish;
  end

  initial begin
    #(2000 * HCLK_PERIOD);
    $error("watchdog: the sequence did not finish");
    $finish;
  end

endmodule
