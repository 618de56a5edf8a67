module gonbad_adr #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  input  logic [255:0] pt_in,
  output logic [255:0] pt_out,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0]  scan_out
);

  // resets
  logic core_rst;
  logic fab_rst;

  // fabric side
  logic        ctrl_enable;
  logic [7:0]  thresh;
  logic        config_write;
  logic        config_pending;
  logic        core_in_reset;
  logic [31:0] frames;
  logic [31:0] last;

  // configuration and status in the core
  logic        cfg_valid;
  logic        cfg_enable;
  logic [7:0]  cfg_thresh;
  logic [7:0]  frame_thresh;
  logic        status_event;
  logic [63:0] status_word;

  // sequence
  logic accept_en;
  logic frame_start;
  logic frame_done;
  logic frame_error;
  logic colproj_start;
  logic colproj_done;
  logic period_start;
  logic period_done;
  logic corr_start;
  logic corr_done;
  logic diff_start;
  logic diff_done;
  logic result_load;
  logic result_full;

  // busy flags and clock enables
  logic             ingest_busy;
  logic             colproj_busy;
  logic             period_busy;
  logic             corr_busy;
  logic             diff_busy;
  logic             net_clk_en;
  logic             score_clk_en;
  logic [LANES-1:0] lane_clk_en;

  // gated clocks
  logic             ingest_clk;
  logic             colproj_clk;
  logic             period_clk;
  logic             corr_clk;
  logic             net_clk;
  logic             score_clk;
  logic             diff_clk;
  logic [LANES-1:0] lane_clk;

  // input stream
  logic tready_q;

  // frame banks
  logic [15:0]         bank_wr_en;
  logic [7:0]          bank_wr_addr;
  logic [127:0]        bank_wr_data;
  logic [15:0]         bank_rd_en;
  logic [15:0][7:0]    bank_rd_addr;
  logic [15:0][127:0]  bank_rdata;
  logic                cp_rd_en;
  logic [7:0]          cp_rd_addr;
  logic                df_rd_en;
  logic [3:0]          df_rd_bank;
  logic [7:0]          df_rd_addr;
  logic [127:0]        df_word;
  logic                df_word_valid;

  // template bank
  logic        tbank_wr_en;
  logic [6:0]  tbank_wr_addr;
  logic [63:0] tbank_wr_data;
  logic        tb_rd_en;
  logic [6:0]  tb_rd_addr;
  logic [63:0] tb_rdata;

  // period buffers
  logic        pbuf_row_wr_en;
  logic [7:0]  pbuf_row_wr_addr;
  logic [31:0] pbuf_row_wr_data;
  logic        pbuf_row_rd_en;
  logic [7:0]  pbuf_row_rd_addr;
  logic [31:0] pbuf_row_rd_data;
  logic        pbuf_col_wr_en;
  logic [7:0]  pbuf_col_wr_addr;
  logic [31:0] pbuf_col_wr_data;
  logic        pbuf_col_rd_en;
  logic [7:0]  pbuf_col_rd_addr;
  logic [31:0] pbuf_col_rd_data;

  // frame and template figures
  logic [23:0] pix_sum;
  logic [17:0] tmpl_sum;
  logic [36:0] tmpl_dt;
  logic [5:0]  px;
  logic [5:0]  py;

  // correlation
  logic                   seq_active;
  logic                   rd_req;
  logic [7:0]             rd_row;
  logic [3:0]             rd_word;
  logic [4:0]             rd_count;
  logic                   win_load;
  logic                   win_prev_cur;
  logic                   win_prev_in;
  logic [3:0][2:0]        pix_sel;
  logic                   tmpl_half;
  logic [1:0]             tmpl_rot;
  logic                   lane_first;
  logic                   lane_last;
  logic [LANES-1:0][31:0] lane_pix;
  logic [31:0]            lane_tmpl;
  logic [LANES-1:0][26:0] lane_sum_tf;
  logic [LANES-1:0][17:0] lane_sum_f;
  logic [LANES-1:0][26:0] lane_sum_ff;
  logic                   batch_valid;
  logic [2:0]             batch_pass;
  logic [4:0]             batch_step;
  logic                   score_busy;
  logic [7:0]             vec_dx;
  logic [7:0]             vec_dy;
  logic                   none_ranked;
  logic                   flat_template;

  // difference and result
  logic [7:0][7:0]  top_index;
  logic [7:0][13:0] top_sum;
  logic             tvalid_q;
  logic [15:0]      frame_number;

  // resets
  adr_rst_sync u_core_rst_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (core_rst)
  );

  adr_rst_sync u_fab_rst_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .rst   (fab_rst)
  );

  // ports
  assign s_axis_tready = tready_q & ~core_rst;
  assign m_axis_tvalid = tvalid_q & ~core_rst;

  // scan chains are stitched in the layout
  assign scan_out = 24'd0;

  adr_passthru u_passthru (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // fabric
  adr_ahb u_ahb (
    .hclk           (hclk),
    .rst            (fab_rst),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ctrl_enable    (ctrl_enable),
    .thresh         (thresh),
    .config_write   (config_write),
    .config_pending (config_pending),
    .core_in_reset  (core_in_reset),
    .frames         (frames),
    .last           (last)
  );

  adr_cdc u_cdc (
    .clk            (clk),
    .core_rst       (core_rst),
    .hclk           (hclk),
    .fab_rst        (fab_rst),
    .config_write   (config_write),
    .ctrl_enable    (ctrl_enable),
    .thresh         (thresh),
    .config_pending (config_pending),
    .core_in_reset  (core_in_reset),
    .cfg_valid      (cfg_valid),
    .cfg_enable     (cfg_enable),
    .cfg_thresh     (cfg_thresh),
    .status_event   (status_event),
    .status_word    (status_word),
    .frames         (frames),
    .last           (last)
  );

  // sequencer
  adr_ctrl u_ctrl (
    .clk           (clk),
    .rst           (core_rst),
    .cfg_valid     (cfg_valid),
    .cfg_enable    (cfg_enable),
    .cfg_thresh    (cfg_thresh),
    .frame_thresh  (frame_thresh),
    .accept_en     (accept_en),
    .frame_start   (frame_start),
    .frame_done    (frame_done),
    .frame_error   (frame_error),
    .colproj_start (colproj_start),
    .colproj_done  (colproj_done),
    .period_start  (period_start),
    .period_done   (period_done),
    .corr_start    (corr_start),
    .corr_done     (corr_done),
    .diff_start    (diff_start),
    .diff_done     (diff_done),
    .result_load   (result_load),
    .result_full   (result_full),
    .frame_number  (frame_number),
    .vec_dx        (vec_dx),
    .vec_dy        (vec_dy),
    .px            (px),
    .py            (py),
    .flat_template (flat_template),
    .none_ranked   (none_ranked),
    .status_event  (status_event),
    .status_word   (status_word)
  );

  // clock gates, each forced on by the core reset so that every unit sees it
  adr_clkgate u_ingest_gate (
    .clk  (clk),
    .en   (accept_en | ingest_busy | core_rst),
    .se   (scan_en),
    .gclk (ingest_clk)
  );

  adr_clkgate u_colproj_gate (
    .clk  (clk),
    .en   (colproj_start | colproj_busy | core_rst),
    .se   (scan_en),
    .gclk (colproj_clk)
  );

  adr_clkgate u_period_gate (
    .clk  (clk),
    .en   (period_start | period_busy | core_rst),
    .se   (scan_en),
    .gclk (period_clk)
  );

  adr_clkgate u_corr_gate (
    .clk  (clk),
    .en   (corr_start | corr_busy | core_rst),
    .se   (scan_en),
    .gclk (corr_clk)
  );

  adr_clkgate u_net_gate (
    .clk  (clk),
    .en   (net_clk_en | core_rst),
    .se   (scan_en),
    .gclk (net_clk)
  );

  adr_clkgate u_score_gate (
    .clk  (clk),
    .en   (score_clk_en | core_rst),
    .se   (scan_en),
    .gclk (score_clk)
  );

  adr_clkgate u_diff_gate (
    .clk  (clk),
    .en   (diff_start | diff_busy | core_rst),
    .se   (scan_en),
    .gclk (diff_clk)
  );

  adr_clkgate u_lane_gate [LANES-1:0] (
    .clk  (clk),
    .en   (lane_clk_en | {LANES{core_rst}}),
    .se   (scan_en),
    .gclk (lane_clk)
  );

  // memories
  adr_bank u_bank [15:0] (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_data (bank_wr_data),
    .rd_en   (bank_rd_en),
    .rd_addr (bank_rd_addr),
    .rd_data (bank_rdata)
  );

  adr_tbank u_tbank (
    .clk     (clk),
    .wr_en   (tbank_wr_en),
    .wr_addr (tbank_wr_addr),
    .wr_data (tbank_wr_data),
    .rd_en   (tb_rd_en),
    .rd_addr (tb_rd_addr),
    .rd_data (tb_rdata)
  );

  adr_pbuf u_pbuf_row (
    .clk     (clk),
    .wr_en   (pbuf_row_wr_en),
    .wr_addr (pbuf_row_wr_addr),
    .wr_data (pbuf_row_wr_data),
    .rd_en   (pbuf_row_rd_en),
    .rd_addr (pbuf_row_rd_addr),
    .rd_data (pbuf_row_rd_data)
  );

  adr_pbuf u_pbuf_col (
    .clk     (clk),
    .wr_en   (pbuf_col_wr_en),
    .wr_addr (pbuf_col_wr_addr),
    .wr_data (pbuf_col_wr_data),
    .rd_en   (pbuf_col_rd_en),
    .rd_addr (pbuf_col_rd_addr),
    .rd_data (pbuf_col_rd_data)
  );

  // assertions hold from the first reset on
  logic core_reset_seen;

  adr_reset_seen u_core_reset_seen (
    .clk  (clk),
    .rst  (core_rst),
    .seen (core_reset_seen)
  );

  // single-port macros: no read in a write cycle
  bank_no_read_during_write: assert property (@(posedge clk) core_reset_seen |-> $countones(bank_wr_en & bank_rd_en) == 0);
  tbank_no_read_during_write: assert property (@(posedge clk) core_reset_seen |-> !(tbank_wr_en === 1'b1 && tb_rd_en === 1'b1));
  pbuf_row_no_read_during_write: assert property (@(posedge clk) core_reset_seen |-> !(pbuf_row_wr_en === 1'b1 && pbuf_row_rd_en === 1'b1));
  pbuf_col_no_read_during_write: assert property (@(posedge clk) core_reset_seen |-> !(pbuf_col_wr_en === 1'b1 && pbuf_col_rd_en === 1'b1));

  // frame input
  adr_ingest u_ingest (
    .clk              (ingest_clk),
    .rst              (core_rst),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .tready_q         (tready_q),
    .accept_en        (accept_en),
    .frame_start      (frame_start),
    .frame_done       (frame_done),
    .frame_error      (frame_error),
    .busy             (ingest_busy),
    .bank_wr_en       (bank_wr_en),
    .bank_wr_addr     (bank_wr_addr),
    .bank_wr_data     (bank_wr_data),
    .tbank_wr_en      (tbank_wr_en),
    .tbank_wr_addr    (tbank_wr_addr),
    .tbank_wr_data    (tbank_wr_data),
    .pbuf_row_wr_en   (pbuf_row_wr_en),
    .pbuf_row_wr_addr (pbuf_row_wr_addr),
    .pbuf_row_wr_data (pbuf_row_wr_data),
    .pix_sum          (pix_sum),
    .tmpl_sum         (tmpl_sum),
    .tmpl_dt          (tmpl_dt)
  );

  // projections and period
  adr_colproj u_colproj (
    .clk              (colproj_clk),
    .rst              (core_rst),
    .start            (colproj_start),
    .done             (colproj_done),
    .busy             (colproj_busy),
    .cp_rd_en         (cp_rd_en),
    .cp_rd_addr       (cp_rd_addr),
    .bank_rdata       (bank_rdata),
    .pbuf_col_wr_en   (pbuf_col_wr_en),
    .pbuf_col_wr_addr (pbuf_col_wr_addr),
    .pbuf_col_wr_data (pbuf_col_wr_data)
  );

  adr_period u_period (
    .clk              (period_clk),
    .rst              (core_rst),
    .start            (period_start),
    .done             (period_done),
    .busy             (period_busy),
    .pbuf_row_rd_en   (pbuf_row_rd_en),
    .pbuf_row_rd_addr (pbuf_row_rd_addr),
    .pbuf_row_rd_data (pbuf_row_rd_data),
    .pbuf_col_rd_en   (pbuf_col_rd_en),
    .pbuf_col_rd_addr (pbuf_col_rd_addr),
    .pbuf_col_rd_data (pbuf_col_rd_data),
    .pix_sum          (pix_sum),
    .px               (px),
    .py               (py)
  );

  // correlation
  adr_corrseq #(
    .LANES (LANES)
  ) u_corrseq (
    .clk          (corr_clk),
    .rst          (core_rst),
    .corr_start   (corr_start),
    .corr_busy    (corr_busy),
    .corr_done    (corr_done),
    .px           (px),
    .py           (py),
    .seq_active   (seq_active),
    .rd_req       (rd_req),
    .rd_row       (rd_row),
    .rd_word      (rd_word),
    .rd_count     (rd_count),
    .win_load     (win_load),
    .win_prev_cur (win_prev_cur),
    .win_prev_in  (win_prev_in),
    .pix_sel      (pix_sel),
    .tmpl_half    (tmpl_half),
    .tmpl_rot     (tmpl_rot),
    .tb_rd_en     (tb_rd_en),
    .tb_rd_addr   (tb_rd_addr),
    .lane_first   (lane_first),
    .lane_last    (lane_last),
    .lane_clk_en  (lane_clk_en),
    .batch_valid  (batch_valid),
    .batch_pass   (batch_pass),
    .batch_step   (batch_step),
    .score_busy   (score_busy)
  );

  adr_network #(
    .LANES (LANES)
  ) u_network (
    .clk           (net_clk),
    .free_clk      (clk),
    .scan_en       (scan_en),
    .rst           (core_rst),
    .seq_active    (seq_active),
    .rd_req        (rd_req),
    .rd_row        (rd_row),
    .rd_word       (rd_word),
    .rd_count      (rd_count),
    .win_load      (win_load),
    .win_prev_cur  (win_prev_cur),
    .win_prev_in   (win_prev_in),
    .pix_sel       (pix_sel),
    .tmpl_half     (tmpl_half),
    .tmpl_rot      (tmpl_rot),
    .cp_rd_en      (cp_rd_en),
    .cp_rd_addr    (cp_rd_addr),
    .df_rd_en      (df_rd_en),
    .df_rd_bank    (df_rd_bank),
    .df_rd_addr    (df_rd_addr),
    .df_word       (df_word),
    .df_word_valid (df_word_valid),
    .bank_rd_en    (bank_rd_en),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rdata    (bank_rdata),
    .tb_rdata      (tb_rdata),
    .lane_pix      (lane_pix),
    .lane_tmpl     (lane_tmpl),
    .net_clk_en    (net_clk_en)
  );

  adr_lane u_lane [LANES-1:0] (
    .clk    (lane_clk),
    .rst    (core_rst),
    .pix    (lane_pix),
    .tmpl   (lane_tmpl),
    .first  (lane_first),
    .last   (lane_last),
    .sum_tf (lane_sum_tf),
    .sum_f  (lane_sum_f),
    .sum_ff (lane_sum_ff)
  );

  adr_score #(
    .LANES (LANES)
  ) u_score (
    .clk           (score_clk),
    .rst           (core_rst),
    .corr_start    (corr_start),
    .px            (px),
    .py            (py),
    .tmpl_sum      (tmpl_sum),
    .tmpl_dt       (tmpl_dt),
    .batch_valid   (batch_valid),
    .batch_pass    (batch_pass),
    .batch_step    (batch_step),
    .lane_sum_tf   (lane_sum_tf),
    .lane_sum_f    (lane_sum_f),
    .lane_sum_ff   (lane_sum_ff),
    .score_busy    (score_busy),
    .score_clk_en  (score_clk_en),
    .vec_dx        (vec_dx),
    .vec_dy        (vec_dy),
    .none_ranked   (none_ranked),
    .flat_template (flat_template)
  );

  // difference and result
  adr_diff u_diff (
    .clk           (diff_clk),
    .rst           (core_rst),
    .start         (diff_start),
    .done          (diff_done),
    .busy          (diff_busy),
    .vec_dx        (vec_dx),
    .vec_dy        (vec_dy),
    .thr           (frame_thresh),
    .df_rd_en      (df_rd_en),
    .df_rd_bank    (df_rd_bank),
    .df_rd_addr    (df_rd_addr),
    .df_word       (df_word),
    .df_word_valid (df_word_valid),
    .top_index     (top_index),
    .top_sum       (top_sum)
  );

  adr_result u_result (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst           (core_rst),
    .result_load   (result_load),
    .vec_dx        (vec_dx),
    .vec_dy        (vec_dy),
    .px            (px),
    .py            (py),
    .flat_template (flat_template),
    .none_ranked   (none_ranked),
    .top_index     (top_index),
    .top_sum       (top_sum),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .tvalid_q      (tvalid_q),
    .m_axis_tready (m_axis_tready),
    .result_full   (result_full),
    .frame_number  (frame_number)
  );

endmodule
