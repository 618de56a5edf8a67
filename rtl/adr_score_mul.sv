module adr_score_mul #(
  parameter int AW = 37,
  parameter int BW = 37
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  input  logic [AW-1:0]    a,
  input  logic [BW-1:0]    b,
  output logic             done,
  output logic [AW+BW-1:0] product
);

  localparam int DIGITS = (BW + 3) / 4;
  localparam int LW = 4 * DIGITS;
  localparam int HW = AW + 5;
  localparam int CHUNKS = (HW + 31) / 32;
  localparam int CW = (HW + CHUNKS - 1) / CHUNKS;
  localparam int PW = CW * CHUNKS;

  typedef enum logic [1:0] {
    IDLE,
    DIGIT,
    FINAL
  } phase_t;

  phase_t phase;
  logic [3:0] count;

  logic [AW-1:0] a_q;
  logic [LW-1:0] b_q;
  logic [HW-1:0] sum_q;
  logic [HW-1:0] carry_vec_q;
  logic          carry_q;
  logic [LW-1:0] low_q;
  logic [PW-1:0] high_q;

  logic [3:0][HW-1:0] row;
  logic [HW-1:0] sum_shift;
  logic [HW-1:0] carry_shift;
  logic [HW-1:0] level1_sum_a;
  logic [HW-1:0] level1_carry_a;
  logic [HW-1:0] level1_sum_b;
  logic [HW-1:0] level1_carry_b;
  logic [HW-1:0] level2_sum;
  logic [HW-1:0] level2_carry;
  logic [HW-1:0] level3_sum;
  logic [HW-1:0] level3_carry;
  logic [4:0]    low_add;
  logic [CW:0]   chunk_add;

  // radix-16 step: four partial products and the shifted carry-save state in three 3:2 levels
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      row[m] = b_q[m] ? (HW'(a_q) << m) : '0;
    end
    sum_shift = sum_q >> 4;
    carry_shift = carry_vec_q >> 4;
    level1_sum_a = sum_shift ^ carry_shift ^ row[0];
    level1_carry_a = ((sum_shift & carry_shift) | (sum_shift & row[0]) | (carry_shift & row[0])) << 1;
    level1_sum_b = row[1] ^ row[2] ^ row[3];
    level1_carry_b = ((row[1] & row[2]) | (row[1] & row[3]) | (row[2] & row[3])) << 1;
    level2_sum = level1_sum_a ^ level1_carry_a ^ level1_sum_b;
    level2_carry = ((level1_sum_a & level1_carry_a) | (level1_sum_a & level1_sum_b) | (level1_carry_a & level1_sum_b)) << 1;
    level3_sum = level2_sum ^ level2_carry ^ level1_carry_b;
    level3_carry = ((level2_sum & level2_carry) | (level2_sum & level1_carry_b) | (level2_carry & level1_carry_b)) << 1;
  end

  // the low four bits of the state leave as finished product bits
  assign low_add = 5'(sum_q[3:0]) + 5'(carry_vec_q[3:0]) + 5'(carry_q);

  // final carry-propagate add, one chunk a cycle
  assign chunk_add = (CW + 1)'(sum_q[CW-1:0]) + (CW + 1)'(carry_vec_q[CW-1:0]) + (CW + 1)'(carry_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
      count <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= DIGIT;
            count <= 4'd0;
          end
        end
        DIGIT: begin
          count <= count + 4'd1;
          if (count == 4'(DIGITS - 1)) begin
            phase <= FINAL;
            count <= 4'd0;
          end
        end
        FINAL: begin
          count <= count + 4'd1;
          if (count == 4'(CHUNKS - 1)) begin
            phase <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // datapath, no reset: loaded at start
  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      a_q <= a;
      b_q <= LW'(b);
      sum_q <= '0;
      carry_vec_q <= '0;
      carry_q <= 1'b0;
    end else if (phase == DIGIT) begin
      b_q <= b_q >> 4;
      sum_q <= level3_sum;
      carry_vec_q <= level3_carry;
      carry_q <= low_add[4];
      low_q <= {low_add[3:0], low_q[LW-1:4]};
    end else if (phase == FINAL) begin
      sum_q <= sum_q >> CW;
      carry_vec_q <= carry_vec_q >> CW;
      carry_q <= chunk_add[CW];
      high_q <= PW'({chunk_add[CW-1:0], high_q} >> CW);
    end
  end

  // the first digit step retires four zero bits, so the product starts at bit 4
  assign product = (AW + BW)'({high_q, low_q} >> 4);

endmodule
