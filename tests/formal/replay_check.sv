// Mutant 29: a replay write push never meets an open host read port
module replay_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         link_rst,
  input  logic         quiet,
  input  logic         ndr_fire,
  input  logic [8:0]   wb_free_ptr,
  input  logic [8:0]   probe_entry,
  input  logic [511:0] rd_wait_map,
  input  logic [511:0] rd_stale_map,
  input  logic [1:0]   expire_valid,
  input  logic [7:0]   expire_row [2],
  input  logic         walk_block,
  input  logic         queue_room,
  input  logic         trk_read_grant,
  input  logic [45:0]  trk_addr,
  input  logic         read_seen
);
  logic halt, replay_begin, replaying, host_open, ndr_push_open;
  logic [8:0] ndr_line;
  logic [6:0] probe_line;
  logic walk_valid, trk_read_valid, push_valid, push_write;
  logic [8:0] walk_idx, trk_read_idx;
  logic [9:0] push_id;
  logic [45:0] push_addr;
  logic initial_step = 1'b1;

  vma_replay #(.TRACKER_DEPTH (512)) dut (.*);

  always_ff @(posedge clk) initial_step <= 1'b0;

  always_comb begin
    if (initial_step) assume (rst);
    if (!initial_step && !rst) begin
      // push_b_valid and the mutant's select differ only here
      assert (!(push_valid && push_write && read_seen && host_open));
      assert (!(push_valid && push_write && host_open));
    end
  end
endmodule
