// AXI4-Lite register file on clk_div2. Every AXI input is captured at each edge together
// with the ready that was driven, and a ready is raised for a single cycle only once its
// valid has been seen, so one write and one read are in progress at a time. W is taken only
// after AW, and the register is written in the same edge that loads the B response.
module vma_regs (
  input  logic        clk,
  input  logic        rst,

  // core side
  output logic [31:0] deadline,
  output logic [5:0]  credits,
  input  logic [31:0] count_reads,
  input  logic [31:0] count_writes,
  input  logic [31:0] count_poisons,
  input  logic [31:0] count_late,
  input  logic [31:0] count_write_errors,
  input  logic [31:0] count_link_resets,
  input  logic        status_link_rst,
  input  logic        status_replay,
  input  logic [9:0]  status_entries,

  // AXI4-Lite pins
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp
);

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] DEADLINE_OFFSET = 12'h004;
  localparam logic [11:0] CREDITS_OFFSET = 12'h008;
  localparam logic [11:0] STATUS_OFFSET = 12'h00C;
  localparam logic [11:0] READS_OFFSET = 12'h010;
  localparam logic [11:0] WRITES_OFFSET = 12'h014;
  localparam logic [11:0] POISONS_OFFSET = 12'h018;
  localparam logic [11:0] LATE_OFFSET = 12'h01C;
  localparam logic [11:0] WRITE_ERRORS_OFFSET = 12'h020;
  localparam logic [11:0] LINK_RESETS_OFFSET = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h564D_0100;
  localparam logic [31:0] DEADLINE_RESET = 32'h0000_0800;
  localparam logic [5:0] CREDITS_RESET = 6'd32;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        aw_valid_q;
  logic        aw_ready_q;
  logic [11:0] aw_addr_q;
  logic        w_valid_q;
  logic        w_ready_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        ar_valid_q;
  logic        ar_ready_q;
  logic [11:0] ar_addr_q;
  logic        aw_taken;
  logic        w_taken;
  logic        ar_taken;
  logic        aw_held;
  logic        write_deadline;
  logic        write_credits;
  logic [31:0] read_data;
  logic        read_error;

  // input capture
  always_ff @(posedge clk) begin
    aw_valid_q <= axi_awvalid;
    aw_ready_q <= axi_awready;
    aw_addr_q <= axi_awaddr;
    w_valid_q <= axi_wvalid;
    w_ready_q <= axi_wready;
    w_data_q <= axi_wdata;
    w_strb_q <= axi_wstrb;
    ar_valid_q <= axi_arvalid;
    ar_ready_q <= axi_arready;
    ar_addr_q <= axi_araddr;
  end

  assign aw_taken = aw_valid_q & aw_ready_q;
  assign w_taken = w_valid_q & w_ready_q;
  assign ar_taken = ar_valid_q & ar_ready_q;

  // handshakes
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      aw_held <= 1'b0;
    end else begin
      axi_awready <= aw_valid_q & ~axi_awready & ~aw_taken & ~aw_held & ~axi_bvalid;
      axi_wready <= w_valid_q & ~axi_wready & ~w_taken & aw_held;
      axi_arready <= ar_valid_q & ~axi_arready & ~ar_taken & ~axi_rvalid;
      if (aw_taken) begin
        aw_held <= 1'b1;
      end else if (w_taken) begin
        aw_held <= 1'b0;
      end
    end
  end

  // write address decode
  always_ff @(posedge clk) begin
    if (aw_taken) begin
      write_deadline <= aw_addr_q == DEADLINE_OFFSET;
      write_credits <= aw_addr_q == CREDITS_OFFSET;
    end
  end

  // writable registers
  always_ff @(posedge clk) begin
    if (rst) begin
      deadline <= DEADLINE_RESET;
      credits <= CREDITS_RESET;
    end else if (w_taken) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (write_deadline && w_strb_q[byte_index]) begin
          deadline[byte_index*8 +: 8] <= w_data_q[byte_index*8 +: 8];
        end
      end
      if (write_credits && w_strb_q[0]) begin
        credits <= w_data_q[5:0];
      end
    end
  end

  // write response
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bvalid <= 1'b0;
    end else if (!axi_bvalid || axi_bready) begin
      axi_bvalid <= w_taken;
    end
    if (w_taken) begin
      axi_bresp <= (write_deadline | write_credits) ? OKAY : SLVERR;
    end
    if (rst) begin
      axi_bresp <= OKAY;
    end
  end

  // read decode
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (ar_addr_q)
      ID_OFFSET: read_data = ID_VALUE;
      DEADLINE_OFFSET: read_data = deadline;
      CREDITS_OFFSET: read_data = {26'd0, credits};
      STATUS_OFFSET: read_data = {6'd0, status_entries, 14'd0, status_replay, status_link_rst};
      READS_OFFSET: read_data = count_reads;
      WRITES_OFFSET: read_data = count_writes;
      POISONS_OFFSET: read_data = count_poisons;
      LATE_OFFSET: read_data = count_late;
      WRITE_ERRORS_OFFSET: read_data = count_write_errors;
      LINK_RESETS_OFFSET: read_data = count_link_resets;
      default: read_error = 1'b1;
    endcase
  end

  // read response
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rvalid <= 1'b0;
    end else if (!axi_rvalid || axi_rready) begin
      axi_rvalid <= ar_taken;
    end
    if (ar_taken) begin
      axi_rdata <= read_data;
      axi_rresp <= read_error ? SLVERR : OKAY;
    end
    if (rst) begin
      axi_rresp <= OKAY;
    end
  end

endmodule
