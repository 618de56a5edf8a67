module adr_reset_seen (
  input  logic clk,
  input  logic rst,
  output logic seen
);

  // For assertions alone: a simulation may start in any state, and the state means nothing
  // until a clock edge has found the reset at 1. Synthesis removes the flag, which no logic
  // reads, so its start value reaches no cell.
  initial seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      seen <= 1'b1;
    end
  end

endmodule
