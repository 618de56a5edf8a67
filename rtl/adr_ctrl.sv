module adr_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_valid,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_thresh,
  output logic [7:0]  frame_thresh,
  output logic        accept_en,
  input  logic        frame_start,
  input  logic        frame_done,
  input  logic        frame_error,
  output logic        colproj_start,
  input  logic        colproj_done,
  output logic        period_start,
  input  logic        period_done,
  output logic        corr_start,
  input  logic        corr_done,
  output logic        diff_start,
  input  logic        diff_done,
  output logic        result_load,
  input  logic        result_full,
  input  logic [15:0] frame_number,
  input  logic [7:0]  vec_dx,
  input  logic [7:0]  vec_dy,
  input  logic [5:0]  px,
  input  logic [5:0]  py,
  input  logic        flat_template,
  input  logic        none_ranked,
  output logic        status_event,
  output logic [63:0] status_word
);

  logic        banks_free;
  logic        load_pending;
  logic [15:0] error_count;
  logic        error_seen;
  logic [31:0] last_result;

  // input side: a frame holds the banks from its first beat until its result is loaded
  always_ff @(posedge clk) begin
    if (rst) begin
      banks_free <= 1'b1;
    end else if (frame_error | result_load) begin
      banks_free <= 1'b1;
    end else if (frame_start) begin
      banks_free <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_en <= 1'b0;
    end else begin
      accept_en <= banks_free & cfg_valid & cfg_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      frame_thresh <= cfg_thresh;
    end
  end

  // steps, each started by the done of the one before
  always_ff @(posedge clk) begin
    if (rst) begin
      colproj_start <= 1'b0;
      period_start <= 1'b0;
      corr_start <= 1'b0;
      diff_start <= 1'b0;
    end else begin
      colproj_start <= frame_done;
      period_start <= colproj_done;
      corr_start <= period_done;
      diff_start <= corr_done;
    end
  end

  // the frame waits after its difference step while the result buffer is still full
  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
    end else if (diff_done) begin
      load_pending <= 1'b1;
    end else if (result_load) begin
      load_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_load <= 1'b0;
    end else begin
      result_load <= load_pending & ~result_full & ~result_load;
    end
  end

  // status: the framing-error count saturates at 65,535 until the next core reset. The error pulse
  // comes from the frame input across the block and is registered here first; the count and the
  // status event follow it one cycle later together, so that the status word sent with the event
  // holds the new count (plan, section Speed grade 1.5 GHz, control).
  always_ff @(posedge clk) begin
    if (rst) begin
      error_seen <= 1'b0;
    end else begin
      error_seen <= frame_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_count <= 16'd0;
    end else if (error_seen && error_count != 16'hffff) begin
      error_count <= error_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_result <= 32'd0;
    end else if (result_load) begin
      last_result <= {none_ranked, flat_template, py, 2'b00, px, vec_dy, vec_dx};
    end
  end

  assign status_event = result_load | error_seen;
  assign status_word = {last_result, error_count, frame_number};

  // assertions hold from the first reset on
  logic reset_seen;

  adr_reset_seen u_reset_seen (
    .clk  (clk),
    .rst  (rst),
    .seen (reset_seen)
  );

  result_load_when_free: assert property (@(posedge clk) disable iff (rst !== 1'b0) reset_seen && result_load |-> !result_full);

endmodule
