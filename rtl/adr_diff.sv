module adr_diff (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  output logic             done,
  output logic             busy,
  input  logic [7:0]       vec_dx,
  input  logic [7:0]       vec_dy,
  input  logic [7:0]       thr,
  output logic             df_rd_en,
  output logic [3:0]       df_rd_bank,
  output logic [7:0]       df_rd_addr,
  input  logic [127:0]     df_word,
  input  logic             df_word_valid,
  output logic [7:0][7:0]  top_index,
  output logic [7:0][13:0] top_sum
);

  localparam logic [1:0] CENTRE = 2'd0;
  localparam logic [1:0] PLUS = 2'd1;
  localparam logic [1:0] MINUS = 2'd2;
  localparam logic [12:0] CONSUME_START = 13'd8;
  localparam logic [12:0] ALIGN_START = 13'd12;

  // run counter
  logic        running;
  logic [12:0] cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      cycle <= 13'd0;
    end else if (start) begin
      running <= 1'b1;
      cycle <= 13'd0;
    end else if (running) begin
      cycle <= cycle + 13'd1;
      if (done) begin
        running <= 1'b0;
      end
    end
  end

  // rows r + dy and r - dy from columns 64 + dx and 64 - dx
  logic [7:0] plus_base;
  logic [7:0] minus_base;
  logic [7:0] row_shift;

  always_ff @(posedge clk) begin
    if (start) begin
      plus_base <= 8'd64 + vec_dx;
      minus_base <= 8'd64 - vec_dx;
      row_shift <= vec_dy;
    end
  end

  // word schedule of a 32-cycle row
  logic       slot_used;
  logic [1:0] slot_stream;
  logic [3:0] slot_word;

  always_comb begin
    slot_used = 1'b1;
    slot_stream = CENTRE;
    slot_word = 4'd0;
    case (cycle[4:0])
      5'd0: {slot_stream, slot_word} = {PLUS, 4'd0};
      5'd1: {slot_stream, slot_word} = {MINUS, 4'd0};
      5'd2: {slot_stream, slot_word} = {CENTRE, 4'd0};
      5'd4: {slot_stream, slot_word} = {PLUS, 4'd1};
      5'd5: {slot_stream, slot_word} = {MINUS, 4'd1};
      5'd6: {slot_stream, slot_word} = {CENTRE, 4'd1};
      5'd7: {slot_stream, slot_word} = {PLUS, 4'd2};
      5'd8: {slot_stream, slot_word} = {MINUS, 4'd2};
      5'd9: {slot_stream, slot_word} = {CENTRE, 4'd2};
      5'd10: {slot_stream, slot_word} = {PLUS, 4'd3};
      5'd11: {slot_stream, slot_word} = {MINUS, 4'd3};
      5'd12: {slot_stream, slot_word} = {CENTRE, 4'd3};
      5'd14: {slot_stream, slot_word} = {PLUS, 4'd4};
      5'd15: {slot_stream, slot_word} = {MINUS, 4'd4};
      5'd16: {slot_stream, slot_word} = {CENTRE, 4'd4};
      5'd18: {slot_stream, slot_word} = {PLUS, 4'd5};
      5'd19: {slot_stream, slot_word} = {MINUS, 4'd5};
      5'd20: {slot_stream, slot_word} = {CENTRE, 4'd5};
      5'd22: {slot_stream, slot_word} = {PLUS, 4'd6};
      5'd23: {slot_stream, slot_word} = {MINUS, 4'd6};
      5'd24: {slot_stream, slot_word} = {CENTRE, 4'd6};
      5'd26: {slot_stream, slot_word} = {PLUS, 4'd7};
      5'd27: {slot_stream, slot_word} = {MINUS, 4'd7};
      5'd28: {slot_stream, slot_word} = {CENTRE, 4'd7};
      5'd30: {slot_stream, slot_word} = {PLUS, 4'd8};
      5'd31: {slot_stream, slot_word} = {MINUS, 4'd8};
      default: slot_used = 1'b0;
    endcase
  end

  // request for the word, skipped where a row starts on a word boundary and needs only eight
  logic [7:0] request_row;
  logic [3:0] request_word;
  logic       request;

  always_comb begin
    case (slot_stream)
      PLUS: begin
        request_row = 8'd64 + {1'b0, cycle[11:5]} + row_shift;
        request_word = plus_base[7:4] + slot_word;
        request = slot_used & ~((slot_word == 4'd8) & (plus_base[3:0] == 4'd0));
      end
      MINUS: begin
        request_row = 8'd64 + {1'b0, cycle[11:5]} - row_shift;
        request_word = minus_base[7:4] + slot_word;
        request = slot_used & ~((slot_word == 4'd8) & (minus_base[3:0] == 4'd0));
      end
      default: begin
        request_row = 8'd64 + {1'b0, cycle[11:5]};
        request_word = 4'd4 + slot_word;
        request = slot_used;
      end
    endcase
  end

  logic       request_phase;
  logic [1:0] request_stream;

  assign request_phase = running & ~cycle[12];

  always_ff @(posedge clk) begin
    if (rst) begin
      df_rd_en <= 1'b0;
    end else begin
      df_rd_en <= request_phase & request;
    end
  end

  always_ff @(posedge clk) begin
    if (request_phase) begin
      df_rd_bank <= request_row[3:0];
      df_rd_addr <= {request_row[7:4], request_word};
      request_stream <= slot_stream;
    end
  end

  // words arrive three cycles after the request
  logic [2:0] word_valid;
  logic [1:0] word_stream [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 3'd0;
    end else begin
      word_valid <= {word_valid[1:0], df_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    word_stream[0] <= request_stream;
    word_stream[1] <= word_stream[0];
    word_stream[2] <= word_stream[1];
  end

  logic consume_start;
  logic centre_push;
  logic plus_push;
  logic minus_push;

  assign consume_start = running & (cycle == CONSUME_START);
  assign centre_push = word_valid[2] & (word_stream[2] == CENTRE);
  assign plus_push = word_valid[2] & (word_stream[2] == PLUS);
  assign minus_push = word_valid[2] & (word_stream[2] == MINUS);

  logic [31:0] centre_pixels;
  logic [31:0] plus_pixels;
  logic [31:0] minus_pixels;

  adr_diff_stream #(
    .FIXED_LAG (1'b1)
  ) u_centre (
    .clk           (clk),
    .rst           (rst),
    .clear         (start),
    .consume_start (consume_start),
    .lag           (2'd3),
    .offset        (4'd0),
    .short_row     (1'b1),
    .push          (centre_push),
    .push_word     (df_word),
    .pixels        (centre_pixels)
  );

  adr_diff_stream u_plus (
    .clk           (clk),
    .rst           (rst),
    .clear         (start),
    .consume_start (consume_start),
    .lag           (plus_base[3:2]),
    .offset        (plus_base[3:0]),
    .short_row     (plus_base[3:0] == 4'd0),
    .push          (plus_push),
    .push_word     (df_word),
    .pixels        (plus_pixels)
  );

  adr_diff_stream u_minus (
    .clk           (clk),
    .rst           (rst),
    .clear         (start),
    .consume_start (consume_start),
    .lag           (minus_base[3:2]),
    .offset        (minus_base[3:0]),
    .short_row     (minus_base[3:0] == 4'd0),
    .push          (minus_push),
    .push_word     (df_word),
    .pixels        (minus_pixels)
  );

  // aligned pixels of step k = 32 i + t are valid in cycle 13 + k
  logic        align_valid;
  logic [11:0] align_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      align_valid <= 1'b0;
      align_step <= 12'd0;
    end else if (running && (cycle == ALIGN_START)) begin
      align_valid <= 1'b1;
      align_step <= 12'd0;
    end else if (align_valid) begin
      align_step <= align_step + 12'd1;
      if (align_step == 12'd4095) begin
        align_valid <= 1'b0;
      end
    end
  end

  // reference, rounded half up
  logic        ref_valid;
  logic [11:0] ref_step;
  logic [7:0]  ref_pixel [4];
  logic [7:0]  ref_centre [4];
  logic [8:0]  pair_sum [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      pair_sum[q] = 9'(plus_pixels[8*q +: 8]) + 9'(minus_pixels[8*q +: 8]) + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      ref_pixel[q] <= pair_sum[q][8:1];
      ref_centre[q] <= centre_pixels[8*q +: 8];
    end
    ref_step <= align_step;
  end

  // thresholded absolute difference
  logic        error_valid;
  logic [11:0] error_step;
  logic [7:0]  error_value [4];
  logic [7:0]  difference [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      difference[q] = (ref_centre[q] > ref_pixel[q]) ? ref_centre[q] - ref_pixel[q] : ref_pixel[q] - ref_centre[q];
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      error_value[q] <= (difference[q] > thr) ? difference[q] : 8'd0;
    end
    error_step <= ref_step;
  end

  // four pixels summed
  logic        quad_valid;
  logic [11:0] quad_step;
  logic [9:0]  quad_sum;

  always_ff @(posedge clk) begin
    quad_sum <= 10'(error_value[0]) + 10'(error_value[1]) + 10'(error_value[2]) + 10'(error_value[3]);
    quad_step <= error_step;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_valid <= 1'b0;
      error_valid <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      ref_valid <= align_valid;
      error_valid <= ref_valid;
      quad_valid <= error_valid;
    end
  end

  // block sums of one block row, turned every two cycles
  logic [13:0] block_ring [16];
  logic [13:0] block_next;
  logic        block_first;
  logic        block_turn;
  logic        block_final;

  assign block_first = (quad_step[7:5] == 3'd0) & ~quad_step[0];
  assign block_turn = quad_step[0];
  assign block_final = (quad_step[7:5] == 3'd7) & quad_step[0];
  assign block_next = block_first ? 14'(quad_sum) : block_ring[0] + 14'(quad_sum);

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      if (block_turn) begin
        for (int b = 0; b < 15; b++) begin
          block_ring[b] <= block_ring[b + 1];
        end
        block_ring[15] <= block_next;
      end else begin
        block_ring[0] <= block_next;
      end
    end
  end

  logic        block_valid;
  logic [13:0] block_sum;
  logic [7:0]  block_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= quad_valid & block_final;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid && block_final) begin
      block_sum <= block_next;
      block_index <= {quad_step[11:8], quad_step[4:1]};
    end
  end

  adr_diff_top8 u_top8 (
    .clk       (clk),
    .rst       (rst),
    .clear     (start),
    .in_valid  (block_valid),
    .in_sum    (block_sum),
    .in_index  (block_index),
    .top_index (top_index),
    .top_sum   (top_sum)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= block_valid & (block_index == 8'd255);
    end
  end

  assign busy = running;

  // assertions hold from the first reset on
  logic reset_seen;

  adr_reset_seen u_reset_seen (
    .clk  (clk),
    .rst  (rst),
    .seen (reset_seen)
  );

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (word_valid[2] == df_word_valid)
        else $error("word stream valid differs from the requests made");
    end
  end

endmodule
