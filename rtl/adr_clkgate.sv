module adr_clkgate (
  input  logic clk,
  input  logic en,
  input  logic se,
  output logic gclk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (en),
    .SE   (se),
    .GCLK (gclk)
  );

endmodule
