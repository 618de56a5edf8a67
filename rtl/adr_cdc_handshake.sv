module adr_cdc_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_clear,
  input  logic             src_update,
  input  logic [WIDTH-1:0] src_word,
  output logic             src_pending,
  output logic [WIDTH-1:0] hold,
  input  logic             dst_clk,
  input  logic             dst_clear,
  output logic             dst_load
);

  logic req;
  logic ack;
  logic req_seen;
  logic ack_seen;
  logic dirty;
  logic send;

  // source side
  adr_sync2 u_ack_sync (
    .clk (src_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  assign send = dirty & ~src_clear & (req == ack_seen);
  // the clear counts at once, since dirty only follows it at the next edge
  assign src_pending = dirty | src_clear | (req != ack_seen);

  // a clear marks the word for sending again, so each reset is followed by one transfer
  always_ff @(posedge src_clk) begin
    if (src_clear | src_update) begin
      dirty <= 1'b1;
    end else if (send) begin
      dirty <= 1'b0;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      req <= 1'b0;
    end else if (send) begin
      req <= ~req;
    end
  end

  // the held word has no reset and changes only while no transfer is in flight
  always_ff @(posedge src_clk) begin
    if (send) begin
      hold <= src_word;
    end
  end

  // destination side
  adr_sync2 u_req_sync (
    .clk (dst_clk),
    .d   (req),
    .q   (req_seen)
  );

  assign dst_load = ~dst_clear & (req_seen != ack);

  always_ff @(posedge dst_clk) begin
    if (dst_clear) begin
      ack <= 1'b0;
    end else if (dst_load) begin
      ack <= req_seen;
    end
  end

endmodule
