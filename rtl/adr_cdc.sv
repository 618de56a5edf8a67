module adr_cdc (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        hclk,
  input  logic        fab_rst,
  input  logic        config_write,
  input  logic        ctrl_enable,
  input  logic [7:0]  thresh,
  output logic        config_pending,
  output logic        core_in_reset,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [7:0]  cfg_thresh,
  input  logic        status_event,
  input  logic [63:0] status_word,
  output logic [31:0] frames,
  output logic [31:0] last
);

  logic        fab_rst_seen;
  logic        core_clear;
  logic        fab_clear;
  logic [8:0]  cfg_hold;
  logic        cfg_load;
  logic [63:0] status_hold;
  logic        status_load;

  // each reset as seen by the other domain
  adr_sync2 u_fab_rst_to_core (
    .clk (clk),
    .d   (fab_rst),
    .q   (fab_rst_seen)
  );

  adr_sync2 u_core_rst_to_fab (
    .clk (hclk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  assign core_clear = core_rst | fab_rst_seen;
  assign fab_clear = fab_rst | core_in_reset;

  // configuration, fabric to core
  adr_cdc_handshake #(
    .WIDTH (9)
  ) u_config (
    .src_clk     (hclk),
    .src_clear   (fab_clear),
    .src_update  (config_write),
    .src_word    ({ctrl_enable, thresh}),
    .src_pending (config_pending),
    .hold        (cfg_hold),
    .dst_clk     (clk),
    .dst_clear   (core_clear),
    .dst_load    (cfg_load)
  );

  // A fabric reset, as the core sees it, clears the core's copy of the enable, so that no
  // frame starts until software writes CTRL.enable 1 again; the threshold keeps its copy.
  always_ff @(posedge clk) begin
    if (fab_rst_seen) begin
      cfg_enable <= 1'b0;
    end else if (cfg_load) begin
      cfg_enable <= cfg_hold[8];
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_load) begin
      cfg_thresh <= cfg_hold[7:0];
    end
  end

  // a fabric reset alone leaves the core with its copy of the threshold and its valid flag
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cfg_valid <= 1'b0;
    end else if (cfg_load) begin
      cfg_valid <= 1'b1;
    end
  end

  // status, core to fabric
  adr_cdc_handshake #(
    .WIDTH (64)
  ) u_status (
    .src_clk     (clk),
    .src_clear   (core_clear),
    .src_update  (status_event),
    .src_word    (status_word),
    // verilator lint_off PINCONNECTEMPTY
    .src_pending (),
    // verilator lint_on PINCONNECTEMPTY
    .hold        (status_hold),
    .dst_clk     (hclk),
    .dst_clear   (fab_clear),
    .dst_load    (status_load)
  );

  always_ff @(posedge hclk) begin
    if (fab_rst) begin
      frames <= 32'd0;
      last <= 32'd0;
    end else if (status_load) begin
      frames <= status_hold[31:0];
      last <= status_hold[63:32];
    end
  end

endmodule
