module adr_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         wr_en,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  input  logic         rd_en,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic         ram_ce;
  logic [7:0]   ram_addr;
  logic [127:0] ram_rd_out;
  logic         rd_pending;
  logic         rd_clk;

  assign ram_ce = wr_en | rd_en;
  assign ram_addr = wr_en ? wr_addr : rd_addr;

  fakeram_256x128 u_ram (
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

  // The read register is clocked only in the cycles where it loads: its gate opens on the
  // same flag that decides the load, and scan shift holds the gate open. The register has no
  // reset, so the gate needs no term for one.
  adr_clkgate u_rd_gate (
    .clk  (clk),
    .en   (rd_pending),
    .se   (scan_en),
    .gclk (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_data <= ram_rd_out;
  end

endmodule
