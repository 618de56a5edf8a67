module adr_passthru (
  input  logic         clk,
  input  logic [255:0] pt_in,
  output logic [255:0] pt_out
);

  logic [255:0] stage;

  always_ff @(posedge clk) begin
    stage <= pt_in;
    pt_out <= stage;
  end

endmodule
