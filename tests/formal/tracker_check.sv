// Mutant 26: a poison tag-read mark never meets a read return on its own macro
(* blackbox *)
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
endmodule

module tracker_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         read_seen,
  input  logic [15:0]  read_tag,
  input  logic [45:0]  read_addr,
  input  logic         host_open,
  input  logic         read_queue_ok,
  input  logic         write_req,
  input  logic         write_fill,
  input  logic [8:0]   write_fill_idx,
  input  logic [15:0]  write_tag,
  input  logic [45:0]  write_addr,
  input  logic         return_valid,
  input  logic         return_accept,
  input  logic [8:0]   return_idx,
  input  logic         accepted_valid,
  input  logic [8:0]   accepted_idx,
  input  logic [1:0]   expire_valid,
  input  logic [7:0]   expire_row [2],
  input  logic         walk_valid,
  input  logic [8:0]   walk_idx,
  input  logic         tag_queue_valid,
  input  logic [8:0]   tag_queue_idx,
  input  logic         poison_room,
  input  logic         replay_read_valid,
  input  logic [8:0]   replay_read_idx
);
  logic read_alloc_valid, req_open, write_grant, walk_block, tag_queue_pop;
  logic poison_tag_valid, replay_read_grant;
  logic [8:0] read_alloc_idx, write_idx;
  logic [1:0] write_fill_room;
  logic [511:0] rd_wait_map, rd_stale_map;
  logic [9:0] entries_used;
  logic [15:0] drs_tag, poison_tag;
  logic [45:0] replay_addr;
  logic initial_step = 1'b1;

  vma_tracker #(.TRACKER_DEPTH (512)) dut (.*);

  always_ff @(posedge clk) initial_step <= 1'b0;

  always_comb begin
    if (initial_step) assume (rst);
    if (!initial_step && !rst) begin
      // a tag-read mark never meets a read return on its own TRK macro
      assert (!(tag_queue_pop && return_valid && return_idx[0] == tag_queue_idx[0]));
      // and it never shares the mark port with a data-accepted mark
      assert (!(tag_queue_pop && accepted_valid));
    end
  end
endmodule
