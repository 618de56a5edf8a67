package gonbad_adr_tb_pkg;

  localparam int BEATS = 4096;
  localparam int RESULT_BEATS = 9;
  localparam int MAX_CASES = 64;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_THRESH = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_FRAMES = 12'h010;
  localparam logic [11:0] ADDR_LAST = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h4741_4452;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0000;
  localparam logic [31:0] THRESH_RESET = 32'h0000_0010;
  localparam logic [31:0] CTRL_MASK = 32'h0000_0001;
  localparam logic [31:0] THRESH_MASK = 32'h0000_00FF;

  // FRAMES[31:16] holds at this count until the next core reset
  localparam int ERROR_COUNT_MAX = 65535;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // minimum reset length in cycles of each clock
  localparam int RESET_CLK_CYCLES = 8;
  localparam int RESET_HCLK_CYCLES = 4;

  // without metastability the registered core reset rises at the second clk edge after rst_n
  // falls and falls at the fourth after it rises; a transfer may complete at the rising edge
  localparam int RESET_OPEN_EDGES = 2;
  localparam int RESET_CLOSED_AFTER = 4;

  // A fabric reset clears the core's copy of CTRL.enable (change request CR-2). Counted as the
  // interface specification counts (section Minimum length: an asynchronous change is taken by
  // the next edge, or the one after when the first finds the flip-flop metastable), fab_rst rises
  // at the third hclk edge after hresetn falls at most, the core sees it at most 3 clk edges later,
  // and the enable, the sequencer's accept flag and s_axis_tready follow one clk edge each, so no
  // first beat is taken at a clk edge later than 3 hclk plus 6 clk cycles after the fall. The RTL
  // in simulation takes every change at the first edge, so it stays about one hclk cycle inside.
  localparam int FABRIC_CLOSE_HCLK_CYCLES = 3;
  localparam int FABRIC_CLOSE_CLK_CYCLES = 6;

  typedef logic [RESULT_BEATS-1:0][63:0] result_t;

  typedef struct {
    bit sel;
    bit [1:0] trans;
    bit [11:0] addr;
    bit write;
    bit [2:0] size;
    bit [31:0] wdata;
    int idle_before;
    int other_waits;
    bit [31:0] rdata;
    bit err;
    int waits;
    bit done;
    bit cancelled;
    realtime done_time;
  } ahb_xfer_t;

  typedef struct {
    int id;
    int case_index;
    int beats;
    int tlast_beat;
    int error_beat;
    bit every_last;
    bit result;
    result_t expect_main;
    bit has_alt;
    result_t expect_alt;
  } job_t;

  typedef struct {
    int job;
    int case_index;
    result_t expect_main;
    bit has_alt;
    result_t expect_alt;
    longint first_cycle;
  } pending_t;

  // own generator, so every simulator draws the same sequence
  class tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
      repeat (4) void'(next64());
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned next32();
      longint unsigned value;
      value = next64();
      return value[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return next32() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit percent(int chance);
      return int'(below(100)) < chance;
    endfunction

    function logic [127:0] word128();
      return {next64(), next64()};
    endfunction

    function logic [255:0] word256();
      return {next64(), next64(), next64(), next64()};
    endfunction
  endclass

endpackage
