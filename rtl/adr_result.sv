module adr_result (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst,
  input  logic             result_load,
  input  logic [7:0]       vec_dx,
  input  logic [7:0]       vec_dy,
  input  logic [5:0]       px,
  input  logic [5:0]       py,
  input  logic             flat_template,
  input  logic             none_ranked,
  input  logic [7:0][7:0]  top_index,
  input  logic [7:0][13:0] top_sum,
  output logic [63:0]      m_axis_tdata,
  output logic             m_axis_tlast,
  output logic             tvalid_q,
  input  logic             m_axis_tready,
  output logic             result_full,
  output logic [15:0]      frame_number
);

  logic [3:0]  beat;
  logic [21:0] rank_word [8];
  logic        advance;
  logic [63:0] header;

  assign advance = tvalid_q & m_axis_tready;
  assign result_full = tvalid_q;

  assign header[7:0] = vec_dx;
  assign header[15:8] = vec_dy;
  assign header[21:16] = px;
  assign header[23:22] = 2'b00;
  assign header[29:24] = py;
  assign header[30] = flat_template;
  assign header[31] = none_ranked;
  assign header[47:32] = frame_number;
  assign header[62:48] = 15'd0;
  assign header[63] = 1'b1;

  // beat sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      tvalid_q <= 1'b0;
      m_axis_tlast <= 1'b0;
      beat <= 4'd0;
      frame_number <= 16'd0;
    end else if (result_load) begin
      tvalid_q <= 1'b1;
      m_axis_tlast <= 1'b0;
      beat <= 4'd0;
      frame_number <= frame_number + 16'd1;
    end else if (advance) begin
      if (m_axis_tlast) begin
        tvalid_q <= 1'b0;
      end
      m_axis_tlast <= (beat == 4'd7);
      beat <= beat + 4'd1;
    end
  end

  // beat data, shifted out rank by rank
  // The data registers are clocked only in the cycles where they load or shift, and scan
  // shift holds their gate open. They have no reset, so the gate needs no term for one.
  logic data_en;
  logic data_clk;

  assign data_en = result_load | advance;

  adr_clkgate u_data_gate (
    .clk  (clk),
    .en   (data_en),
    .se   (scan_en),
    .gclk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (result_load) begin
      m_axis_tdata <= header;
      for (int k = 0; k < 8; k++) begin
        rank_word[k] <= {top_sum[k], top_index[k]};
      end
    end else begin
      m_axis_tdata <= {42'd0, rank_word[0]};
      for (int k = 0; k < 7; k++) begin
        rank_word[k] <= rank_word[k + 1];
      end
    end
  end

  // assertions hold from the first reset on
  logic reset_seen;

  adr_reset_seen u_reset_seen (
    .clk  (clk),
    .rst  (rst),
    .seen (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst && reset_seen && result_load) begin
      assert (!tvalid_q)
        else $error("result loaded while the previous one is still being sent");
    end
  end

endmodule
