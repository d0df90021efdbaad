// Host response channels. Each output register loads when it is empty or its ready is high.
// NDRs wait in a small FIFO and are held back while the issue queue could not take the
// write command that their transfer releases, or while the next write id is still pending. DRS beats pass straight into the output
// register when it is free; the FIFO only catches beats already in flight when ready fell.
module vma_host_out (
  input  logic         clk,
  input  logic         rst,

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

  // NDR from the write buffer
  input  logic         ndr_push,
  input  logic [15:0]  ndr_push_tag,
  input  logic [45:0]  ndr_push_addr,
  output logic         ndr_room,
  input  logic         ndr_load_ok,
  output logic         ndr_take,

  // NDR transfers seen one cycle later
  output logic         ndr_fire,
  output logic [45:0]  ndr_fire_addr,

  // DRS beats from the read buffer
  input  logic         drs_beat_valid,
  input  logic [255:0] drs_beat_data,
  input  logic [15:0]  drs_beat_tag,
  input  logic         drs_beat_last,
  input  logic         drs_beat_poison,
  output logic         drs_fire
);

  localparam int NDR_DEPTH = 4;
  localparam int NDR_WIDTH = 16 + 46;
  localparam int DRS_DEPTH = 5;
  localparam int DRS_WIDTH = 256 + 16 + 1 + 1;

  logic [NDR_WIDTH-1:0] ndr_head;
  logic [2:0]           ndr_count;
  logic                 ndr_load;
  logic [45:0]          ndr_out_addr;
  logic [DRS_WIDTH-1:0] drs_head;
  logic [2:0]           drs_count;
  logic                 drs_load;
  logic                 drs_from_fifo;
  logic                 drs_from_beat;
  logic                 drs_push;

  assign s2m_ndr_opcode = 3'b000;
  assign s2m_drs_opcode = 3'b000;

  // NDR queue
  vma_fifo #(
    .WIDTH (NDR_WIDTH),
    .DEPTH (NDR_DEPTH)
  ) u_ndr_fifo (
    .clk       (clk),
    .rst       (rst),
    .flush     (1'b0),
    .push      (ndr_push),
    .push_data ({ndr_push_tag, ndr_push_addr}),
    .pop       (ndr_take),
    .head      (ndr_head),
    .count     (ndr_count)
  );

  assign ndr_room = ndr_count != 3'(NDR_DEPTH);

  // NDR output register
  assign ndr_load = ~s2m_ndr_valid | s2m_ndr_ready;
  assign ndr_take = ndr_load & (ndr_count != 3'd0) & ndr_load_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2m_ndr_valid <= 1'b0;
    end else if (ndr_load) begin
      s2m_ndr_valid <= ndr_take;
    end
  end

  always_ff @(posedge clk) begin
    if (ndr_take) begin
      {s2m_ndr_tag, ndr_out_addr} <= ndr_head;
    end
  end

  // NDR transfer record
  always_ff @(posedge clk) begin
    if (rst) begin
      ndr_fire <= 1'b0;
    end else begin
      ndr_fire <= s2m_ndr_valid & s2m_ndr_ready;
    end
  end

  always_ff @(posedge clk) begin
    ndr_fire_addr <= ndr_out_addr;
  end

  // DRS skid FIFO
  assign drs_load = ~s2m_drs_valid | s2m_drs_ready;
  assign drs_from_fifo = drs_load & (drs_count != 3'd0);
  assign drs_from_beat = drs_load & (drs_count == 3'd0) & drs_beat_valid;
  assign drs_push = drs_beat_valid & ~drs_from_beat;
  assign drs_fire = s2m_drs_valid & s2m_drs_ready;

  vma_fifo #(
    .WIDTH (DRS_WIDTH),
    .DEPTH (DRS_DEPTH)
  ) u_drs_fifo (
    .clk       (clk),
    .rst       (rst),
    .flush     (1'b0),
    .push      (drs_push),
    .push_data ({drs_beat_tag, drs_beat_last, drs_beat_poison, drs_beat_data}),
    .pop       (drs_from_fifo),
    .head      (drs_head),
    .count     (drs_count)
  );

  // DRS output register
  always_ff @(posedge clk) begin
    if (rst) begin
      s2m_drs_valid <= 1'b0;
    end else if (drs_load) begin
      s2m_drs_valid <= drs_from_fifo | drs_from_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (drs_from_fifo) begin
      {s2m_drs_tag, s2m_drs_last, s2m_drs_poison, s2m_drs_data} <= drs_head;
    end else if (drs_from_beat) begin
      s2m_drs_tag <= drs_beat_tag;
      s2m_drs_last <= drs_beat_last;
      s2m_drs_poison <= drs_beat_poison;
      s2m_drs_data <= drs_beat_data;
    end
    if (rst) begin
      s2m_drs_last <= 1'b0;
      s2m_drs_poison <= 1'b0;
    end
  end

endmodule
