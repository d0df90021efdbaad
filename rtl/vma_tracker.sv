// Tracker: entry states, allocation and the TRK macros (line address and host tag of each
// entry). A read takes an entry in the cycle its transfer is seen, alternating parity; the
// write buffer takes entries ahead of time, on the other parity in a cycle with a read, and
// writes their TRK fields at the first beat. Each TRK macro serves one access a cycle: DRS
// tag read (fixed slot), then the poison tag read, which may go ahead of one lone queued
// allocation write, then the queued allocation write, then the replay read.
//
// At line rate in both directions a fourth of the TRK slots is free, and the poison tag read
// takes one of them. Req waits for a poison only where line rate leaves it none: while reads
// take one macro (the last two reads on the same one), while the scan waits for room in the
// tag-read queue with no data line in the read buffer, so that poisons alone fill DRS and
// fall behind, and while a backlog of poisons drains.
module vma_tracker
  import vma_pkg::*;
#(
  parameter int TRACKER_DEPTH = 512,
  localparam int EW = $clog2(TRACKER_DEPTH),
  localparam int ROWS = TRACKER_DEPTH / 2
) (
  input  logic                     clk,
  input  logic                     rst,

  // read allocation
  input  logic                     read_seen,
  input  logic [15:0]              read_tag,
  input  logic [45:0]              read_addr,
  output logic                     read_alloc_valid,
  output logic [EW-1:0]            read_alloc_idx,
  input  logic                     host_open,
  input  logic                     read_queue_ok,
  output logic                     req_open,

  // write allocation ahead of the data, and the TRK fields at the first beat
  input  logic                     write_req,
  output logic                     write_grant,
  output logic [EW-1:0]            write_idx,
  input  logic                     write_fill,
  input  logic [EW-1:0]            write_fill_idx,
  input  logic [15:0]              write_tag,
  input  logic [45:0]              write_addr,
  output logic [1:0]               write_fill_room,

  // state events from other units
  input  logic                     return_valid,
  input  logic                     return_accept,
  input  logic [EW-1:0]            return_idx,
  input  logic                     accepted_valid,
  input  logic [EW-1:0]            accepted_idx,
  input  logic [1:0]               expire_valid,
  input  logic [EW-2:0]            expire_row [2],
  input  logic                     walk_valid,
  input  logic [EW-1:0]            walk_idx,
  output logic                     walk_block,

  // state maps
  output logic [TRACKER_DEPTH-1:0] rd_wait_map,
  output logic [TRACKER_DEPTH-1:0] rd_stale_map,
  output logic [9:0]               entries_used,

  // DRS tag read (the return check's fixed slot)
  output logic [15:0]              drs_tag,

  // poison tag reads
  input  logic                     tag_queue_valid,
  input  logic [EW-1:0]            tag_queue_idx,
  output logic                     tag_queue_pop,
  input  logic                     poison_room,
  input  logic                     scan_waits,
  input  logic                     scan_late,
  input  logic                     read_lines_waiting,
  output logic                     poison_tag_valid,
  output logic [15:0]              poison_tag,

  // replay reads
  input  logic                     replay_read_valid,
  input  logic [EW-1:0]            replay_read_idx,
  output logic                     replay_read_grant,
  output logic [45:0]              replay_addr
);

  localparam int TRK_QUEUE_DEPTH = 4;
  localparam int TRK_QUEUE_WIDTH = 8 + TRK_FIELDS;

  logic [TRACKER_DEPTH-1:0] free_map;
  logic [ROWS-1:0]          free_rows [2];
  logic [1:0]               reserve_valid;
  logic [EW-2:0]            reserve_row [2];
  logic [1:0]               ready;
  logic [EW-2:0]            ready_row [2];
  logic [2:0]               ready_count [2];
  logic [1:0]               take;
  logic [1:0]               write_take;
  logic [3:0]               avail_total;
  logic                     read_parity_q;
  logic                     read_parity;
  logic                     write_parity;
  logic                     write_budget;
  logic [1:0]               trk_read_push;
  logic [1:0]               trk_fill_push;
  logic [TRK_QUEUE_WIDTH-1:0] trk_head [2];
  logic [2:0]               trk_count [2];
  logic                     trk_room;
  logic                     req_open_now;
  logic                     read_tick;
  logic [2:0]               read_tokens;
  logic [3:0]               avail_after;
  logic                     tagread_valid;
  logic [EW-1:0]            mark_idx;
  logic [1:0]               drs_read;
  logic [1:0]               poison_read;
  logic [1:0]               read_macros;
  logic                     one_macro;
  logic                     poison_hold;
  logic                     backlog;
  logic [1:0]               poison_pass;
  logic [1:0]               passed_q;
  logic [1:0]               replay_read;
  logic [1:0]               alloc_write;
  logic [1:0]               trk_ce;
  logic [7:0]               trk_addr [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]             trk_rdata [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic                     drs_macro_q;
  logic                     poison_macro_q;
  logic                     replay_macro_q;

  // Mark port: data accepted, then tag read, then the replay walk, which waits.
  assign mark_idx = accepted_valid ? accepted_idx : (tagread_valid ? tag_queue_idx : walk_idx);
  assign walk_block = accepted_valid | tagread_valid;

  // entry states
  vma_entry_state #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_state (
    .clk               (clk),
    .rst               (rst),
    .reserve_valid     (reserve_valid),
    .reserve_row       (reserve_row),
    .alloc_valid       (take),
    .alloc_row         (ready_row),
    .alloc_write       (write_take),
    .return_valid      (return_valid),
    .return_idx        (return_idx),
    .mark_valid        (accepted_valid | tagread_valid | walk_valid),
    .mark_idx          (mark_idx),
    .mark_walk         (~accepted_valid & ~tagread_valid),
    .expire_valid      (expire_valid),
    .expire_row        (expire_row),
    .free_map          (free_map),
    .rd_wait_map       (rd_wait_map),
    .rd_stale_map      (rd_stale_map),
    .entries_used      (entries_used)
  );

  // free-entry finders, one per parity
  for (genvar m = 0; m < 2; m++) begin : g_finder
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign free_rows[m][r] = free_map[2 * r + m];
    end

    vma_entry_finder #(
      .ROWS (ROWS)
    ) u_finder (
      .clk           (clk),
      .rst           (rst),
      .free_rows     (free_rows[m]),
      .reserve_valid (reserve_valid[m]),
      .reserve_row   (reserve_row[m]),
      .take          (take[m]),
      .ready         (ready[m]),
      .ready_row     (ready_row[m]),
      .ready_count   (ready_count[m])
    );
  end

  // read allocation
  assign avail_total = 4'(ready_count[0]) + 4'(ready_count[1]);
  assign read_parity = ready[read_parity_q] ? read_parity_q : ~read_parity_q;
  assign read_alloc_valid = read_seen;
  assign read_alloc_idx = {ready_row[read_parity], read_parity};

  // the macros of the last two reads
  always_ff @(posedge clk) begin
    if (rst) begin
      read_parity_q <= 1'b0;
      read_macros <= 2'b01;
    end else if (read_seen) begin
      read_parity_q <= ~read_parity;
      read_macros <= {read_macros[0], read_parity};
    end
  end

  // Write allocation takes the other parity than a read of the same cycle, so that a cycle
  // in which Req is closed cannot cost the write buffer an entry that reads later catch up
  // on. It keeps back the index that a read let through by the current ready may still need.
  assign write_parity = read_seen ? ~read_parity
                      : (ready[~read_parity_q] ? ~read_parity_q : read_parity_q);
  assign write_budget = avail_total >= 4'(req_open_now) + 4'(read_seen) + 4'd1;
  assign write_grant = write_req & write_budget & ready[write_parity];
  assign write_idx = {ready_row[write_parity], write_parity};

  assign write_take[0] = write_grant & ~write_parity;
  assign write_take[1] = write_grant & write_parity;
  assign take[0] = (read_seen & ~read_parity) | write_take[0];
  assign take[1] = (read_seen & read_parity) | write_take[1];

  // Host Req ready for the next cycle. A ready set now lets one more read land two cycles
  // later, with one already on its way, and a first beat checks its own room, so no TRK
  // queue ever holds more than four writes.
  assign avail_after = avail_total - 4'(read_seen) - 4'(write_grant);
  assign trk_room = (3'(trk_count[0]) + 3'(trk_read_push[0]) + 3'(trk_fill_push[0]) <= 3'd2)
                  & (3'(trk_count[1]) + 3'(trk_read_push[1]) + 3'(trk_fill_push[1]) <= 3'd2);
  // Reads are taken at one every second cycle on average, the rate the DRS channel can
  // return them, so that reads cannot fill the tracker ahead of the writes. A few tokens
  // let reads catch up after a stall.
  assign one_macro = read_macros[0] == read_macros[1];
  // An expiry that the scan finds late marks a backlog, after a DRS stall or a lowered
  // DEADLINE, which drains only while Req waits; Req then waits until the tag-read queue is
  // empty. At line rate with reads on both macros the scan keeps up.
  always_ff @(posedge clk) begin
    if (rst) begin
      backlog <= 1'b0;
    end else if (scan_late) begin
      backlog <= 1'b1;
    end else if (~tag_queue_valid) begin
      backlog <= 1'b0;
    end
  end
  assign poison_hold = tag_queue_valid & (one_macro | backlog | (scan_waits & ~read_lines_waiting));
  assign req_open = host_open & read_queue_ok & trk_room & (read_tokens != 3'd0)
                  & (avail_after >= 4'(req_open_now) + 4'd1) & ~poison_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_open_now <= 1'b0;
      read_tick <= 1'b0;
      read_tokens <= '0;
    end else begin
      req_open_now <= req_open;
      read_tick <= ~read_tick;
      read_tokens <= read_tokens + 3'(read_tick & (read_tokens != 3'd4)) - 3'(req_open);
    end
  end

  // Allocation writes into the TRK queues. The write goes ahead of every read but the DRS
  // tag read, which takes at most every second cycle, and a poison tag read, which may go
  // ahead of a write only while it is alone in its queue, is for another row and has not
  // been passed before. A queue head therefore waits at most three cycles, and a queued
  // write reaches its macro within ten. A read answer cannot reach its DRS tag read sooner
  // than twelve cycles after its allocation, a poison tag read passes only a write of
  // another row, and a replay read uses a macro only while its queue is empty, so no tag
  // read ever finds a row whose write is still queued.
  for (genvar m = 0; m < 2; m++) begin : g_trk
    assign trk_read_push[m] = read_seen & (read_parity == 1'(m));
    assign trk_fill_push[m] = write_fill & (write_fill_idx[0] == 1'(m));
    assign write_fill_room[m] = 3'(trk_count[m]) + 3'(trk_read_push[m]) <= 3'd2;

    vma_fifo2 #(
      .WIDTH (TRK_QUEUE_WIDTH),
      .DEPTH (TRK_QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .rst         (rst),
      .push_a      (trk_fill_push[m]),
      .push_a_data ({8'(write_fill_idx[EW-1:1]), write_tag, write_addr}),
      .push_b      (trk_read_push[m]),
      .push_b_data ({8'(ready_row[m]), read_tag, read_addr}),
      .pop         (alloc_write[m]),
      .head        (trk_head[m]),
      .count       (trk_count[m])
    );

    // port arbitration
    // An answer that comes after its read expired is dropped and needs no tag.
    assign drs_read[m] = return_accept & (return_idx[0] == 1'(m));
    assign poison_pass[m] = (trk_count[m] == 3'd1) & ~passed_q[m]
                          & (trk_head[m][TRK_QUEUE_WIDTH-1 -: 8] != 8'(tag_queue_idx[EW-1:1]));
    assign poison_read[m] = tag_queue_valid & poison_room & ~accepted_valid & (tag_queue_idx[0] == 1'(m))
                          & ~drs_read[m] & ((trk_count[m] == 3'd0) | poison_pass[m]);
    assign alloc_write[m] = (trk_count[m] != 3'd0) & ~drs_read[m] & ~poison_read[m];

    // a queue head is passed at most once
    always_ff @(posedge clk) begin
      if (rst) begin
        passed_q[m] <= 1'b0;
      end else if (alloc_write[m]) begin
        passed_q[m] <= 1'b0;
      end else if (poison_read[m] & (trk_count[m] != 3'd0)) begin
        passed_q[m] <= 1'b1;
      end
    end

`ifndef SYNTHESIS
    // a queue head waits at most three cycles (not checked while the reset is unknown)
    logic [1:0] head_wait;
    always_ff @(posedge clk) begin
      if (rst !== 1'b0) begin
        head_wait <= '0;
      end else begin
        head_wait <= ((trk_count[m] != 3'd0) & ~alloc_write[m]) ? head_wait + 2'd1 : 2'd0;
        assert (!(trk_count[m] != 3'd0 && !alloc_write[m] && head_wait == 2'd3));
      end
    end
`endif
    assign replay_read[m] = replay_read_valid & (replay_read_idx[0] == 1'(m)) & ~drs_read[m] & ~poison_read[m]
                          & (trk_count[m] == 3'd0);
    assign trk_ce[m] = drs_read[m] | poison_read[m] | replay_read[m] | alloc_write[m];

    always_comb begin
      if (drs_read[m]) begin
        trk_addr[m] = 8'(return_idx[EW-1:1]);
      end else if (poison_read[m]) begin
        trk_addr[m] = 8'(tag_queue_idx[EW-1:1]);
      end else if (replay_read[m]) begin
        trk_addr[m] = 8'(replay_read_idx[EW-1:1]);
      end else begin
        trk_addr[m] = trk_head[m][TRK_QUEUE_WIDTH-1 -: 8];
      end
    end

    vma_sram_256x128 u_trk (
      .clk   (clk),
      .ce    (trk_ce[m]),
      .we    (alloc_write[m]),
      .addr  (trk_addr[m]),
      .wdata ({(128 - TRK_FIELDS)'(0), trk_head[m][TRK_FIELDS-1:0]}),
      .rdata (trk_rdata[m])
    );
  end

  assign tagread_valid = |poison_read;
  assign tag_queue_pop = tagread_valid;
  assign replay_read_grant = |replay_read;

  // read data routing
  always_ff @(posedge clk) begin
    if (rst) begin
      poison_tag_valid <= 1'b0;
    end else begin
      poison_tag_valid <= tagread_valid;
    end
    drs_macro_q <= return_idx[0];
    poison_macro_q <= tag_queue_idx[0];
    replay_macro_q <= replay_read_idx[0];
  end

  // a seen read always finds a reserved index
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!read_seen || ready != 2'b00);
    end
  end

  assign drs_tag = trk_rdata[drs_macro_q][TRK_TAG_LSB +: 16];
  assign poison_tag = trk_rdata[poison_macro_q][TRK_TAG_LSB +: 16];
  assign replay_addr = trk_rdata[replay_macro_q][TRK_ADDR_LSB +: 46];

endmodule
