// Brotula-VMA top level: clock and reset unit, core, media units and register file
module brotula_vma #(
  parameter int TRACKER_DEPTH = 512
) (
  // clocks, resets, test
  input  logic         clk_core,
  input  logic         scan_clk,
  input  logic         rst_clkdiv_n,
  input  logic         rst_core_n,
  input  logic         rst_div2_n,
  input  logic         rst_div4_n,
  output logic         div2_phase,
  output logic         div4_phase,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  // M2S Req
  input  logic         m2s_req_valid,
  output logic         m2s_req_ready,
  input  logic [3:0]   m2s_req_opcode,
  input  logic [15:0]  m2s_req_tag,
  input  logic [45:0]  m2s_req_addr,

  // M2S RwD
  input  logic         m2s_rwd_valid,
  output logic         m2s_rwd_ready,
  input  logic [3:0]   m2s_rwd_opcode,
  input  logic [15:0]  m2s_rwd_tag,
  input  logic [45:0]  m2s_rwd_addr,
  input  logic [255:0] m2s_rwd_data,
  input  logic         m2s_rwd_last,
  input  logic         m2s_rwd_poison,

  // S2M NDR
  output logic         s2m_ndr_valid,
  input  logic         s2m_ndr_ready,
  output logic [2:0]   s2m_ndr_opcode,
  output logic [15:0]  s2m_ndr_tag,

  // S2M DRS
  output logic         s2m_drs_valid,
  input  logic         s2m_drs_ready,
  output logic [2:0]   s2m_drs_opcode,
  output logic [15:0]  s2m_drs_tag,
  output logic [255:0] s2m_drs_data,
  output logic         s2m_drs_last,
  output logic         s2m_drs_poison,

  // media write and read data
  output logic         media_wr_valid,
  input  logic         media_wr_ready,
  output logic [9:0]   media_wr_id,
  output logic [511:0] media_wr_data,
  output logic         media_wr_poison,
  input  logic         media_rd_valid,
  output logic         media_rd_ready,
  input  logic [9:0]   media_rd_id,
  input  logic [511:0] media_rd_data,
  input  logic         media_rd_error,

  // media command and completion queues
  output logic [3:0]   media_cmd_valid,
  output logic [3:0]   media_cmd_write,
  output logic [39:0]  media_cmd_id,
  output logic [183:0] media_cmd_addr,
  input  logic [2:0]   media_cmd_credit,
  input  logic [3:0]   media_cpl_valid,
  input  logic [39:0]  media_cpl_id,
  input  logic [7:0]   media_cpl_status,
  output logic         media_cpl_ready,

  // AXI4-Lite registers
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp
);

  logic         clk_core_tree;
  logic         clk_div2_tree;
  logic         clk_div4_tree;
  logic         core_rst;
  logic         div2_rst;
  logic         div4_rst;
  logic         regs_rst;
  logic         link_rst;
  logic         div2_edge_next;
  logic         div4_edge_next;
  logic         wr_offer_valid;
  logic [9:0]   wr_offer_id;
  logic [511:0] wr_offer_data;
  logic         wr_offer_poison;
  logic         wr_space;
  logic         wr_accepted;
  logic         rd_in_valid;
  logic [9:0]   rd_in_id;
  logic [511:0] rd_in_data;
  logic         rd_in_error;
  logic         rd_ready_req;
  logic [3:0]   cmd_stage_valid;
  logic [3:0]   cmd_stage_write;
  logic [39:0]  cmd_stage_id;
  logic [183:0] cmd_stage_addr;
  logic [2:0]   credit_in;
  logic [3:0]   cpl_in_valid;
  logic [39:0]  cpl_in_id;
  logic [7:0]   cpl_in_status;
  logic         cpl_ready_req;
  logic [31:0]  deadline;
  logic [5:0]   credits;
  logic [31:0]  count_reads;
  logic [31:0]  count_writes;
  logic [31:0]  count_poisons;
  logic [31:0]  count_late;
  logic [31:0]  count_write_errors;
  logic [31:0]  count_link_resets;
  logic         status_link_rst;
  logic         status_replay;
  logic [9:0]   status_entries;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  vma_clock_reset u_clock_reset (
    .clk_core       (clk_core),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .rst_clkdiv_n   (rst_clkdiv_n),
    .rst_core_n     (rst_core_n),
    .rst_div2_n     (rst_div2_n),
    .rst_div4_n     (rst_div4_n),
    .clk_core_tree  (clk_core_tree),
    .clk_div2_tree  (clk_div2_tree),
    .clk_div4_tree  (clk_div4_tree),
    .core_rst       (core_rst),
    .div2_rst       (div2_rst),
    .div4_rst       (div4_rst),
    .regs_rst       (regs_rst),
    .link_rst       (link_rst),
    .div2_edge_next (div2_edge_next),
    .div4_edge_next (div4_edge_next),
    .div2_phase     (div2_phase),
    .div4_phase     (div4_phase)
  );

  vma_core #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_core (
    .clk                (clk_core_tree),
    .rst                (core_rst),
    .link_rst           (link_rst),
    .div2_edge_next     (div2_edge_next),
    .div4_edge_next     (div4_edge_next),
    .m2s_req_valid      (m2s_req_valid),
    .m2s_req_ready      (m2s_req_ready),
    .m2s_req_opcode     (m2s_req_opcode),
    .m2s_req_tag        (m2s_req_tag),
    .m2s_req_addr       (m2s_req_addr),
    .m2s_rwd_valid      (m2s_rwd_valid),
    .m2s_rwd_ready      (m2s_rwd_ready),
    .m2s_rwd_opcode     (m2s_rwd_opcode),
    .m2s_rwd_tag        (m2s_rwd_tag),
    .m2s_rwd_addr       (m2s_rwd_addr),
    .m2s_rwd_data       (m2s_rwd_data),
    .m2s_rwd_last       (m2s_rwd_last),
    .m2s_rwd_poison     (m2s_rwd_poison),
    .s2m_ndr_valid      (s2m_ndr_valid),
    .s2m_ndr_ready      (s2m_ndr_ready),
    .s2m_ndr_opcode     (s2m_ndr_opcode),
    .s2m_ndr_tag        (s2m_ndr_tag),
    .s2m_drs_valid      (s2m_drs_valid),
    .s2m_drs_ready      (s2m_drs_ready),
    .s2m_drs_opcode     (s2m_drs_opcode),
    .s2m_drs_tag        (s2m_drs_tag),
    .s2m_drs_data       (s2m_drs_data),
    .s2m_drs_last       (s2m_drs_last),
    .s2m_drs_poison     (s2m_drs_poison),
    .wr_offer_valid     (wr_offer_valid),
    .wr_offer_id        (wr_offer_id),
    .wr_offer_data      (wr_offer_data),
    .wr_offer_poison    (wr_offer_poison),
    .wr_space           (wr_space),
    .wr_accepted        (wr_accepted),
    .rd_in_valid        (rd_in_valid),
    .rd_in_id           (rd_in_id),
    .rd_in_data         (rd_in_data),
    .rd_in_error        (rd_in_error),
    .rd_ready_req       (rd_ready_req),
    .cmd_stage_valid    (cmd_stage_valid),
    .cmd_stage_write    (cmd_stage_write),
    .cmd_stage_id       (cmd_stage_id),
    .cmd_stage_addr     (cmd_stage_addr),
    .credit_in          (credit_in),
    .cpl_in_valid       (cpl_in_valid),
    .cpl_in_id          (cpl_in_id),
    .cpl_in_status      (cpl_in_status),
    .cpl_ready_req      (cpl_ready_req),
    .deadline           (deadline),
    .credits            (credits),
    .count_reads        (count_reads),
    .count_writes       (count_writes),
    .count_poisons      (count_poisons),
    .count_late         (count_late),
    .count_write_errors (count_write_errors),
    .count_link_resets  (count_link_resets),
    .status_link_rst    (status_link_rst),
    .status_replay      (status_replay),
    .status_entries     (status_entries)
  );

  vma_media_data u_media_data (
    .clk             (clk_div2_tree),
    .rst             (div2_rst),
    .wr_offer_valid  (wr_offer_valid),
    .wr_offer_id     (wr_offer_id),
    .wr_offer_data   (wr_offer_data),
    .wr_offer_poison (wr_offer_poison),
    .wr_space        (wr_space),
    .wr_accepted     (wr_accepted),
    .rd_in_valid     (rd_in_valid),
    .rd_in_id        (rd_in_id),
    .rd_in_data      (rd_in_data),
    .rd_in_error     (rd_in_error),
    .rd_ready_req    (rd_ready_req),
    .media_wr_valid  (media_wr_valid),
    .media_wr_ready  (media_wr_ready),
    .media_wr_id     (media_wr_id),
    .media_wr_data   (media_wr_data),
    .media_wr_poison (media_wr_poison),
    .media_rd_valid  (media_rd_valid),
    .media_rd_ready  (media_rd_ready),
    .media_rd_id     (media_rd_id),
    .media_rd_data   (media_rd_data),
    .media_rd_error  (media_rd_error)
  );

  vma_media_queue u_media_queue (
    .clk              (clk_div4_tree),
    .rst              (div4_rst),
    .cmd_stage_valid  (cmd_stage_valid),
    .cmd_stage_write  (cmd_stage_write),
    .cmd_stage_id     (cmd_stage_id),
    .cmd_stage_addr   (cmd_stage_addr),
    .credit_in        (credit_in),
    .cpl_in_valid     (cpl_in_valid),
    .cpl_in_id        (cpl_in_id),
    .cpl_in_status    (cpl_in_status),
    .cpl_ready_req    (cpl_ready_req),
    .media_cmd_valid  (media_cmd_valid),
    .media_cmd_write  (media_cmd_write),
    .media_cmd_id     (media_cmd_id),
    .media_cmd_addr   (media_cmd_addr),
    .media_cmd_credit (media_cmd_credit),
    .media_cpl_valid  (media_cpl_valid),
    .media_cpl_id     (media_cpl_id),
    .media_cpl_status (media_cpl_status),
    .media_cpl_ready  (media_cpl_ready)
  );

  vma_regs u_regs (
    .clk                (clk_div2_tree),
    .rst                (regs_rst),
    .deadline           (deadline),
    .credits            (credits),
    .count_reads        (count_reads),
    .count_writes       (count_writes),
    .count_poisons      (count_poisons),
    .count_late         (count_late),
    .count_write_errors (count_write_errors),
    .count_link_resets  (count_link_resets),
    .status_link_rst    (status_link_rst),
    .status_replay      (status_replay),
    .status_entries     (status_entries),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp)
  );

endmodule
