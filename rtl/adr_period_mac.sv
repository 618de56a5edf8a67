module adr_period_mac (
  input  logic               clk,
  input  logic signed [16:0] op_a,
  input  logic signed [16:0] op_b,
  input  logic               acc_en,
  input  logic               acc_first,
  output logic signed [41:0] acc
);

  // two-stage product, low nine bits of b taken unsigned
  logic signed [9:0]  b_low;
  logic signed [7:0]  b_high;
  logic signed [26:0] part_low;
  logic signed [24:0] part_high;
  logic signed [33:0] part_low_ext;
  logic signed [33:0] part_high_ext;
  logic signed [33:0] product;
  logic signed [41:0] product_ext;

  assign b_low = {1'b0, op_b[8:0]};
  assign b_high = op_b[16:9];

  always_ff @(posedge clk) begin
    part_low <= op_a * b_low;
    part_high <= op_a * b_high;
  end

  assign part_low_ext = 34'(part_low);
  assign part_high_ext = 34'(part_high);

  always_ff @(posedge clk) begin
    product <= part_low_ext + (part_high_ext <<< 9);
  end

  assign product_ext = 42'(product);

  always_ff @(posedge clk) begin
    if (acc_en) begin
      if (acc_first) begin
        acc <= product_ext;
      end else begin
        acc <= acc + product_ext;
      end
    end
  end

endmodule
