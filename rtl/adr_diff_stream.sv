module adr_diff_stream #(
  parameter bit FIXED_LAG = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         consume_start,
  input  logic [1:0]   lag,
  input  logic [3:0]   offset,
  input  logic         short_row,
  input  logic         push,
  input  logic [127:0] push_word,
  output logic [31:0]  pixels
);

  // consumption starts lag cycles after consume_start so that the word
  // schedule fits every offset, and the output is delayed by 3 - lag to line up
  logic [2:0]  start_delay;
  logic        step_start;
  logic        active;
  logic [11:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= 3'd0;
    end else begin
      start_delay <= {start_delay[1:0], consume_start};
    end
  end

  always_comb begin
    case (lag)
      2'd1: step_start = start_delay[0];
      2'd2: step_start = start_delay[1];
      2'd3: step_start = start_delay[2];
      default: step_start = consume_start;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      step <= 12'd0;
    end else if (step_start) begin
      active <= 1'b1;
      step <= 12'd0;
    end else if (active) begin
      step <= step + 12'd1;
      if (step == 12'd4095) begin
        active <= 1'b0;
      end
    end
  end

  // pixel position within the row's first word and words to retire after this cycle
  logic [7:0] position;
  logic [3:0] row_words;
  logic [1:0] pop;

  assign position = {4'd0, offset} + {1'b0, step[4:0], 2'b00};
  assign row_words = short_row ? 4'd8 : 4'd9;

  always_comb begin
    if (!active) begin
      pop = 2'd0;
    end else if (step[4:0] == 5'd31) begin
      pop = 2'(row_words - position[7:4]);
    end else begin
      pop = {1'b0, position[3:2] == 2'b11};
    end
  end

  // three-word window, oldest word first
  logic [127:0] word_a;
  logic [127:0] word_b;
  logic [127:0] word_c;
  logic [1:0]   count;
  logic [1:0]   kept;

  assign kept = count - pop;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= 2'd0;
    end else begin
      count <= kept + {1'b0, push};
    end
  end

  always_ff @(posedge clk) begin
    if (push && (kept == 2'd0)) begin
      word_a <= push_word;
    end else if (pop == 2'd1) begin
      word_a <= word_b;
    end else if (pop == 2'd2) begin
      word_a <= word_c;
    end
    if (push && (kept == 2'd1)) begin
      word_b <= push_word;
    end else if (pop != 2'd0) begin
      word_b <= word_c;
    end
    if (push && (kept == 2'd2)) begin
      word_c <= push_word;
    end
  end

  // byte shifter
  logic [255:0] window;
  logic [31:0]  shifted;

  assign window = {word_b, word_a};
  assign shifted = window[{1'b0, position[3:0], 3'b000} +: 32];

  // a stream that always runs at lag 3 needs one stage
  if (FIXED_LAG) begin : g_fixed
    always_ff @(posedge clk) begin
      pixels <= shifted;
    end
  end else begin : g_delay
    logic [31:0] delayed [4];

    always_ff @(posedge clk) begin
      delayed[0] <= shifted;
      delayed[1] <= delayed[0];
      delayed[2] <= delayed[1];
      delayed[3] <= delayed[2];
    end

    always_comb begin
      case (lag)
        2'd0: pixels = delayed[3];
        2'd1: pixels = delayed[2];
        2'd2: pixels = delayed[1];
        default: pixels = delayed[0];
      endcase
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
    if (!rst && reset_seen && !clear) begin
      assert ({1'b0, pop} <= {1'b0, count})
        else $error("window retires a word it does not hold");
      assert (!(push && (kept == 2'd3)))
        else $error("window overflow");
      assert (!FIXED_LAG || (lag == 2'd3))
        else $error("fixed-lag stream given another lag");
      if (active) begin
        assert (count >= ((position[3:0] > 4'd12) ? 2'd2 : 2'd1))
          else $error("window word missing when needed");
      end
    end
  end

endmodule
