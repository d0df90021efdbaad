// Media command and completion slot registers on clk_div4
module vma_media_queue (
  input  logic         clk,
  input  logic         rst,

  // core side
  input  logic [3:0]   cmd_stage_valid,
  input  logic [3:0]   cmd_stage_write,
  input  logic [39:0]  cmd_stage_id,
  input  logic [183:0] cmd_stage_addr,
  output logic [2:0]   credit_in,
  output logic [3:0]   cpl_in_valid,
  output logic [39:0]  cpl_in_id,
  output logic [7:0]   cpl_in_status,
  input  logic         cpl_ready_req,

  // media pins
  output logic [3:0]   media_cmd_valid,
  output logic [3:0]   media_cmd_write,
  output logic [39:0]  media_cmd_id,
  output logic [183:0] media_cmd_addr,
  input  logic [2:0]   media_cmd_credit,
  input  logic [3:0]   media_cpl_valid,
  input  logic [39:0]  media_cpl_id,
  input  logic [7:0]   media_cpl_status,
  output logic         media_cpl_ready
);

  logic [2:0] credit_q;
  logic [3:0] cpl_valid_q;
  logic       cpl_ready_q;

  // command slots
  always_ff @(posedge clk) begin
    if (rst) begin
      media_cmd_valid <= '0;
    end else begin
      media_cmd_valid <= cmd_stage_valid;
    end
    media_cmd_write <= cmd_stage_write & cmd_stage_valid;
    media_cmd_id <= cmd_stage_id;
    media_cmd_addr <= cmd_stage_addr;
    if (rst) begin
      media_cmd_write <= '0;
    end
  end

  // The credit pins land in a flop with no logic in front, so the reset clears the
  // count after the flop instead.
  always_ff @(posedge clk) begin
    credit_q <= media_cmd_credit;
  end

  assign credit_in = rst ? '0 : credit_q;

  // completion slots
  always_ff @(posedge clk) begin
    cpl_valid_q <= media_cpl_valid;
    cpl_ready_q <= media_cpl_ready;
    cpl_in_id <= media_cpl_id;
    cpl_in_status <= media_cpl_status;
  end

  assign cpl_in_valid = cpl_valid_q & {4{cpl_ready_q}};

  always_ff @(posedge clk) begin
    if (rst) begin
      media_cpl_ready <= 1'b0;
    end else begin
      media_cpl_ready <= cpl_ready_req;
    end
  end

endmodule
