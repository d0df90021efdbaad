// Host request channels. Req and RwD land in input flops with no logic in front, and we see
// a transfer one cycle later as the captured valid ANDed with the ready that was on the pin.
// Reads go straight to allocation, whose ready already leaves room for the reads in flight.
// Write beats enter a three-beat skid FIFO whose ready counts the beats that may still come.
module vma_host_in (
  input  logic         clk,
  input  logic         rst,

  // M2S Req
  input  logic         m2s_req_valid,
  output logic         m2s_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   m2s_req_opcode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  m2s_req_tag,
  input  logic [45:0]  m2s_req_addr,

  // M2S RwD
  input  logic         m2s_rwd_valid,
  output logic         m2s_rwd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   m2s_rwd_opcode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  m2s_rwd_tag,
  input  logic [45:0]  m2s_rwd_addr,
  input  logic [255:0] m2s_rwd_data,
  input  logic         m2s_rwd_last,
  input  logic         m2s_rwd_poison,

  // reads to allocation
  input  logic         req_open,
  output logic         read_seen,
  output logic [15:0]  read_tag,
  output logic [45:0]  read_addr,

  // write beats to the write buffer
  input  logic         rwd_open,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic         beat_poison,
  output logic [15:0]  beat_tag,
  output logic [45:0]  beat_addr,
  input  logic         beat_pop
);

  localparam int BEAT_DEPTH = 3;
  localparam int BEAT_WIDTH = 256 + 1 + 1 + 16 + 46;

  logic                  req_valid_q;
  logic                  req_ready_d;
  logic                  rwd_valid_q;
  logic                  rwd_ready_d;
  logic [15:0]           rwd_tag_q;
  logic [45:0]           rwd_addr_q;
  logic [255:0]          rwd_data_q;
  logic                  rwd_last_q;
  logic                  rwd_poison_q;
  logic                  rwd_seen;
  logic [BEAT_WIDTH-1:0] beat_head;
  logic [1:0]            beat_count;
  logic [2:0]            beat_count_next;
  logic                  beat_pop_now;

  // Req input flops
  always_ff @(posedge clk) begin
    req_valid_q <= m2s_req_valid;
    read_tag <= m2s_req_tag;
    read_addr <= m2s_req_addr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m2s_req_ready <= 1'b0;
      req_ready_d <= 1'b0;
    end else begin
      m2s_req_ready <= req_open;
      req_ready_d <= m2s_req_ready;
    end
  end

  assign read_seen = req_valid_q & req_ready_d;

  // RwD input flops
  always_ff @(posedge clk) begin
    rwd_valid_q <= m2s_rwd_valid;
    rwd_tag_q <= m2s_rwd_tag;
    rwd_addr_q <= m2s_rwd_addr;
    rwd_data_q <= m2s_rwd_data;
    rwd_last_q <= m2s_rwd_last;
    rwd_poison_q <= m2s_rwd_poison;
  end

  assign rwd_seen = rwd_valid_q & rwd_ready_d;

  // beat skid FIFO
  vma_fifo #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (BEAT_DEPTH)
  ) u_beats (
    .clk       (clk),
    .rst       (rst),
    .flush     (1'b0),
    .push      (rwd_seen),
    .push_data ({rwd_addr_q, rwd_tag_q, rwd_poison_q, rwd_last_q, rwd_data_q}),
    .pop       (beat_pop_now),
    .head      (beat_head),
    .count     (beat_count)
  );

  assign beat_valid = beat_count != 2'd0;
  assign beat_pop_now = beat_pop & beat_valid;
  assign {beat_addr, beat_tag, beat_poison, beat_last, beat_data} = beat_head;

  // RwD ready leaves room for the beat that may transfer while this decision is in flight
  assign beat_count_next = 3'(beat_count) + 3'(rwd_seen) - 3'(beat_pop_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      m2s_rwd_ready <= 1'b0;
      rwd_ready_d <= 1'b0;
    end else begin
      m2s_rwd_ready <= rwd_open & (beat_count_next + 3'(m2s_rwd_ready) + 3'd1 <= 3'(BEAT_DEPTH));
      rwd_ready_d <= m2s_rwd_ready;
    end
  end

endmodule
