// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 128;
  localparam int MAX_CYCLES = 8192;

  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b1;
  logic scan_enable = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Resets are held asserted and every functional input is tied low, because in
  // shift only the SI pins matter.
  brotula_vma dut (
    .clk_core         (clk_core),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .rst_clkdiv_n     (1'b0),
    .rst_core_n       (1'b0),
    .rst_div2_n       (1'b0),
    .rst_div4_n       (1'b0),
    .m2s_req_valid    (1'b0),
    .m2s_req_opcode   (4'd0),
    .m2s_req_tag      (16'd0),
    .m2s_req_addr     (46'd0),
    .m2s_rwd_valid    (1'b0),
    .m2s_rwd_opcode   (4'd0),
    .m2s_rwd_tag      (16'd0),
    .m2s_rwd_addr     (46'd0),
    .m2s_rwd_data     (256'd0),
    .m2s_rwd_last     (1'b0),
    .m2s_rwd_poison   (1'b0),
    .s2m_ndr_ready    (1'b0),
    .s2m_drs_ready    (1'b0),
    .media_wr_ready   (1'b0),
    .media_rd_valid   (1'b0),
    .media_rd_id      (10'd0),
    .media_rd_data    (512'd0),
    .media_rd_error   (1'b0),
    .media_cmd_credit (3'd0),
    .media_cpl_valid  (4'd0),
    .media_cpl_id     (40'd0),
    .media_cpl_status (8'd0),
    .axi_awvalid      (1'b0),
    .axi_awaddr       (12'd0),
    .axi_wvalid       (1'b0),
    .axi_wdata        (32'd0),
    .axi_wstrb        (4'd0),
    .axi_bready       (1'b0),
    .axi_arvalid      (1'b0),
    .axi_araddr       (12'd0),
    .axi_rready       (1'b0)
  );

  int length [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int longest;
  int value;
  int cycles;
  int failed;
  logic expected;

  // Chain lengths from the scan chain report
  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value < 1) begin
        $display("SCAN FAIL: no length for chain %0d", k);
        $fatal(1);
      end
      length[k] = value;
      longest = (length[k] > longest) ? length[k] : longest;
    end
    cycles = longest + PATTERN_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chain of %0d flops is longer than the bench allows", longest);
      $fatal(1);
    end

    // Patterns
    // Each chain starts with 0011 repeated and goes on with its own LFSR sequence,
    // so a chain that reaches the wrong output or has the wrong length mismatches.
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1234_5678 ^ (32'h9E37_79B9 * (k + 1));
      for (int n = 0; n < cycles; n++) begin
        if (n < 16) begin
          sent[k][n] = n[1];
        end else begin
          sent[k][n] = lfsr[k][0];
          lfsr[k] = {1'b0, lfsr[k][31:1]} ^ (lfsr[k][0] ? 32'h8020_0003 : 32'h0);
        end
      end
      errors[k] = 0;
      checked[k] = 0;
    end

    // Shift
    // Every SDFH flop has only QN, so a chain of odd length returns the pattern
    // inverted. scan_out is sampled with the clock low, before each rising edge.
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = sent[k][n];
      end
      #1;
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= length[k] && n < length[k] + PATTERN_BITS) begin
          expected = sent[k][n - length[k]] ^ length[k][0];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 4) begin
              $display("chain %0d: cycle %0d scan_out %b, expected %b", k, n, scan_out[k], expected);
            end
            errors[k]++;
          end
        end
      end
      #1.5 scan_clk = 1'b1;
      #2.5 scan_clk = 1'b0;
    end

    // Results
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (errors[k] == 0 && checked[k] == PATTERN_BITS) begin
        $display("chain %2d length %4d PASS", k, length[k]);
      end else begin
        $display("chain %2d length %4d FAIL %0d of %0d bits wrong", k, length[k], errors[k], checked[k]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
      $finish;
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
  end

endmodule
