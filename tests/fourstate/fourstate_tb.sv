// Four-state reset check: no control output is unknown once its reset has acted
`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_HALF_PERIOD = 0.588;

  // At power-on the divided clocks start four or five core cycles after
  // rst_clkdiv_n rises, and a reset then takes four or five clk_div4 edges (four
  // core cycles each) to reach its flops, so checking starts 32 core cycles in.
  // The other resets are held beyond that, so that an output flop without a
  // reset is seen as x while its reset is still asserted.
  localparam int RESET_LATENCY = 32;
  localparam int POWER_ON_GAP = 48;
  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 300;

  logic         clk_core = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_clkdiv_n = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_div2_n = 1'b0;
  logic         rst_div4_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [15:0]  scan_in = '0;
  wire          div2_phase;
  wire          div4_phase;
  wire  [15:0]  scan_out;

  // Inputs
  // Valids are low and readies high throughout. Every payload input is x, so an
  // unqualified payload bit that reaches a control output shows up here.
  logic         m2s_req_valid = 1'b0;
  logic [3:0]   m2s_req_opcode = 'x;
  logic [15:0]  m2s_req_tag = 'x;
  logic [45:0]  m2s_req_addr = 'x;
  logic         m2s_rwd_valid = 1'b0;
  logic [3:0]   m2s_rwd_opcode = 'x;
  logic [15:0]  m2s_rwd_tag = 'x;
  logic [45:0]  m2s_rwd_addr = 'x;
  logic [255:0] m2s_rwd_data = 'x;
  logic         m2s_rwd_last = 1'bx;
  logic         m2s_rwd_poison = 1'bx;
  logic         s2m_ndr_ready = 1'b1;
  logic         s2m_drs_ready = 1'b1;
  logic         media_wr_ready = 1'b1;
  logic         media_rd_valid = 1'b0;
  logic [9:0]   media_rd_id = 'x;
  logic [511:0] media_rd_data = 'x;
  logic         media_rd_error = 1'bx;
  logic [2:0]   media_cmd_credit = 3'd0;
  logic [3:0]   media_cpl_valid = 4'd0;
  logic [39:0]  media_cpl_id = 'x;
  logic [7:0]   media_cpl_status = 'x;
  logic         axi_awvalid = 1'b0;
  logic [11:0]  axi_awaddr = 'x;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = 'x;
  logic [3:0]   axi_wstrb = 'x;
  logic         axi_bready = 1'b1;
  logic         axi_arvalid = 1'b0;
  logic [11:0]  axi_araddr = 'x;
  logic         axi_rready = 1'b1;

  // Outputs
  wire          m2s_req_ready;
  wire          m2s_rwd_ready;
  wire          s2m_ndr_valid;
  wire  [2:0]   s2m_ndr_opcode;
  wire  [15:0]  s2m_ndr_tag;
  wire          s2m_drs_valid;
  wire  [2:0]   s2m_drs_opcode;
  wire  [15:0]  s2m_drs_tag;
  wire  [255:0] s2m_drs_data;
  wire          s2m_drs_last;
  wire          s2m_drs_poison;
  wire          media_wr_valid;
  wire  [9:0]   media_wr_id;
  wire  [511:0] media_wr_data;
  wire          media_wr_poison;
  wire          media_rd_ready;
  wire  [3:0]   media_cmd_valid;
  wire  [3:0]   media_cmd_write;
  wire  [39:0]  media_cmd_id;
  wire  [183:0] media_cmd_addr;
  wire          media_cpl_ready;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;

  brotula_vma dut (.*);

  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;

  // Control outputs
  localparam int CONTROLS = 24;
  logic [CONTROLS-1:0][63:0] control;
  string control_name [CONTROLS] = '{
    "m2s_req_ready", "m2s_rwd_ready", "s2m_ndr_valid", "s2m_ndr_opcode",
    "s2m_drs_valid", "s2m_drs_opcode", "s2m_drs_last", "s2m_drs_poison",
    "media_wr_valid", "media_wr_poison", "media_rd_ready", "media_cmd_valid",
    "media_cmd_write", "media_cpl_ready", "axi_awready", "axi_wready",
    "axi_bvalid", "axi_bresp", "axi_arready", "axi_rvalid",
    "axi_rresp", "div2_phase", "div4_phase", "scan_out"
  };

  assign control[0] = 64'(m2s_req_ready);
  assign control[1] = 64'(m2s_rwd_ready);
  assign control[2] = 64'(s2m_ndr_valid);
  assign control[3] = 64'(s2m_ndr_opcode);
  assign control[4] = 64'(s2m_drs_valid);
  assign control[5] = 64'(s2m_drs_opcode);
  assign control[6] = 64'(s2m_drs_last);
  assign control[7] = 64'(s2m_drs_poison);
  assign control[8] = 64'(media_wr_valid);
  assign control[9] = 64'(media_wr_poison);
  assign control[10] = 64'(media_rd_ready);
  assign control[11] = 64'(media_cmd_valid);
  assign control[12] = 64'(media_cmd_write);
  assign control[13] = 64'(media_cpl_ready);
  assign control[14] = 64'(axi_awready);
  assign control[15] = 64'(axi_wready);
  assign control[16] = 64'(axi_bvalid);
  assign control[17] = 64'(axi_bresp);
  assign control[18] = 64'(axi_arready);
  assign control[19] = 64'(axi_rvalid);
  assign control[20] = 64'(axi_rresp);
  assign control[21] = 64'(div2_phase);
  assign control[22] = 64'(div4_phase);
  assign control[23] = 64'(scan_out);

  // Monitor
  // Outputs change only at clk_core edges (the divided edges coincide with them),
  // so sampling at every falling edge sees each value.
  logic checking = 1'b0;
  string phase = "power-on";
  int unknown_count = 0;
  int samples = 0;
  logic [CONTROLS-1:0] reported = '0;
  int unknown_samples [CONTROLS];

  always @(negedge clk_core) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(control[i])) begin
          unknown_count++;
          unknown_samples[i]++;
          if (!reported[i]) begin
            $display("%0.3f ns: %s is %0b during %s", $realtime, control_name[i], control[i], phase);
            reported[i] = 1'b1;
          end
        end
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // The host links must be open again after each reset, or the check above would
  // pass on a block that never leaves reset.
  int stuck_count = 0;

  task automatic settle();
    core_cycles(RUN_CYCLES);
    if (m2s_req_ready !== 1'b1 || m2s_rwd_ready !== 1'b1) begin
      $display("host readies %b%b %0d cycles after %s", m2s_req_ready, m2s_rwd_ready, RUN_CYCLES, phase);
      stuck_count++;
    end
  endtask

  task automatic pulse(input int which);
    case (which)
      0: begin
        phase = "rst_clkdiv_n";
        rst_clkdiv_n = 1'b0;
      end
      1: begin
        phase = "rst_core_n";
        rst_core_n = 1'b0;
      end
      2: begin
        phase = "rst_div2_n";
        rst_div2_n = 1'b0;
      end
      default: begin
        phase = "rst_div4_n";
        rst_div4_n = 1'b0;
      end
    endcase
    core_cycles(RESET_CYCLES);
    rst_clkdiv_n = 1'b1;
    rst_core_n = 1'b1;
    rst_div2_n = 1'b1;
    rst_div4_n = 1'b1;
    settle();
  endtask

  // Sequence
  initial begin
    core_cycles(20);

    // Power-on: every reset asserted, the divider released first
    rst_clkdiv_n = 1'b1;
    core_cycles(RESET_LATENCY);
    checking = 1'b1;
    core_cycles(POWER_ON_GAP - RESET_LATENCY);
    rst_core_n = 1'b1;
    rst_div2_n = 1'b1;
    rst_div4_n = 1'b1;
    settle();

    // Each reset alone
    for (int which = 0; which < 4; which++) begin
      pulse(which);
    end

    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_samples[i] > 0) begin
        $display("%s unknown in %0d of %0d samples", control_name[i], unknown_samples[i], samples);
      end
    end
    if (unknown_count == 0 && stuck_count == 0 && samples > 0) begin
      $display("FOURSTATE PASS: %0d control outputs known in %0d samples", CONTROLS, samples);
      $finish;
    end else begin
      $display("FOURSTATE FAIL: %0d unknown samples, %0d resets without recovery", unknown_count, stuck_count);
      $fatal(1);
    end
  end

endmodule
