module adr_corrseq #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             corr_start,
  output logic             corr_busy,
  output logic             corr_done,
  input  logic [5:0]       px,
  input  logic [5:0]       py,

  output logic             seq_active,
  output logic             rd_req,
  output logic [7:0]       rd_row,
  output logic [3:0]       rd_word,
  output logic [4:0]       rd_count,
  output logic             win_load,
  output logic             win_prev_cur,
  output logic             win_prev_in,
  output logic [3:0][2:0]  pix_sel,
  output logic             tmpl_half,
  output logic [1:0]       tmpl_rot,

  output logic             tb_rd_en,
  output logic [6:0]       tb_rd_addr,

  output logic             lane_first,
  output logic             lane_last,
  output logic [LANES-1:0] lane_clk_en,

  output logic             batch_valid,
  output logic [2:0]       batch_pass,
  output logic [4:0]       batch_step,
  input  logic             score_busy
);

  localparam int PASSES = (32 + LANES - 1) / LANES;
  localparam logic [2:0] LAST_PASS = 3'(PASSES - 1);
  localparam logic [5:0] LANE_STEP = 6'(LANES);
  localparam logic [4:0] LANE_COUNT = 5'(LANES);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    TAIL,
    WAIT
  } state_t;

  state_t state;
  logic [2:0] cycle;

  // group descriptors: the one being consumed and the one being fetched ahead
  logic       current_valid;
  logic [2:0] current_pass;
  logic [4:0] current_step;
  logic [4:0] current_row;
  logic [7:0] current_base;
  logic [7:0] current_column;
  logic [4:0] current_lanes;

  logic       next_valid;
  logic [2:0] next_pass;
  logic [4:0] next_step;
  logic [4:0] next_row;
  logic [7:0] next_base;
  logic [7:0] next_column;
  logic [4:0] next_lanes;
  logic [5:0] next_offset;

  logic [5:0] pass_offset;
  logic [5:0] rows_left;
  logic [4:0] pass_lanes;
  logic [7:0] pass_base;

  logic       group_end;
  logic [1:0] current_chunk;
  logic [1:0] current_phase;
  logic [1:0] next_chunk;
  logic [3:0] current_word;
  logic [3:0] next_word;

  logic       read_current_word1;
  logic       read_current_word2;
  logic       read_next_word0;
  logic       read_next_word1;
  logic       word_switch;
  logic [1:0] pix_chunk;
  logic [3:0][2:0] pix_sel_next;

  logic [LANES-1:0] lane_active;
  logic [LANES-1:0] lane_active_d1;
  logic [LANES-1:0] lane_active_d2;
  logic [LANES-1:0] lane_active_d3;
  logic [LANES-1:0] lane_active_d4;
  logic [LANES-1:0] lane_active_d5;

  logic       first_d1;
  logic       first_d2;
  logic       last_d1;
  logic       last_d2;
  logic [5:0] batch_pipe;

  assign group_end = (cycle == 3'd7);
  assign current_chunk = current_column[3:2];
  assign current_phase = current_column[1:0];
  assign next_chunk = next_column[3:2];
  assign current_word = current_column[7:4];
  assign next_word = next_column[7:4];

  // next pass
  assign pass_offset = next_offset + LANE_STEP;
  assign rows_left = 6'd32 - pass_offset;
  assign pass_lanes = (rows_left < 6'(LANES)) ? rows_left[4:0] : LANE_COUNT;
  assign pass_base = 8'd96 + {2'b00, py} + {2'b00, pass_offset};

  // control FSM
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      cycle <= 3'd0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      corr_done <= 1'b0;
      corr_busy <= 1'b0;
      seq_active <= 1'b0;
    end else begin
      corr_done <= 1'b0;
      case (state)
        IDLE: begin
          if (corr_start) begin
            state <= RUN;
            corr_busy <= 1'b1;
            seq_active <= 1'b1;
            cycle <= 3'd0;
            current_valid <= 1'b0;
            next_valid <= 1'b1;
          end
        end
        RUN: begin
          cycle <= cycle + 3'd1;
          if (group_end) begin
            current_valid <= next_valid;
            if (next_row == 5'd31 && next_step == 5'd31 && next_pass == LAST_PASS) begin
              next_valid <= 1'b0;
            end
            if (!next_valid) begin
              state <= TAIL;
            end
          end
        end
        TAIL: begin
          if (batch_pipe == 6'd0 && lane_active_d5 == '0) begin
            state <= WAIT;
            seq_active <= 1'b0;
          end
        end
        WAIT: begin
          if (!score_busy && !corr_done) begin
            state <= IDLE;
            corr_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      if (corr_done) begin
        corr_busy <= 1'b0;
      end
    end
  end

  // loop counters, no reset: loaded at corr_start before any use
  always_ff @(posedge clk) begin
    if (state == IDLE && corr_start) begin
      next_pass <= 3'd0;
      next_step <= 5'd0;
      next_row <= 5'd0;
      next_offset <= 6'd0;
      next_base <= 8'd96 + {2'b00, py};
      next_column <= 8'd96 + {2'b00, px};
      next_lanes <= LANE_COUNT;
    end else if (state == RUN && group_end) begin
      current_pass <= next_pass;
      current_step <= next_step;
      current_row <= next_row;
      current_base <= next_base;
      current_column <= next_column;
      current_lanes <= next_lanes;
      if (next_row != 5'd31) begin
        next_row <= next_row + 5'd1;
        next_base <= next_base + 8'd1;
      end else if (next_step != 5'd31) begin
        next_row <= 5'd0;
        next_step <= next_step + 5'd1;
        next_base <= next_base - 8'd31;
        next_column <= next_column + 8'd1;
      end else begin
        next_row <= 5'd0;
        next_step <= 5'd0;
        next_pass <= next_pass + 3'd1;
        next_offset <= pass_offset;
        next_base <= pass_base;
        next_column <= 8'd96 + {2'b00, px};
        next_lanes <= pass_lanes;
      end
    end
  end

  // bank reads: three words a group, timed by the column phase so that the
  // lanes' one-word window is always fed from the wrappers' held data
  assign read_current_word1 = current_valid && current_chunk == 2'd0 && cycle == 3'd0;
  assign read_current_word2 = current_valid && cycle == 3'd4 - {1'b0, current_chunk};
  assign read_next_word0 = next_valid && ((next_chunk != 2'd3 && cycle == 3'd5) || (next_chunk == 2'd3 && cycle == 3'd4));
  assign read_next_word1 = next_valid && next_chunk != 2'd0 && cycle == 3'(4'd8 - {2'b00, next_chunk});

  // window loads at the chunk where the consumed word changes
  assign word_switch = current_valid && ((current_chunk != 2'd3 && cycle == 3'd2 - {1'b0, current_chunk}) || cycle == 3'd6 - {1'b0, current_chunk});

  assign pix_chunk = current_chunk + cycle[1:0];

  // byte m < phase comes from the next chunk, the others from this chunk or the saved one
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (2'(m) < current_phase) begin
        pix_sel_next[m] = {1'b0, pix_chunk + 2'd1};
      end else if (pix_chunk == 2'd3) begin
        pix_sel_next[m] = 3'd4;
      end else begin
        pix_sel_next[m] = {1'b0, pix_chunk};
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_active[l] = (state == RUN) && current_valid && (5'(l) < current_lanes);
    end
  end

  // network controls, one cycle ahead of the network's own register
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= 1'b0;
      win_load <= 1'b0;
      win_prev_cur <= 1'b0;
      win_prev_in <= 1'b0;
      tb_rd_en <= 1'b0;
    end else begin
      rd_req <= (state == RUN) && (read_current_word1 || read_current_word2 || read_next_word0 || read_next_word1);
      win_load <= (state == RUN) && ((group_end && next_valid) || word_switch);
      win_prev_cur <= (state == RUN) && word_switch;
      win_prev_in <= (state == RUN) && next_valid && next_chunk == 2'd3 && cycle == 3'd6;
      tb_rd_en <= (state == RUN) && ((group_end && next_valid) || (current_valid && cycle[0] && !group_end));
    end
  end

  always_ff @(posedge clk) begin
    if (read_current_word1 || read_current_word2) begin
      rd_row <= current_base;
      rd_count <= current_lanes;
    end else begin
      rd_row <= next_base;
      rd_count <= next_lanes;
    end
    if (read_current_word1) begin
      rd_word <= current_word + 4'd1;
    end else if (read_current_word2) begin
      rd_word <= current_word + 4'd2;
    end else if (read_next_word0) begin
      rd_word <= next_word;
    end else begin
      rd_word <= next_word + 4'd1;
    end
    if (group_end) begin
      tb_rd_addr <= {next_row, 2'd0};
    end else begin
      tb_rd_addr <= {current_row, 2'(cycle[2:1] + 2'd1)};
    end
    pix_sel <= pix_sel_next;
    tmpl_half <= cycle[0];
    tmpl_rot <= current_phase;
  end

  // lane flags, aligned with the network's pixel registers
  always_ff @(posedge clk) begin
    if (rst) begin
      first_d1 <= 1'b0;
      first_d2 <= 1'b0;
      lane_first <= 1'b0;
      last_d1 <= 1'b0;
      last_d2 <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      first_d1 <= (state == RUN) && current_valid && current_row == 5'd0 && cycle == 3'd0;
      first_d2 <= first_d1;
      lane_first <= first_d2;
      last_d1 <= (state == RUN) && current_valid && current_row == 5'd31 && group_end;
      last_d2 <= last_d1;
      lane_last <= last_d2;
    end
  end

  // lane l runs from its first pixel register until its last sum is captured and its flags are flushed
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_active_d1 <= '0;
      lane_active_d2 <= '0;
      lane_active_d3 <= '0;
      lane_active_d4 <= '0;
      lane_active_d5 <= '0;
      lane_clk_en <= '0;
    end else begin
      lane_active_d1 <= lane_active;
      lane_active_d2 <= lane_active_d1;
      lane_active_d3 <= lane_active_d2;
      lane_active_d4 <= lane_active_d3;
      lane_active_d5 <= lane_active_d4;
      lane_clk_en <= lane_active_d2 | lane_active_d3 | lane_active_d4 | lane_active_d5;
    end
  end

  // batch handover: the lanes' sums are final six cycles after the last chunk is chosen
  always_ff @(posedge clk) begin
    if (rst) begin
      batch_pipe <= 6'd0;
    end else begin
      batch_pipe <= {batch_pipe[4:0], (state == RUN) && current_valid && current_row == 5'd31 && group_end};
    end
  end

  assign batch_valid = batch_pipe[5];

  always_ff @(posedge clk) begin
    if (state == RUN && current_valid && current_row == 5'd31 && group_end) begin
      batch_pass <= current_pass;
      batch_step <= current_step;
    end
  end

endmodule
