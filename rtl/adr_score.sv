module adr_score #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   corr_start,
  input  logic [5:0]             px,
  input  logic [5:0]             py,
  input  logic [17:0]            tmpl_sum,
  input  logic [36:0]            tmpl_dt,

  input  logic                   batch_valid,
  input  logic [2:0]             batch_pass,
  input  logic [4:0]             batch_step,
  input  logic [LANES-1:0][26:0] lane_sum_tf,
  input  logic [LANES-1:0][17:0] lane_sum_f,
  input  logic [LANES-1:0][26:0] lane_sum_ff,

  output logic                   score_busy,
  output logic                   score_clk_en,

  output logic signed [7:0]      vec_dx,
  output logic signed [7:0]      vec_dy,
  output logic                   none_ranked,
  output logic                   flat_template
);

  localparam logic [5:0] LANE_STEP = 6'(LANES);

  // batch being fetched
  logic       pending;
  logic [3:0] fetch_lane;
  logic [4:0] fetch_step;
  logic [5:0] fetch_offset;
  logic [4:0] fetch_row;
  logic [5:0] batch_offset;
  logic [5:0] batch_left;
  logic [3:0] batch_last;
  logic [3:0] fetch_last;

  // stage 1: projections and the two 18 x 18 products
  logic        stage1_full;
  logic        stage1_go;
  logic        stage1_ready;
  logic [26:0] stage1_tf;
  logic [17:0] stage1_f;
  logic [26:0] stage1_ff;
  logic [4:0]  stage1_i;
  logic [4:0]  stage1_j;
  logic signed [37:0] stage1_num;
  logic [36:0] stage1_df;
  logic        mul_sf_done;
  logic [35:0] mul_sf_product;
  logic        mul_ff_done;
  logic [35:0] mul_ff_product;

  // stage 2: the square of the numerator
  logic        stage2_full;
  logic        stage2_go;
  logic        stage2_ready;
  logic [36:0] stage2_abs;
  logic        stage2_neg;
  logic        stage2_zero;
  logic [36:0] stage2_df;
  logic [4:0]  stage2_i;
  logic [4:0]  stage2_j;
  logic        stage2_rank;
  logic        mul_square_done;
  logic [73:0] mul_square_product;

  // stage 3: cross products against the best candidate and the decision
  logic        stage3_full;
  logic        stage3_go;
  logic        stage3_decide;
  logic [73:0] stage3_square;
  logic        stage3_neg;
  logic        stage3_zero;
  logic [36:0] stage3_df;
  logic [4:0]  stage3_i;
  logic [4:0]  stage3_j;
  logic        stage3_rank;
  logic        mul_candidate_done;
  logic [110:0] mul_candidate_product;
  logic        mul_best_done;
  logic [110:0] mul_best_product;
  logic [2:0]  part_gt;
  logic [2:0]  part_eq;
  logic        cross_gt;
  logic        cross_eq;
  logic [1:0]  sign_c;
  logic [1:0]  sign_b;
  logic        beats;

  logic        best_valid;
  logic [73:0] best_square;
  logic [36:0] best_df;
  logic        best_neg;
  logic        best_zero;
  logic [9:0]  best_index;

  logic signed [7:0] candidate_dx;
  logic signed [7:0] candidate_dy;
  logic        excluded;

  // candidates of a batch: j = LANES * pass + lane, only rows 0 to 31 exist
  assign batch_offset = 6'(batch_pass) * LANE_STEP;
  assign batch_left = 6'd32 - batch_offset;
  assign batch_last = (batch_left < LANE_STEP) ? 4'(batch_left - 6'd1) : 4'(LANES - 1);
  assign fetch_row = 5'(fetch_offset + 6'(fetch_lane));

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (batch_valid) begin
      pending <= 1'b1;
    end else if (pending && !stage1_full && fetch_lane == fetch_last) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_valid) begin
      fetch_lane <= 4'd0;
      fetch_step <= batch_step;
      fetch_offset <= batch_offset;
      fetch_last <= batch_last;
    end else if (pending && !stage1_full) begin
      fetch_lane <= fetch_lane + 4'd1;
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_full <= 1'b0;
      stage1_go <= 1'b0;
      stage1_ready <= 1'b0;
    end else begin
      stage1_go <= pending && !stage1_full && !batch_valid;
      if (pending && !stage1_full && !batch_valid) begin
        stage1_full <= 1'b1;
      end else if (stage1_ready && !stage2_full) begin
        stage1_full <= 1'b0;
      end
      if (mul_sf_done) begin
        stage1_ready <= 1'b1;
      end else if (stage1_ready && !stage2_full) begin
        stage1_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending && !stage1_full) begin
      stage1_tf <= lane_sum_tf[fetch_lane];
      stage1_f <= lane_sum_f[fetch_lane];
      stage1_ff <= lane_sum_ff[fetch_lane];
      stage1_i <= fetch_step;
      stage1_j <= fetch_row;
    end
    if (mul_sf_done) begin
      stage1_num <= $signed({1'b0, stage1_tf, 10'd0}) - $signed({2'b00, mul_sf_product});
      stage1_df <= {stage1_ff, 10'd0} - {1'b0, mul_ff_product};
    end
  end

  adr_score_mul #(
    .AW (18),
    .BW (18)
  ) u_mul_sf (
    .clk     (clk),
    .rst     (rst),
    .start   (stage1_go),
    .a       (tmpl_sum),
    .b       (stage1_f),
    .done    (mul_sf_done),
    .product (mul_sf_product)
  );

  adr_score_mul #(
    .AW (18),
    .BW (18)
  ) u_mul_ff (
    .clk     (clk),
    .rst     (rst),
    .start   (stage1_go),
    .a       (stage1_f),
    .b       (stage1_f),
    .done    (mul_ff_done),
    .product (mul_ff_product)
  );

  // exclusion of vectors shorter than any reported pitch
  assign candidate_dx = $signed({2'b00, px}) - 8'sd16 + $signed({3'b000, stage1_i});
  assign candidate_dy = $signed({2'b00, py}) - 8'sd16 + $signed({3'b000, stage1_j});
  assign excluded = (candidate_dx > -8'sd8) && (candidate_dx < 8'sd8) && (candidate_dy > -8'sd8) && (candidate_dy < 8'sd8);

  // stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_full <= 1'b0;
      stage2_go <= 1'b0;
      stage2_ready <= 1'b0;
    end else begin
      stage2_go <= stage1_ready && !stage2_full;
      if (stage1_ready && !stage2_full) begin
        stage2_full <= 1'b1;
      end else if (stage2_ready && !stage3_full) begin
        stage2_full <= 1'b0;
      end
      if (mul_square_done) begin
        stage2_ready <= 1'b1;
      end else if (stage2_ready && !stage3_full) begin
        stage2_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_ready && !stage2_full) begin
      stage2_abs <= stage1_num[37] ? 37'(-stage1_num) : stage1_num[36:0];
      stage2_neg <= stage1_num[37];
      stage2_zero <= (stage1_num == 38'sd0);
      stage2_df <= stage1_df;
      stage2_i <= stage1_i;
      stage2_j <= stage1_j;
      stage2_rank <= !excluded && (stage1_df != 37'd0) && !flat_template;
    end
  end

  adr_score_mul #(
    .AW (37),
    .BW (37)
  ) u_mul_square (
    .clk     (clk),
    .rst     (rst),
    .start   (stage2_go),
    .a       (stage2_abs),
    .b       (stage2_abs),
    .done    (mul_square_done),
    .product (mul_square_product)
  );

  // stage 3
  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_full <= 1'b0;
      stage3_go <= 1'b0;
      stage3_decide <= 1'b0;
    end else begin
      stage3_go <= stage2_ready && !stage3_full && stage2_rank;
      stage3_decide <= mul_candidate_done;
      if (stage2_ready && !stage3_full) begin
        stage3_full <= 1'b1;
      end else if (stage3_full && !stage3_rank) begin
        stage3_full <= 1'b0;
      end else if (stage3_decide) begin
        stage3_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_ready && !stage3_full) begin
      stage3_square <= mul_square_product;
      stage3_neg <= stage2_neg;
      stage3_zero <= stage2_zero;
      stage3_df <= stage2_df;
      stage3_i <= stage2_i;
      stage3_j <= stage2_j;
      stage3_rank <= stage2_rank;
    end
  end

  adr_score_mul #(
    .AW (74),
    .BW (37)
  ) u_mul_candidate (
    .clk     (clk),
    .rst     (rst),
    .start   (stage3_go),
    .a       (stage3_square),
    .b       (best_df),
    .done    (mul_candidate_done),
    .product (mul_candidate_product)
  );

  adr_score_mul #(
    .AW (74),
    .BW (37)
  ) u_mul_best (
    .clk     (clk),
    .rst     (rst),
    .start   (stage3_go),
    .a       (best_square),
    .b       (stage3_df),
    .done    (mul_best_done),
    .product (mul_best_product)
  );

  // 111-bit compare in three 37-bit parts, combined in the next cycle
  always_ff @(posedge clk) begin
    if (mul_candidate_done) begin
      for (int k = 0; k < 3; k++) begin
        part_gt[k] <= mul_candidate_product[37*k +: 37] > mul_best_product[37*k +: 37];
        part_eq[k] <= mul_candidate_product[37*k +: 37] == mul_best_product[37*k +: 37];
      end
    end
  end

  assign cross_gt = part_gt[2] || (part_eq[2] && part_gt[1]) || (part_eq[2] && part_eq[1] && part_gt[0]);
  assign cross_eq = &part_eq;

  // sign order: negative 0, zero 1, positive 2
  assign sign_c = stage3_neg ? 2'd0 : (stage3_zero ? 2'd1 : 2'd2);
  assign sign_b = best_neg ? 2'd0 : (best_zero ? 2'd1 : 2'd2);

  // higher sign first, then num^2 / DF (larger for positive, smaller for negative), then the lower raster index
  always_comb begin
    if (!best_valid) begin
      beats = 1'b1;
    end else if (sign_c != sign_b) begin
      beats = sign_c > sign_b;
    end else if (cross_eq) begin
      beats = {stage3_j, stage3_i} < best_index;
    end else if (sign_c == 2'd2) begin
      beats = cross_gt;
    end else begin
      beats = !cross_gt;
    end
  end

  // best candidate; cleared to zero so that the first cross products are defined
  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else if (corr_start) begin
      best_valid <= 1'b0;
    end else if (stage3_decide && beats) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vec_dx <= 8'sd0;
      vec_dy <= 8'sd0;
      none_ranked <= 1'b0;
      flat_template <= 1'b0;
    end else if (corr_start) begin
      vec_dx <= $signed({2'b00, px});
      vec_dy <= $signed({2'b00, py});
      none_ranked <= 1'b1;
      flat_template <= (tmpl_dt == 37'd0);
    end else if (stage3_decide && beats) begin
      vec_dx <= $signed({2'b00, px}) - 8'sd16 + $signed({3'b000, stage3_i});
      vec_dy <= $signed({2'b00, py}) - 8'sd16 + $signed({3'b000, stage3_j});
      none_ranked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (corr_start) begin
      best_square <= '0;
      best_df <= '0;
      best_neg <= 1'b0;
      best_zero <= 1'b1;
      best_index <= '0;
    end else if (stage3_decide && beats) begin
      best_square <= stage3_square;
      best_df <= stage3_df;
      best_neg <= stage3_neg;
      best_zero <= stage3_zero;
      best_index <= {stage3_j, stage3_i};
    end
  end

  assign score_busy = pending || stage1_full || stage2_full || stage3_full;
  assign score_clk_en = corr_start || batch_valid || score_busy;

  // assertions hold from the first reset on
  logic reset_seen;

  adr_reset_seen u_reset_seen (
    .clk  (clk),
    .rst  (rst),
    .seen (reset_seen)
  );

  batch_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0) reset_seen && batch_valid |-> !pending);
  square_aligned: assert property (@(posedge clk) disable iff (rst !== 1'b0) reset_seen |-> mul_sf_done == mul_ff_done);
  cross_aligned: assert property (@(posedge clk) disable iff (rst !== 1'b0) reset_seen |-> mul_candidate_done == mul_best_done);

endmodule
