module adr_period_projection (
  input  logic        clk,
  input  logic [15:0] mean,
  input  logic        data_valid,
  input  logic [15:0] data,
  input  logic        op_valid,
  input  logic [3:0]  op_pass,
  input  logic [3:0]  acc_en,
  input  logic [3:0]  acc_first,
  input  logic        cand_load,
  input  logic [1:0]  cand_index,
  input  logic [5:0]  cand_lag,
  input  logic        cand_first,
  input  logic        compare,
  output logic [5:0]  best_lag
);

  // d[k] = P[k] - m and the 47 values before it
  logic signed [16:0]       deviation;
  logic [46:0][16:0]        history;
  logic [3:0][16:0]         lag_taps;
  logic signed [16:0]       op_a;
  logic [3:0][16:0]         op_b;
  logic signed [41:0]       acc [4];

  always_ff @(posedge clk) begin
    if (data_valid) begin
      deviation <= {1'b0, data} - {1'b0, mean};
      history <= {history[45:0], deviation};
    end
  end

  // taps for lags 8 + 4q to 11 + 4q
  always_comb begin
    case (op_pass)
      4'd1: lag_taps = history[14:11];
      4'd2: lag_taps = history[18:15];
      4'd3: lag_taps = history[22:19];
      4'd4: lag_taps = history[26:23];
      4'd5: lag_taps = history[30:27];
      4'd6: lag_taps = history[34:31];
      4'd7: lag_taps = history[38:35];
      4'd8: lag_taps = history[42:39];
      4'd9: lag_taps = history[46:43];
      default: lag_taps = history[10:7];
    endcase
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      op_a <= deviation;
      op_b <= lag_taps;
    end
  end

  for (genvar u = 0; u < 4; u++) begin : g_mac
    adr_period_mac u_mac (
      .clk       (clk),
      .op_a      (op_a),
      .op_b      (op_b[u]),
      .acc_en    (acc_en[u]),
      .acc_first (acc_first[u]),
      .acc       (acc[u])
    );
  end

  // largest sum wins, lags compared in increasing order so ties keep the smaller lag
  logic signed [41:0] cand;
  logic [5:0]         cand_lag_q;
  logic               cand_first_q;
  logic signed [41:0] best;

  always_ff @(posedge clk) begin
    if (cand_load) begin
      cand <= acc[cand_index];
      cand_lag_q <= cand_lag;
      cand_first_q <= cand_first;
    end
  end

  always_ff @(posedge clk) begin
    if (compare && (cand_first_q || (cand > best))) begin
      best <= cand;
      best_lag <= cand_lag_q;
    end
  end

endmodule
