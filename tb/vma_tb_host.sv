// Host model: CXL.mem M2S requests and S2M response readies on clk_core
module vma_tb_host (
  input  logic         clk,
  input  logic         rst_core_n,
  input  int unsigned  seed,

  output logic         m2s_req_valid,
  input  logic         m2s_req_ready,
  output logic [3:0]   m2s_req_opcode,
  output logic [15:0]  m2s_req_tag,
  output logic [45:0]  m2s_req_addr,

  output logic         m2s_rwd_valid,
  input  logic         m2s_rwd_ready,
  output logic [3:0]   m2s_rwd_opcode,
  output logic [15:0]  m2s_rwd_tag,
  output logic [45:0]  m2s_rwd_addr,
  output logic [255:0] m2s_rwd_data,
  output logic         m2s_rwd_last,
  output logic         m2s_rwd_poison,

  output logic         s2m_ndr_ready,
  output logic         s2m_drs_ready
);

  import vma_tb_pkg::*;

  typedef struct {
    logic [45:0] addr;
    logic [3:0]  opcode;
    logic [15:0] tag;
  } read_request_t;

  typedef struct {
    logic [45:0]  addr;
    logic [3:0]   opcode;
    logic [15:0]  tag;
    logic [511:0] data;
    logic [1:0]   poison;
  } write_request_t;

  // knobs set by the test
  int          req_gap_percent = 0;
  int          rwd_gap_percent = 0;
  int          ndr_ready_percent = 100;
  int          drs_ready_percent = 100;
  bit          ndr_ready_hold = 0;

  read_request_t  read_queue[$];
  write_request_t write_queue[$];

  int unsigned read_count = 0;
  int unsigned write_count = 0;
  int unsigned rng = 1;

  logic [15:0] next_read_tag = 16'h0000;
  logic [15:0] next_write_tag = 16'h8000;

  // driven state, copied to the ports at the falling edge
  logic         req_valid_q = 0;
  read_request_t req_head;
  logic         rwd_valid_q = 0;
  logic         rwd_beat_q = 0;
  write_request_t rwd_head;
  logic         ndr_ready_q = 1;
  logic         drs_ready_q = 1;
  bit           seeded = 0;

  function automatic int unsigned random32();
    if (!seeded) begin
      rng = seed * 32'h2545_F491 + 32'h1234_5677;
      seeded = 1;
    end
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  // requests from the test
  function automatic void push_read(input logic [45:0] addr, input logic [3:0] opcode = 4'h1);
    read_request_t request;
    request.addr = addr;
    request.opcode = opcode;
    request.tag = next_read_tag;
    next_read_tag = (next_read_tag + 1) & 16'h7FFF;
    read_queue.push_back(request);
  endfunction

  function automatic void push_write(input logic [45:0] addr, input logic [1:0] poison = 2'b00,
                                     input logic [3:0] opcode = 4'h1);
    write_request_t request;
    write_count++;
    request.addr = addr;
    request.opcode = opcode;
    request.tag = next_write_tag;
    request.data = write_line(write_count, addr);
    request.poison = poison;
    next_write_tag = 16'h8000 | ((next_write_tag + 1) & 16'h7FFF);
    write_queue.push_back(request);
  endfunction

  function automatic bit idle();
    return read_queue.size() == 0 && write_queue.size() == 0 && !req_valid_q && !rwd_valid_q;
  endfunction

  function automatic void flush();
    read_queue.delete();
    write_queue.delete();
  endfunction

  always @(posedge clk) begin
    // transfers at this edge
    if (req_valid_q && m2s_req_ready) begin
      req_valid_q = 0;
      read_count++;
    end
    if (rwd_valid_q && m2s_rwd_ready) begin
      if (rwd_beat_q) begin
        rwd_valid_q = 0;
        rwd_beat_q = 0;
      end else begin
        rwd_beat_q = 1;
      end
    end

    // A core reset drops a line whose first beat was taken, because the block forgets it.
    if (!rst_core_n && rwd_valid_q && rwd_beat_q) begin
      rwd_valid_q = 0;
      rwd_beat_q = 0;
    end

    // next request
    if (!req_valid_q && read_queue.size() > 0 && !chance(req_gap_percent)) begin
      req_head = read_queue.pop_front();
      req_valid_q = 1;
    end
    if (!rwd_valid_q && write_queue.size() > 0 && !chance(rwd_gap_percent)) begin
      rwd_head = write_queue.pop_front();
      rwd_valid_q = 1;
      rwd_beat_q = 0;
    end

    // response readies
    ndr_ready_q = !ndr_ready_hold && chance(ndr_ready_percent);
    drs_ready_q = chance(drs_ready_percent);
  end

  always @(negedge clk) begin
    m2s_req_valid  <= req_valid_q;
    m2s_req_opcode <= req_head.opcode;
    m2s_req_tag    <= req_head.tag;
    m2s_req_addr   <= req_head.addr;

    m2s_rwd_valid  <= rwd_valid_q;
    m2s_rwd_opcode <= rwd_head.opcode;
    m2s_rwd_tag    <= rwd_head.tag;
    m2s_rwd_addr   <= rwd_head.addr;
    m2s_rwd_data   <= rwd_beat_q ? rwd_head.data[511:256] : rwd_head.data[255:0];
    m2s_rwd_last   <= rwd_beat_q;
    m2s_rwd_poison <= rwd_beat_q ? rwd_head.poison[1] : rwd_head.poison[0];

    s2m_ndr_ready  <= ndr_ready_q;
    s2m_drs_ready  <= drs_ready_q;
  end

endmodule
