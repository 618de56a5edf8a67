module adr_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         tready_q,
  input  logic         accept_en,
  output logic         frame_start,
  output logic         frame_done,
  output logic         frame_error,
  output logic         busy,
  output logic [15:0]  bank_wr_en,
  output logic [7:0]   bank_wr_addr,
  output logic [127:0] bank_wr_data,
  output logic         tbank_wr_en,
  output logic [6:0]   tbank_wr_addr,
  output logic [63:0]  tbank_wr_data,
  output logic         pbuf_row_wr_en,
  output logic [7:0]   pbuf_row_wr_addr,
  output logic [31:0]  pbuf_row_wr_data,
  output logic [23:0]  pix_sum,
  output logic [17:0]  tmpl_sum,
  output logic [36:0]  tmpl_dt
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] FRAME = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;
  localparam logic [7:0] TMPL_FIRST_ROW = 8'd112;
  localparam logic [7:0] TMPL_LAST_ROW = 8'd143;

  logic [1:0]  state;
  logic [11:0] beat;
  logic        accept;
  logic        write_beat;
  logic        last_beat;
  logic        good_end;
  logic [7:0]  row;
  logic        tmpl_row;
  logic [4:0]  tmpl_row_index;

  assign accept = s_axis_tvalid & tready_q;
  assign write_beat = accept & ((state == IDLE) | (state == FRAME));
  assign last_beat = (beat == 12'd4095);
  assign good_end = write_beat & s_axis_tlast & last_beat;
  assign row = beat[11:4];
  assign tmpl_row = (row >= TMPL_FIRST_ROW) & (row <= TMPL_LAST_ROW);
  assign tmpl_row_index = 5'(row - TMPL_FIRST_ROW);

  // framing
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      beat <= 12'd0;
      tready_q <= 1'b0;
      frame_start <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      frame_error <= 1'b0;
      case (state)
        IDLE: begin
          tready_q <= accept_en;
          if (accept) begin
            frame_start <= 1'b1;
            if (s_axis_tlast) begin
              frame_error <= 1'b1;
            end else begin
              state <= FRAME;
              beat <= 12'd1;
              tready_q <= 1'b1;
            end
          end
        end
        FRAME: begin
          if (accept) begin
            beat <= beat + 12'd1;
            if (s_axis_tlast && last_beat) begin
              state <= DRAIN;
              beat <= 12'd0;
              tready_q <= 1'b0;
            end else if (s_axis_tlast) begin
              state <= IDLE;
              beat <= 12'd0;
              tready_q <= accept_en;
              frame_error <= 1'b1;
            end else if (last_beat) begin
              state <= DISCARD;
              beat <= 12'd0;
              frame_error <= 1'b1;
            end
          end
        end
        DISCARD: begin
          if (accept && s_axis_tlast) begin
            state <= IDLE;
            tready_q <= accept_en;
          end
        end
        default: begin
          if (frame_done) begin
            state <= IDLE;
            tready_q <= accept_en;
          end
        end
      endcase
    end
  end

  // bank write
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wr_en <= 16'd0;
    end else if (write_beat) begin
      bank_wr_en <= 16'd1 << row[3:0];
    end else begin
      bank_wr_en <= 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      bank_wr_addr <= {row[7:4], beat[3:0]};
      bank_wr_data <= s_axis_tdata;
    end
  end

  // row sums
  // The sums start from the beat as registered for the bank write, one cycle after the port, so
  // that no adder stands between the frame stream's input delay and a register (plan, section
  // Speed grade 1.5 GHz, frame input).
  logic       sum0_valid;
  logic       sum0_first;
  logic       sum0_last;
  logic       sum0_end;
  logic [7:0] sum0_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum0_valid <= 1'b0;
      sum0_end <= 1'b0;
    end else begin
      sum0_valid <= write_beat;
      sum0_end <= good_end;
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat) begin
      sum0_first <= (beat[3:0] == 4'd0);
      sum0_last <= (beat[3:0] == 4'd15);
      sum0_row <= row;
    end
  end

  logic       sum1_valid;
  logic       sum1_first;
  logic       sum1_last;
  logic       sum1_end;
  logic [7:0] sum1_row;
  logic [9:0] sum1_quad [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      sum1_valid <= 1'b0;
      sum1_end <= 1'b0;
    end else begin
      sum1_valid <= sum0_valid;
      sum1_end <= sum0_end;
    end
  end

  always_ff @(posedge clk) begin
    if (sum0_valid) begin
      sum1_first <= sum0_first;
      sum1_last <= sum0_last;
      sum1_row <= sum0_row;
      for (int g = 0; g < 4; g++) begin
        sum1_quad[g] <= 10'(bank_wr_data[32*g +: 8])
                      + 10'(bank_wr_data[32*g + 8 +: 8])
                      + 10'(bank_wr_data[32*g + 16 +: 8])
                      + 10'(bank_wr_data[32*g + 24 +: 8]);
      end
    end
  end

  logic        sum2_valid;
  logic        sum2_first;
  logic        sum2_last;
  logic        sum2_end;
  logic [7:0]  sum2_row;
  logic [11:0] sum2_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum2_valid <= 1'b0;
      sum2_end <= 1'b0;
    end else begin
      sum2_valid <= sum1_valid;
      sum2_end <= sum1_end;
    end
  end

  always_ff @(posedge clk) begin
    if (sum1_valid) begin
      sum2_first <= sum1_first;
      sum2_last <= sum1_last;
      sum2_row <= sum1_row;
      sum2_beat <= 12'(sum1_quad[0]) + 12'(sum1_quad[1]) + 12'(sum1_quad[2]) + 12'(sum1_quad[3]);
    end
  end

  logic [15:0] row_acc;
  logic [15:0] row_acc_next;
  logic        sum3_end;
  logic        sum4_end;

  assign row_acc_next = sum2_first ? 16'(sum2_beat) : row_acc + 16'(sum2_beat);

  always_ff @(posedge clk) begin
    if (sum2_valid) begin
      row_acc <= row_acc_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pbuf_row_wr_en <= 1'b0;
      sum3_end <= 1'b0;
      sum4_end <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      pbuf_row_wr_en <= sum2_valid & sum2_last;
      sum3_end <= sum2_end;
      sum4_end <= sum3_end;
      frame_done <= sum4_end;
    end
  end

  always_ff @(posedge clk) begin
    if (sum2_valid && sum2_last) begin
      pbuf_row_wr_addr <= sum2_row;
      pbuf_row_wr_data <= {16'd0, row_acc_next};
    end
  end

  // frame sum, loaded with row 0
  always_ff @(posedge clk) begin
    if (pbuf_row_wr_en) begin
      if (pbuf_row_wr_addr == 8'd0) begin
        pix_sum <= 24'(pbuf_row_wr_data[15:0]);
      end else begin
        pix_sum <= pix_sum + 24'(pbuf_row_wr_data[15:0]);
      end
    end
  end

  // template copy, four pixels a step
  logic [255:0] tmpl_buf;
  logic [3:0]   drain_step;
  logic         draining;
  logic [4:0]   drain_row;

  assign draining = drain_step[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_step <= 4'd0;
    end else if (write_beat && tmpl_row && (beat[3:0] == 4'd8)) begin
      drain_step <= 4'd8;
    end else if (draining) begin
      drain_step <= (drain_step[2:0] == 3'd7) ? 4'd0 : drain_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_beat && tmpl_row && (beat[3:0] == 4'd7)) begin
      tmpl_buf[127:0] <= s_axis_tdata;
    end else if (write_beat && tmpl_row && (beat[3:0] == 4'd8)) begin
      tmpl_buf[255:128] <= s_axis_tdata;
      drain_row <= tmpl_row_index;
    end else if (draining) begin
      tmpl_buf <= {32'd0, tmpl_buf[255:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tbank_wr_en <= 1'b0;
    end else begin
      tbank_wr_en <= draining & ~drain_step[0];
    end
  end

  always_ff @(posedge clk) begin
    if (draining && !drain_step[0]) begin
      tbank_wr_addr <= {drain_row, drain_step[2:1]};
      tbank_wr_data <= tmpl_buf[63:0];
    end
  end

  // template sums
  logic        sq1_valid;
  logic        sq1_first;
  logic        sq1_last;
  logic [15:0] sq1_square [4];
  logic [9:0]  sq1_pixels;
  logic        sq2_valid;
  logic        sq2_first;
  logic        sq2_last;
  logic [17:0] sq2_squares;
  logic [9:0]  sq2_pixels;
  logic [25:0] tmpl_sq_sum;
  logic        tmpl_complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      sq1_valid <= 1'b0;
      sq2_valid <= 1'b0;
      tmpl_complete <= 1'b0;
    end else begin
      sq1_valid <= draining;
      sq2_valid <= sq1_valid;
      tmpl_complete <= sq2_valid & sq2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (draining) begin
      sq1_first <= (drain_row == 5'd0) & (drain_step[2:0] == 3'd0);
      sq1_last <= (drain_row == 5'd31) & (drain_step[2:0] == 3'd7);
      for (int k = 0; k < 4; k++) begin
        sq1_square[k] <= tmpl_buf[8*k +: 8] * tmpl_buf[8*k +: 8];
      end
      sq1_pixels <= 10'(tmpl_buf[7:0]) + 10'(tmpl_buf[15:8]) + 10'(tmpl_buf[23:16]) + 10'(tmpl_buf[31:24]);
    end
  end

  always_ff @(posedge clk) begin
    if (sq1_valid) begin
      sq2_first <= sq1_first;
      sq2_last <= sq1_last;
      sq2_squares <= 18'(sq1_square[0]) + 18'(sq1_square[1]) + 18'(sq1_square[2]) + 18'(sq1_square[3]);
      sq2_pixels <= sq1_pixels;
    end
  end

  always_ff @(posedge clk) begin
    if (sq2_valid) begin
      if (sq2_first) begin
        tmpl_sum <= 18'(sq2_pixels);
        tmpl_sq_sum <= 26'(sq2_squares);
      end else begin
        tmpl_sum <= tmpl_sum + 18'(sq2_pixels);
        tmpl_sq_sum <= tmpl_sq_sum + 26'(sq2_squares);
      end
    end
  end

  // dt, with st squared by shift and add
  logic [4:0]  mul_step;
  logic        mul_run;
  logic [17:0] mul_bits;
  logic [35:0] mul_prod;
  logic        dt_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      mul_run <= 1'b0;
      mul_step <= 5'd0;
      dt_load <= 1'b0;
    end else begin
      dt_load <= mul_run & (mul_step == 5'd17);
      if (tmpl_complete) begin
        mul_run <= 1'b1;
        mul_step <= 5'd0;
      end else if (mul_run) begin
        mul_step <= mul_step + 5'd1;
        if (mul_step == 5'd17) begin
          mul_run <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tmpl_complete) begin
      mul_bits <= tmpl_sum;
      mul_prod <= 36'd0;
    end else if (mul_run) begin
      mul_bits <= {mul_bits[16:0], 1'b0};
      mul_prod <= {mul_prod[34:0], 1'b0} + (mul_bits[17] ? 36'(tmpl_sum) : 36'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (dt_load) begin
      tmpl_dt <= {1'b0, tmpl_sq_sum, 10'd0} - {1'b0, mul_prod};
    end
  end

  assign busy = (state != IDLE) | tready_q | frame_start | frame_error | frame_done
              | sum0_valid | sum1_valid | sum2_valid | pbuf_row_wr_en | sum3_end | sum4_end
              | draining | tbank_wr_en | sq1_valid | sq2_valid | tmpl_complete | mul_run | dt_load;

  // assertions hold from the first reset on
  logic reset_seen;

  adr_reset_seen u_reset_seen (
    .clk  (clk),
    .rst  (rst),
    .seen (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst && reset_seen && frame_done) begin
      assert (!mul_run && !dt_load && !tmpl_complete && !draining)
        else $error("frame done before the template statistics");
    end
  end

endmodule
