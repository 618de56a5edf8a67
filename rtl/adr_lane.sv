module adr_lane (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] pix,
  input  logic [31:0] tmpl,
  input  logic        first,
  input  logic        last,

  output logic [26:0] sum_tf,
  output logic [17:0] sum_f,
  output logic [26:0] sum_ff
);

  logic [3:0][15:0] prod_tf;
  logic [3:0][15:0] prod_ff;
  logic [9:0]       pix_total;
  logic [17:0]      inc_tf;
  logic [17:0]      inc_ff;
  logic [9:0]       inc_f;
  logic             first_d1;
  logic             first_d2;
  logic             last_d1;
  logic             last_d2;

  logic [26:0]      acc_tf;
  logic [17:0]      acc_f;
  logic [26:0]      acc_ff;
  logic [26:0]      acc_tf_next;
  logic [17:0]      acc_f_next;
  logic [26:0]      acc_ff_next;

  // products
  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      prod_tf[m] <= pix[8*m +: 8] * tmpl[8*m +: 8];
      prod_ff[m] <= pix[8*m +: 8] * pix[8*m +: 8];
    end
    pix_total <= 10'(pix[7:0]) + 10'(pix[15:8]) + 10'(pix[23:16]) + 10'(pix[31:24]);
  end

  // adder trees
  always_ff @(posedge clk) begin
    inc_tf <= (18'(prod_tf[0]) + 18'(prod_tf[1])) + (18'(prod_tf[2]) + 18'(prod_tf[3]));
    inc_ff <= (18'(prod_ff[0]) + 18'(prod_ff[1])) + (18'(prod_ff[2]) + 18'(prod_ff[3]));
    inc_f <= pix_total;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_d1 <= 1'b0;
      first_d2 <= 1'b0;
      last_d1 <= 1'b0;
      last_d2 <= 1'b0;
    end else begin
      first_d1 <= first;
      first_d2 <= first_d1;
      last_d1 <= last;
      last_d2 <= last_d1;
    end
  end

  // accumulators restart on the first step of a candidate
  assign acc_tf_next = first_d2 ? 27'(inc_tf) : acc_tf + 27'(inc_tf);
  assign acc_f_next = first_d2 ? 18'(inc_f) : acc_f + 18'(inc_f);
  assign acc_ff_next = first_d2 ? 27'(inc_ff) : acc_ff + 27'(inc_ff);

  always_ff @(posedge clk) begin
    acc_tf <= acc_tf_next;
    acc_f <= acc_f_next;
    acc_ff <= acc_ff_next;
    if (last_d2) begin
      sum_tf <= acc_tf_next;
      sum_f <= acc_f_next;
      sum_ff <= acc_ff_next;
    end
  end

endmodule
