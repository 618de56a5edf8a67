module adr_network #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   free_clk,
  input  logic                   scan_en,
  input  logic                   rst,

  input  logic                   seq_active,
  input  logic                   rd_req,
  input  logic [7:0]             rd_row,
  input  logic [3:0]             rd_word,
  input  logic [4:0]             rd_count,
  input  logic                   win_load,
  input  logic                   win_prev_cur,
  input  logic                   win_prev_in,
  input  logic [3:0][2:0]        pix_sel,
  input  logic                   tmpl_half,
  input  logic [1:0]             tmpl_rot,

  input  logic                   cp_rd_en,
  input  logic [7:0]             cp_rd_addr,

  input  logic                   df_rd_en,
  input  logic [3:0]             df_rd_bank,
  input  logic [7:0]             df_rd_addr,
  output logic [127:0]           df_word,
  output logic                   df_word_valid,

  output logic [15:0]            bank_rd_en,
  output logic [15:0][7:0]       bank_rd_addr,
  input  logic [15:0][127:0]     bank_rdata,

  input  logic [63:0]            tb_rdata,

  output logic [LANES-1:0][31:0] lane_pix,
  output logic [31:0]            lane_tmpl,

  output logic                   net_clk_en
);

  logic [15:0]       read_en_next;
  logic [15:0][7:0]  read_addr_next;
  logic [15:0]       read_en;
  logic [15:0][7:0]  read_addr;
  logic              read_any;
  logic [3:0]        read_rotation;

  logic              read_d1;
  logic [3:0]        read_rotation_d1;
  logic              word_d1;
  logic              word_d2;
  logic [3:0]        word_bank_d1;
  logic [LANES-1:0][3:0] lane_bank;

  logic              load_word;
  logic              keep_chunk;
  logic              take_chunk;
  logic [3:0][2:0]   pixel_select;
  logic              template_half;
  logic [1:0]        template_rotation;

  logic [LANES-1:0][127:0] lane_word;
  logic [LANES-1:0][127:0] current;
  logic [127:0]            current_first;
  logic [LANES-1:1][127:0] current_rest;
  logic [LANES-1:0][31:0]  previous;
  logic [31:0]             template_word;

  // per-bank read request: lane l reads row rd_row + l, which lies in bank (rd_row + l) mod 16
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [3:0] slot;
      logic [3:0] block;
      slot = 4'(b) - rd_row[3:0];
      block = 4'((rd_row + {4'd0, slot}) >> 4);
      read_en_next[b] = rd_req && ({1'b0, slot} < rd_count);
      read_addr_next[b] = {block, rd_word};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_en <= '0;
      read_any <= 1'b0;
    end else begin
      read_en <= read_en_next;
      read_any <= rd_req;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= read_addr_next;
    read_rotation <= rd_row[3:0];
  end

  // bank port mux: column projection, correlation and difference never overlap
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      bank_rd_en[b] = read_en[b] || cp_rd_en || (df_rd_en && df_rd_bank == 4'(b));
      if (read_en[b]) begin
        bank_rd_addr[b] = read_addr[b];
      end else if (df_rd_en) begin
        bank_rd_addr[b] = df_rd_addr;
      end else begin
        bank_rd_addr[b] = cp_rd_addr;
      end
    end
  end

  // read pipeline flags
  always_ff @(posedge clk) begin
    if (rst) begin
      read_d1 <= 1'b0;
      word_d1 <= 1'b0;
      word_d2 <= 1'b0;
      df_word_valid <= 1'b0;
    end else begin
      read_d1 <= read_any;
      word_d1 <= df_rd_en;
      word_d2 <= word_d1;
      df_word_valid <= word_d2;
    end
  end

  // bank of each lane's word now held by the wrappers; a select register a lane keeps the rotator's fan-out small
  always_ff @(posedge clk) begin
    read_rotation_d1 <= read_rotation;
    word_bank_d1 <= df_rd_bank;
    for (int l = 0; l < LANES; l++) begin
      if (read_d1) begin
        lane_bank[l] <= 4'(l) + read_rotation_d1;
      end else if (word_d1) begin
        lane_bank[l] <= 4'(l) + word_bank_d1;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_word[l] = bank_rdata[lane_bank[l]];
    end
  end

  // window controls
  always_ff @(posedge clk) begin
    if (rst) begin
      load_word <= 1'b0;
      keep_chunk <= 1'b0;
      take_chunk <= 1'b0;
    end else begin
      load_word <= win_load;
      keep_chunk <= win_prev_cur;
      take_chunk <= win_prev_in;
    end
  end

  always_ff @(posedge clk) begin
    pixel_select <= pix_sel;
    template_half <= tmpl_half;
    template_rotation <= tmpl_rot;
  end

  // lane windows: the current word and the last chunk of the word before it (data, no reset)
  // The window registers are clocked only in the cycles where they load. Their gates stand on
  // the free-running clock, so each enable also holds the network gate's own term
  // (net_clk_en, or the reset that forces that gate on): a gate opens only at an edge that
  // the network's clock would pass, and the registers load at the same edges as before. Scan
  // shift holds the gates open.
  logic net_clk_on;
  logic current0_en;
  logic current_en;
  logic previous_en;
  logic current0_clk;
  logic current_clk;
  logic previous_clk;

  assign net_clk_on = net_clk_en | rst;
  assign current0_en = net_clk_on & (load_word | word_d2);
  assign current_en = net_clk_on & load_word;
  assign previous_en = net_clk_on & (keep_chunk | take_chunk);

  adr_clkgate u_current0_gate (
    .clk  (free_clk),
    .en   (current0_en),
    .se   (scan_en),
    .gclk (current0_clk)
  );

  adr_clkgate u_current_gate (
    .clk  (free_clk),
    .en   (current_en),
    .se   (scan_en),
    .gclk (current_clk)
  );

  adr_clkgate u_previous_gate (
    .clk  (free_clk),
    .en   (previous_en),
    .se   (scan_en),
    .gclk (previous_clk)
  );

  always_ff @(posedge current0_clk) begin
    current_first <= lane_word[0];
  end

  always_ff @(posedge current_clk) begin
    for (int l = 1; l < LANES; l++) begin
      current_rest[l] <= lane_word[l];
    end
  end

  always_comb begin
    current[0] = current_first;
    for (int l = 1; l < LANES; l++) begin
      current[l] = current_rest[l];
    end
  end

  always_ff @(posedge previous_clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (keep_chunk) begin
        previous[l] <= current[l][127:96];
      end else begin
        previous[l] <= lane_word[l][127:96];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < 4; m++) begin
        if (pixel_select[m][2]) begin
          lane_pix[l][8*m +: 8] <= previous[l][8*m +: 8];
        end else begin
          lane_pix[l][8*m +: 8] <= current[l][32*pixel_select[m][1:0] + 8*m +: 8];
        end
      end
    end
  end

  // lane 0's word register also serves the difference unit, which reads while the lanes are idle
  assign df_word = current[0];

  // template pixels: byte m pairs with frame byte m, so rotate the half word by the column phase
  assign template_word = template_half ? tb_rdata[63:32] : tb_rdata[31:0];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      logic [1:0] source;
      source = 2'(m) - template_rotation;
      lane_tmpl[8*m +: 8] <= template_word[8*source +: 8];
    end
  end

  assign net_clk_en = seq_active || df_rd_en || word_d1 || word_d2 || df_word_valid;

  // assertions hold from the first reset on
  logic reset_seen;

  adr_reset_seen u_reset_seen (
    .clk  (clk),
    .rst  (rst),
    .seen (reset_seen)
  );

  requests_apart: assert property (@(posedge clk) disable iff (rst !== 1'b0) reset_seen |-> !((read_en != '0) && (cp_rd_en || df_rd_en)) && !(cp_rd_en && df_rd_en));

endmodule
