module adr_pbuf (
  input  logic         clk,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [31:0]  wr_data,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [31:0]  rd_data
);

  logic         ram_ce;
  logic [7:0]   ram_addr;
  logic [31:0]  ram_rd_out;
  logic         rd_pending;

  assign ram_ce = wr_en | rd_en;
  assign ram_addr = wr_en ? wr_addr : rd_addr;

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (wr_en),
    .addr_in (ram_addr),
    .wd_in   (wr_data),
    .rd_out  (ram_rd_out)
  );

  // the macro output is unknown after a cycle without a read, so the register loads only after one
  always_ff @(posedge clk) begin
    rd_pending <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (rd_pending) begin
      rd_data <= ram_rd_out;
    end
  end

endmodule
