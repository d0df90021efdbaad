// Media-link reset control and replay. Issue stops until both media domains are out of reset
// and the core's pipelines hold nothing from before. We then reload the credits and clear the
// write ids, re-send the commands of buffered writes whose NDR went out (ring order, each with
// the write id of its line) and walk the entries by index, issuing waiting reads again and
// freeing expired ones.
module vma_replay
  import vma_pkg::*;
#(
  parameter int TRACKER_DEPTH = 512,
  localparam int EW = $clog2(TRACKER_DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     link_rst,
  input  logic                     quiet,

  // link state
  output logic                     halt,
  output logic                     replay_begin,
  output logic                     replaying,
  output logic                     host_open,
  output logic                     ndr_push_open,

  // NDR transfers and buffered lines
  input  logic                     ndr_fire,
  output logic [8:0]               ndr_line,
  input  logic [8:0]               wb_free_ptr,
  output logic [6:0]               probe_line,
  input  logic [EW-1:0]            probe_entry,

  // entry states
  input  logic [TRACKER_DEPTH-1:0] rd_wait_map,
  input  logic [TRACKER_DEPTH-1:0] rd_stale_map,
  input  logic [1:0]               expire_valid,
  input  logic [EW-2:0]            expire_row [2],
  input  logic                     walk_block,
  output logic                     walk_valid,
  output logic [EW-1:0]            walk_idx,

  // TRK reads and issue queue pushes
  input  logic                     queue_room,
  output logic                     trk_read_valid,
  output logic [EW-1:0]            trk_read_idx,
  input  logic                     trk_read_grant,
  input  logic [45:0]              trk_addr,
  output logic                     push_valid,
  output logic                     push_write,
  output logic [9:0]               push_id,
  output logic [45:0]              push_addr
);

  localparam int GROUPS = TRACKER_DEPTH / 16;
  localparam int GW = $clog2(GROUPS);

  logic [2:0]    state;
  logic [8:0]    ndr_ptr;
  logic [8:0]    line_ptr;
  logic          line_loaded;
  logic [EW-1:0] line_entry;
  logic [GW-1:0] group_ptr;
  logic          group_loaded;
  logic [15:0]   group_waiting;
  logic [15:0]   group_stale;
  logic [15:0]   group_left;
  logic [15:0]   group_expire;
  logic [3:0]    pick;
  logic          pick_found;
  logic          pick_waiting;
  logic [EW-1:0] pick_idx;
  logic          push_pending;
  logic          push_pending_write;
  logic [EW-1:0] push_pending_id;
  logic [8:0]    push_pending_line;
  logic          write_step;
  logic          read_issue;
  logic          group_done;
  logic          group_last;

  assign probe_line = line_ptr[6:0];

  // next entry of the loaded group that needs work
  assign group_left = group_waiting | group_stale;

  always_comb begin
    pick = '0;
    pick_found = 1'b0;
    for (int b = 15; b >= 0; b--) begin
      if (group_left[b]) begin
        pick = 4'(b);
        pick_found = 1'b1;
      end
    end
  end

  assign pick_waiting = group_waiting[pick];
  assign pick_idx = {group_ptr, pick};
  assign group_last = group_ptr == GW'(GROUPS - 1);
  assign group_done = (state == LINK_REPLAY_READS) & group_loaded & ~pick_found;

  // walk steps
  assign trk_read_valid = ((state == LINK_REPLAY_WRITES) & line_loaded & queue_room)
                        | ((state == LINK_REPLAY_READS) & group_loaded & pick_found & pick_waiting & queue_room);
  assign trk_read_idx = (state == LINK_REPLAY_WRITES) ? line_entry : pick_idx;
  assign write_step = (state == LINK_REPLAY_WRITES) & line_loaded & queue_room & trk_read_grant;
  assign read_issue = (state == LINK_REPLAY_READS) & group_loaded & pick_found & pick_waiting
                    & queue_room & trk_read_grant;
  // a completion in the same cycle takes the shared release port first
  assign walk_valid = (state == LINK_REPLAY_READS) & group_loaded & pick_found & ~pick_waiting & ~walk_block;
  assign walk_idx = pick_idx;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= LINK_RESET;
    end else if (link_rst) begin
      state <= LINK_RESET;
    end else begin
      case (state)
        LINK_RESET: begin
          if (quiet) begin
            state <= LINK_REPLAY_BEGIN;
          end
        end
        LINK_REPLAY_BEGIN: begin
          state <= LINK_REPLAY_WRITES;
        end
        LINK_REPLAY_WRITES: begin
          // An NDR seen in this cycle would be missed by both paths, so it is waited out.
          if (!line_loaded && line_ptr == ndr_ptr && !ndr_fire && !push_pending) begin
            state <= LINK_REPLAY_READS;
          end
        end
        LINK_REPLAY_READS: begin
          if (group_done && group_last) begin
            state <= LINK_RUN;
          end
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // write walk, one line per two cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      line_loaded <= 1'b0;
    end else if (state != LINK_REPLAY_WRITES) begin
      line_loaded <= 1'b0;
    end else if (write_step) begin
      line_loaded <= 1'b0;
    end else if (!line_loaded && line_ptr != ndr_ptr) begin
      line_loaded <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LINK_REPLAY_BEGIN) begin
      line_ptr <= wb_free_ptr;
    end else if (write_step) begin
      line_ptr <= line_ptr + 9'd1;
    end
    if (!line_loaded) begin
      line_entry <= probe_entry;
    end
  end

  // Read walk. While the host is shut out only expiries change a waiting entry, and the
  // copy takes them as they come: an expired read is freed by the walk instead of issued.
  // An expiry in the cycle of its read's issue leaves the read issued, and its answer frees
  // the entry as a late one.
  always_comb begin
    group_expire = '0;
    for (int m = 0; m < 2; m++) begin
      if (expire_valid[m] && expire_row[m][EW-2:3] == group_ptr) begin
        group_expire[{expire_row[m][2:0], 1'(m)}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_loaded <= 1'b0;
    end else if (state != LINK_REPLAY_READS) begin
      group_loaded <= 1'b0;
    end else begin
      group_loaded <= ~group_loaded | pick_found;
    end
  end

  always_ff @(posedge clk) begin
    if (state != LINK_REPLAY_READS) begin
      group_ptr <= '0;
    end else if (group_done && !group_last) begin
      group_ptr <= group_ptr + GW'(1);
    end
    if (!group_loaded) begin
      group_waiting <= rd_wait_map[group_ptr * 16 +: 16] & ~group_expire;
      group_stale <= rd_stale_map[group_ptr * 16 +: 16] | group_expire;
    end else begin
      group_waiting <= group_waiting & ~group_expire;
      group_stale <= group_stale | (group_waiting & group_expire);
      if (walk_valid || read_issue) begin
        group_waiting[pick] <= 1'b0;
        group_stale[pick] <= 1'b0;
      end
    end
  end

  // issue queue push with the address read from TRK
  always_ff @(posedge clk) begin
    if (rst || link_rst) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= write_step | read_issue;
    end
    push_pending_write <= state == LINK_REPLAY_WRITES;
    push_pending_id <= trk_read_idx;
    push_pending_line <= line_ptr;
  end

  assign push_valid = push_pending & ~link_rst;
  assign push_write = push_pending_write;
  assign push_id = push_pending_write ? {1'b1, push_pending_line} : 10'(push_pending_id);
  assign push_addr = trk_addr;

  // NDR transfers in ring order
  always_ff @(posedge clk) begin
    if (rst) begin
      ndr_ptr <= '0;
    end else if (ndr_fire) begin
      ndr_ptr <= ndr_ptr + 9'd1;
    end
  end

  assign ndr_line = ndr_ptr;

  // link state outputs
  assign halt = (state == LINK_RESET) | link_rst;
  assign replay_begin = (state == LINK_REPLAY_BEGIN) & ~link_rst;
  assign replaying = (state == LINK_REPLAY_BEGIN) | (state == LINK_REPLAY_WRITES) | (state == LINK_REPLAY_READS);
  assign host_open = (state == LINK_RUN) & ~link_rst;
  assign ndr_push_open = ((state == LINK_RUN) | (state == LINK_REPLAY_READS)) & ~link_rst;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write_step && read_issue));
    end
  end

endmodule
