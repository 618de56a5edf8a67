module adr_diff_top8 (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             in_valid,
  input  logic [13:0]      in_sum,
  input  logic [7:0]       in_index,
  output logic [7:0][7:0]  top_index,
  output logic [7:0][13:0] top_sum
);

  // blocks arrive in increasing index order, so an equal sum stays behind the entries it ties with
  logic [7:0] filled;
  logic [7:0] beaten;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      beaten[k] = ~filled[k] | (in_sum > top_sum[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      filled <= 8'd0;
    end else if (in_valid) begin
      filled <= {filled[6:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (beaten[0]) begin
        top_sum[0] <= in_sum;
        top_index[0] <= in_index;
      end
      for (int k = 1; k < 8; k++) begin
        if (beaten[k - 1]) begin
          top_sum[k] <= top_sum[k - 1];
          top_index[k] <= top_index[k - 1];
        end else if (beaten[k]) begin
          top_sum[k] <= in_sum;
          top_index[k] <= in_index;
        end
      end
    end
  end

endmodule
