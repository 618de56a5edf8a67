module adr_rst_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [1:0] sync_n;
  logic       pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_n <= 2'b00;
    end else begin
      sync_n <= {sync_n[0], 1'b1};
    end
  end

  // plain flops, so every reset, gate force and port gate moves on a clock edge
  always_ff @(posedge clk) begin
    pipe <= ~sync_n[1];
    rst <= pipe;
  end

endmodule
