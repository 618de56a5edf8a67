module adr_ahb (
  input  logic        hclk,
  input  logic        rst,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        ctrl_enable,
  output logic [7:0]  thresh,
  output logic        config_write,
  input  logic        config_pending,
  input  logic        core_in_reset,
  input  logic [31:0] frames,
  input  logic [31:0] last
);

  localparam logic [9:0] WORD_ID = 10'd0;
  localparam logic [9:0] WORD_CTRL = 10'd1;
  localparam logic [9:0] WORD_THRESH = 10'd2;
  localparam logic [9:0] WORD_STATUS = 10'd3;
  localparam logic [9:0] WORD_FRAMES = 10'd4;
  localparam logic [9:0] WORD_LAST = 10'd5;
  localparam logic [31:0] ID_VALUE = 32'h4741_4452;

  logic        addr_valid;
  logic [11:0] addr;
  logic        write;
  logic [2:0]  size;
  logic [9:0]  word;
  logic        mapped;
  logic        legal;
  logic        stall;
  logic        error_first;
  logic        error_second;
  logic        write_en;

  // address phase, without reset: a transfer that starts while the fabric is in reset is kept
  // and completes after the release
  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      addr_valid <= ahb_hsel & ahb_htrans[1];
      addr <= ahb_haddr;
      write <= ahb_hwrite;
      size <= ahb_hsize;
    end
  end

  // data phase decode
  assign word = addr[11:2];
  assign mapped = word <= WORD_LAST;
  assign legal = mapped && addr[1:0] == 2'b00 && size == 3'b010;

  // a reset that rises in the second error cycle lets that cycle finish
  assign stall = addr_valid & rst & ~error_second;
  assign error_first = addr_valid & ~rst & ~legal & ~error_second;
  assign write_en = addr_valid & ~rst & legal & write;

  always_ff @(posedge hclk) begin
    error_second <= error_first;
  end

  assign ahb_hreadyout = ~(stall | error_first);
  assign ahb_hresp = error_first | error_second;

  // registers
  always_ff @(posedge hclk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
    end else if (write_en && word == WORD_CTRL) begin
      ctrl_enable <= ahb_hwdata[0];
    end
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      thresh <= 8'h10;
    end else if (write_en && word == WORD_THRESH) begin
      thresh <= ahb_hwdata[7:0];
    end
  end

  assign config_write = write_en && (word == WORD_CTRL || word == WORD_THRESH);

  // read data
  always_comb begin
    case (word)
      WORD_ID: ahb_hrdata = ID_VALUE;
      WORD_CTRL: ahb_hrdata = {31'd0, ctrl_enable};
      WORD_THRESH: ahb_hrdata = {24'd0, thresh};
      WORD_STATUS: ahb_hrdata = {30'd0, core_in_reset, config_pending};
      WORD_FRAMES: ahb_hrdata = frames;
      WORD_LAST: ahb_hrdata = last;
      default: ahb_hrdata = 32'd0;
    endcase
  end

endmodule
