// Media data port registers on clk_div2. Write lines from the core enter a two-entry FIFO
// whose head register drives media_wr, and wr_space tells the core a div2 cycle ahead that
// it may offer the next line. Read returns are captured at every edge together with the
// ready that was driven, so the core sees each transfer exactly once.
module vma_media_data (
  input  logic         clk,
  input  logic         rst,

  // core side
  input  logic         wr_offer_valid,
  input  logic [9:0]   wr_offer_id,
  input  logic [511:0] wr_offer_data,
  input  logic         wr_offer_poison,
  output logic         wr_space,
  output logic         wr_accepted,
  output logic         rd_in_valid,
  output logic [9:0]   rd_in_id,
  output logic [511:0] rd_in_data,
  output logic         rd_in_error,
  input  logic         rd_ready_req,

  // media pins
  output logic         media_wr_valid,
  input  logic         media_wr_ready,
  output logic [9:0]   media_wr_id,
  output logic [511:0] media_wr_data,
  output logic         media_wr_poison,
  input  logic         media_rd_valid,
  output logic         media_rd_ready,
  input  logic [9:0]   media_rd_id,
  input  logic [511:0] media_rd_data,
  input  logic         media_rd_error
);

  logic         head_load;
  logic         spare_load;
  logic         spare_valid;
  logic         spare_valid_next;
  logic [9:0]   spare_id;
  logic [511:0] spare_data;
  logic         spare_poison;
  logic         rd_valid_q;
  logic         rd_ready_q;

  // write FIFO control
  assign head_load = ~media_wr_valid | media_wr_ready;
  assign spare_load = wr_offer_valid & (spare_valid | ~head_load);
  assign spare_valid_next = head_load ? spare_valid & wr_offer_valid : spare_valid | wr_offer_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      media_wr_valid <= 1'b0;
      spare_valid <= 1'b0;
      wr_space <= 1'b0;
    end else begin
      if (head_load) begin
        media_wr_valid <= spare_valid | wr_offer_valid;
      end
      spare_valid <= spare_valid_next;
      wr_space <= ~spare_valid_next;
    end
  end

  // The output valid is still high at the first edge that samples the reset, so a
  // transfer there is recorded too: the media keeps that line, and the core must
  // not replay it.
  always_ff @(posedge clk) begin
    wr_accepted <= media_wr_valid & media_wr_ready;
  end

  // write FIFO data
  always_ff @(posedge clk) begin
    if (head_load) begin
      media_wr_id <= spare_valid ? spare_id : wr_offer_id;
      media_wr_data <= spare_valid ? spare_data : wr_offer_data;
      media_wr_poison <= spare_valid ? spare_poison : (wr_offer_valid & wr_offer_poison);
    end
    if (spare_load) begin
      spare_id <= wr_offer_id;
      spare_data <= wr_offer_data;
      spare_poison <= wr_offer_poison;
    end
    if (rst) begin
      media_wr_poison <= 1'b0;
    end
  end

  // read capture
  always_ff @(posedge clk) begin
    rd_valid_q <= media_rd_valid;
    rd_ready_q <= media_rd_ready;
    rd_in_id <= media_rd_id;
    rd_in_data <= media_rd_data;
    rd_in_error <= media_rd_error;
  end

  assign rd_in_valid = rd_valid_q & rd_ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      media_rd_ready <= 1'b0;
    end else begin
      media_rd_ready <= rd_ready_req;
    end
  end

endmodule
