module adr_period (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  output logic        done,
  output logic        busy,
  output logic        pbuf_row_rd_en,
  output logic [7:0]  pbuf_row_rd_addr,
  input  logic [31:0] pbuf_row_rd_data,
  output logic        pbuf_col_rd_en,
  output logic [7:0]  pbuf_col_rd_addr,
  input  logic [31:0] pbuf_col_rd_data,
  // the low byte is dropped: the mean is S >> 8
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0] pix_sum,
  // verilator lint_on UNUSEDSIGNAL
  output logic [5:0]  px,
  output logic [5:0]  py
);

  localparam logic [3:0] LAST_PASS = 4'd9;

  // ten passes over both buffers, four lags a pass
  logic       reading;
  logic [3:0] read_pass;
  logic [7:0] read_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_pass <= 4'd0;
      read_index <= 8'd0;
    end else if (start) begin
      reading <= 1'b1;
      read_pass <= 4'd0;
      read_index <= 8'd0;
    end else if (reading) begin
      read_index <= read_index + 8'd1;
      if (read_index == 8'd255) begin
        read_pass <= read_pass + 4'd1;
        if (read_pass == LAST_PASS) begin
          reading <= 1'b0;
        end
      end
    end
  end

  logic       request_valid;
  logic [7:0] request_index;
  logic [3:0] request_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      request_index <= read_index;
      request_pass <= read_pass;
    end
  end

  assign pbuf_row_rd_en = request_valid;
  assign pbuf_row_rd_addr = request_index;
  assign pbuf_col_rd_en = request_valid;
  assign pbuf_col_rd_addr = request_index;

  // request tags
  logic       tag1_valid;
  logic [7:0] tag1_index;
  logic [3:0] tag1_pass;
  logic       data_valid;
  logic [7:0] data_index;
  logic [3:0] data_pass;
  logic       op_valid;
  logic [7:0] op_index;
  logic [3:0] op_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag1_valid <= 1'b0;
      data_valid <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      tag1_valid <= request_valid;
      data_valid <= tag1_valid;
      op_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_index <= request_index;
    tag1_pass <= request_pass;
    data_index <= tag1_index;
    data_pass <= tag1_pass;
    op_index <= data_index;
    op_pass <= data_pass;
  end

  // lag t = 8 + 4q + u adds the terms k >= t and loads on the first, and
  // its flags meet the products three cycles after the operands
  logic [7:0] op_lag [4];
  logic [3:0] op_en;
  logic [3:0] op_first;
  logic [3:0] acc_en [3];
  logic [3:0] acc_first [3];

  always_comb begin
    for (int u = 0; u < 4; u++) begin
      op_lag[u] = 8'd8 + {2'd0, op_pass, 2'd0} + 8'(u);
      op_en[u] = op_valid & (op_index >= op_lag[u]);
      op_first[u] = (op_index == op_lag[u]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_en[0] <= 4'd0;
      acc_en[1] <= 4'd0;
      acc_en[2] <= 4'd0;
    end else begin
      acc_en[0] <= op_en;
      acc_en[1] <= acc_en[0];
      acc_en[2] <= acc_en[1];
    end
  end

  always_ff @(posedge clk) begin
    acc_first[0] <= op_first;
    acc_first[1] <= acc_first[0];
    acc_first[2] <= acc_first[1];
  end

  logic       cand_load;
  logic [1:0] cand_index;
  logic [5:0] cand_lag;
  logic       cand_first;
  logic       compare;
  logic [5:0] row_best_lag;
  logic [5:0] col_best_lag;

  adr_period_projection u_row (
    .clk        (clk),
    .mean       (pix_sum[23:8]),
    .data_valid (data_valid),
    .data       (pbuf_row_rd_data[15:0]),
    .op_valid   (op_valid),
    .op_pass    (op_pass),
    .acc_en     (acc_en[2]),
    .acc_first  (acc_first[2]),
    .cand_load  (cand_load),
    .cand_index (cand_index),
    .cand_lag   (cand_lag),
    .cand_first (cand_first),
    .compare    (compare),
    .best_lag   (row_best_lag)
  );

  adr_period_projection u_col (
    .clk        (clk),
    .mean       (pix_sum[23:8]),
    .data_valid (data_valid),
    .data       (pbuf_col_rd_data[15:0]),
    .op_valid   (op_valid),
    .op_pass    (op_pass),
    .acc_en     (acc_en[2]),
    .acc_first  (acc_first[2]),
    .cand_load  (cand_load),
    .cand_index (cand_index),
    .cand_lag   (cand_lag),
    .cand_first (cand_first),
    .compare    (compare),
    .best_lag   (col_best_lag)
  );

  // end of a pass reaches the accumulators three cycles after the operands
  logic [2:0] pass_end;
  logic [3:0] pass_end_pass [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_end <= 3'd0;
    end else begin
      pass_end <= {pass_end[1:0], op_valid & (op_index == 8'd255)};
    end
  end

  always_ff @(posedge clk) begin
    pass_end_pass[0] <= op_pass;
    pass_end_pass[1] <= pass_end_pass[0];
    pass_end_pass[2] <= pass_end_pass[1];
  end

  // compare the pass's four sums with the best, one a cycle
  logic       comparing;
  logic [1:0] compare_step;
  logic [3:0] compare_pass;

  always_ff @(posedge clk) begin
    if (rst) begin
      comparing <= 1'b0;
      compare_step <= 2'd0;
    end else if (pass_end[2]) begin
      comparing <= 1'b1;
      compare_step <= 2'd0;
      compare_pass <= pass_end_pass[2];
    end else if (comparing) begin
      compare_step <= compare_step + 2'd1;
      if (compare_step == 2'd3) begin
        comparing <= 1'b0;
      end
    end
  end

  assign cand_load = comparing;
  assign cand_index = compare_step;
  assign cand_lag = 6'd8 + {compare_pass, 2'd0} + {4'd0, compare_step};
  assign cand_first = (compare_pass == 4'd0) & (compare_step == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      compare <= 1'b0;
    end else begin
      compare <= cand_load;
    end
  end

  logic [1:0] finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      finish <= 2'd0;
      done <= 1'b0;
    end else begin
      finish <= {finish[0], comparing & (compare_step == 2'd3) & (compare_pass == LAST_PASS)};
      done <= finish[1];
    end
  end

  always_ff @(posedge clk) begin
    if (finish[1]) begin
      px <= col_best_lag;
      py <= row_best_lag;
    end
  end

  assign busy = reading | request_valid | tag1_valid | data_valid | op_valid
              | ((acc_en[0] | acc_en[1] | acc_en[2]) != 4'd0) | (pass_end != 3'd0)
              | comparing | compare | (finish != 2'd0) | done;

  // assertions hold from the first reset on
  logic reset_seen;

  adr_reset_seen u_reset_seen (
    .clk  (clk),
    .rst  (rst),
    .seen (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst && reset_seen && data_valid) begin
      assert ((pbuf_row_rd_data[31:16] == 16'd0) && (pbuf_col_rd_data[31:16] == 16'd0))
        else $error("projection word with upper bits set");
    end
  end

endmodule
