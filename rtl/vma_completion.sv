// Write ids and write completions. A write's media id is {1, write id}, and write ids are
// handed out in NDR order, so the id of a line is its ring position taken modulo 512 and the
// write buffer needs no copy of it. An id is pending from the issue of its command until its
// completion; the NDR that would reuse it waits until then. Up to four completions arrive per
// clk_div4 cycle and are applied one per core cycle, which drains each set before the next
// div4 edge brings another. A completion for an id that is not pending is dropped.
module vma_completion (
  input  logic       clk,
  input  logic       rst,
  input  logic       halt,
  input  logic       replay_begin,
  input  logic       div4_edge_prev,

  // media queue unit
  input  logic [3:0]  cpl_in_valid,
  input  logic [39:0] cpl_in_id,
  input  logic [7:0]  cpl_in_status,
  output logic        cpl_ready_req,

  // write commands entering the issue queue
  input  logic        issue_valid,
  input  logic [8:0]  issue_id,

  // NDR loads, one write id each
  input  logic        take,
  output logic        take_ok,

  output logic        write_error,
  output logic        busy
);

  logic [511:0] pending;
  logic [511:0] set_hit;
  logic [511:0] clear_hit;
  logic [8:0]   take_ptr;
  logic [3:0]   slot_valid;
  logic [9:0]   slot_id [4];
  logic [1:0]   slot_status [4];
  logic [1:0]   pick;
  logic         any;
  logic [3:0]   clear;
  logic         done_valid;
  logic [8:0]   done_id;
  logic         done_failed;

  // one completion a cycle
  always_comb begin
    pick = '0;
    any = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (slot_valid[k]) begin
        pick = 2'(k);
        any = 1'b1;
      end
    end
    clear = '0;
    clear[pick] = any;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else if (div4_edge_prev) begin
      slot_valid <= cpl_in_valid;
    end else begin
      slot_valid <= slot_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (div4_edge_prev) begin
      for (int k = 0; k < 4; k++) begin
        slot_id[k] <= cpl_in_id[k * 10 +: 10];
        slot_status[k] <= cpl_in_status[k * 2 +: 2];
      end
    end
  end

  // read ids (bit 9 low) never complete here
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= any & slot_id[pick][9];
    end
    done_id <= slot_id[pick][8:0];
    done_failed <= slot_status[pick] != 2'b00;
  end

  // pending table
  vma_index_decoder #(.COUNT (512)) u_set_hit (
    .valid (issue_valid),
    .index (issue_id),
    .hit   (set_hit)
  );

  vma_index_decoder #(.COUNT (512)) u_clear_hit (
    .valid (done_valid),
    .index (done_id),
    .hit   (clear_hit)
  );

  // The media answers nothing from before a link reset, so the replay starts from an empty
  // table and sets the ids of the writes it issues again.
  always_ff @(posedge clk) begin
    if (rst || replay_begin) begin
      pending <= '0;
    end else begin
      pending <= (pending | set_hit) & ~clear_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_error <= 1'b0;
    end else begin
      write_error <= done_valid & done_failed & pending[done_id];
    end
  end

  // The next NDR's id is checked a cycle ahead, so loads are at least two cycles apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      take_ptr <= '0;
      take_ok <= 1'b0;
    end else begin
      if (take) begin
        take_ptr <= take_ptr + 9'd1;
      end
      take_ok <= ~take & ~pending[take_ptr];
    end
  end

  assign busy = any | done_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_ready_req <= 1'b0;
    end else if (div4_edge_prev) begin
      cpl_ready_req <= ~halt;
    end
  end

  // a new set never lands on an unfinished one, and an id is never issued twice
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!div4_edge_prev || (slot_valid & ~clear) == 4'd0);
      assert (!issue_valid || !pending[issue_id] || replay_begin);
      assert (!take || take_ok);
    end
  end

endmodule
