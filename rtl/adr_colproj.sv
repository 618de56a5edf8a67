module adr_colproj (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  output logic               done,
  output logic               busy,
  output logic               cp_rd_en,
  output logic [7:0]         cp_rd_addr,
  input  logic [15:0][127:0] bank_rdata,
  output logic               pbuf_col_wr_en,
  output logic [7:0]         pbuf_col_wr_addr,
  output logic [31:0]        pbuf_col_wr_data
);

  // tile rows inside each column word
  logic       reading;
  logic [7:0] read_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_count <= 8'd0;
      cp_rd_en <= 1'b0;
    end else begin
      cp_rd_en <= reading;
      if (start) begin
        reading <= 1'b1;
        read_count <= 8'd0;
      end else if (reading) begin
        read_count <= read_count + 8'd1;
        if (read_count == 8'd255) begin
          reading <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      cp_rd_addr <= {read_count[3:0], read_count[7:4]};
    end
  end

  // request tags, aligned with bank_rdata two cycles after the request
  logic       data_valid;
  logic       tag1_valid;
  logic [7:0] tag1_addr;
  logic [7:0] data_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag1_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      tag1_valid <= cp_rd_en;
      data_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_addr <= cp_rd_addr;
    data_addr <= tag1_addr;
  end

  // sums of four banks per column
  logic       quad_valid;
  logic [7:0] quad_addr;
  logic [9:0] quad_sum [16][4];

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      quad_addr <= data_addr;
      for (int k = 0; k < 16; k++) begin
        for (int g = 0; g < 4; g++) begin
          quad_sum[k][g] <= 10'(bank_rdata[4*g][8*k +: 8])
                          + 10'(bank_rdata[4*g + 1][8*k +: 8])
                          + 10'(bank_rdata[4*g + 2][8*k +: 8])
                          + 10'(bank_rdata[4*g + 3][8*k +: 8]);
        end
      end
    end
  end

  // sums of sixteen banks per column
  logic        tile_valid;
  logic [7:0]  tile_addr;
  logic [11:0] tile_sum [16];

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_valid <= 1'b0;
    end else begin
      tile_valid <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      tile_addr <= quad_addr;
      for (int k = 0; k < 16; k++) begin
        tile_sum[k] <= 12'(quad_sum[k][0]) + 12'(quad_sum[k][1]) + 12'(quad_sum[k][2]) + 12'(quad_sum[k][3]);
      end
    end
  end

  // column totals over the sixteen tiles, then written one column a cycle
  logic [15:0] column_acc [16];
  logic [15:0] column_next [16];
  logic [15:0] column_out [16];
  logic        tile_first;
  logic        tile_last;
  logic        writing;
  logic [3:0]  write_word;
  logic [3:0]  write_column;

  assign tile_first = (tile_addr[7:4] == 4'd0);
  assign tile_last = (tile_addr[7:4] == 4'd15);

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      column_next[k] = tile_first ? 16'(tile_sum[k]) : column_acc[k] + 16'(tile_sum[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (tile_valid) begin
      column_acc <= column_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_valid && tile_last) begin
      column_out <= column_next;
      write_word <= tile_addr[3:0];
    end else if (writing) begin
      for (int k = 0; k < 15; k++) begin
        column_out[k] <= column_out[k + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writing <= 1'b0;
      write_column <= 4'd0;
      pbuf_col_wr_en <= 1'b0;
      done <= 1'b0;
    end else begin
      pbuf_col_wr_en <= writing;
      done <= pbuf_col_wr_en & (pbuf_col_wr_addr == 8'd255);
      if (tile_valid && tile_last) begin
        writing <= 1'b1;
        write_column <= 4'd0;
      end else if (writing) begin
        write_column <= write_column + 4'd1;
        if (write_column == 4'd15) begin
          writing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writing) begin
      pbuf_col_wr_addr <= {write_word, write_column};
      pbuf_col_wr_data <= {16'd0, column_out[0]};
    end
  end

  assign busy = reading | cp_rd_en | tag1_valid | data_valid | quad_valid | tile_valid | writing | pbuf_col_wr_en | done;

endmodule
