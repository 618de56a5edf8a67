`timescale 1ns / 1ps

module chain_flush_tb;

  // chain lengths and polarities from the layout
  `include "chain_table.svh"

  localparam real HALF_PERIOD = 2.5;
  localparam int COMPARED = 256;
  localparam int CYCLES = MAX_LENGTH + COMPARED;

  logic        test_clk;
  logic [23:0] scan_in;
  logic [23:0] scan_out;

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

  // both clock ports follow the tester clock in phase; resets are held high
  gonbad_adr dut (
    .clk           (test_clk),
    .rst_n         (1'b1),
    .hclk          (test_clk),
    .hresetn       (1'b1),
    .s_axis_tdata  (128'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tlast  (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tlast  (),
    .pt_in         (256'd0),
    .pt_out        (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // a chain of length L shows at cycle c what entered at cycle c - L + 1
  function automatic bit follows(int chain, int length, bit inverted);
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - length + 1] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int unsigned state [CHAINS];
    int failures;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain][cycle] = state[chain][0];
      end
    end

    test_clk = 1'b0;
    scan_in = '0;
    #(4 * HALF_PERIOD);

    // shift, sampling each output late in the low phase
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = sent[chain][cycle];
      end
      #(HALF_PERIOD);
      test_clk = 1'b1;
      #(HALF_PERIOD);
      test_clk = 1'b0;
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (follows(chain, LENGTH[chain], INVERTED[chain])) begin
        $display("chain %0d length %0d: pass", chain, LENGTH[chain]);
      end else begin
        string found;
        failures++;
        found = "no shift of the input";
        for (int length = 1; length < CYCLES - COMPARED / 2; length++) begin
          if (follows(chain, length, 1'b0)) begin
            found = $sformatf("the input shifted by %0d, not inverted", length);
            break;
          end
          if (follows(chain, length, 1'b1)) begin
            found = $sformatf("the input shifted by %0d, inverted", length);
            break;
          end
        end
        $display("chain %0d length %0d%s: FAIL, scan_out shows %s", chain, LENGTH[chain],
                 INVERTED[chain] ? " inverted" : "", found);
      end
    end

    if (failures == 0) begin
      $display("CHAIN FLUSH PASS: %0d chains, %0d bits compared on each", CHAINS, COMPARED);
    end else begin
      $display("CHAIN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
