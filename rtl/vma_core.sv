// Core of the adapter on clk_core: host channels, tracker, watchdog, issue queue, write and
// read buffers, completions, link-reset replay and counters. It talks to the divided-clock
// units only through registers that change in the core cycle after a divided edge, and
// samples their outputs in that same cycle.
module vma_core #(
  parameter int TRACKER_DEPTH = 512
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         link_rst,
  input  logic         div2_edge_next,
  input  logic         div4_edge_next,

  // M2S Req
  input  logic         m2s_req_valid,
  output logic         m2s_req_ready,
  input  logic [3:0]   m2s_req_opcode,
  input  logic [15:0]  m2s_req_tag,
  input  logic [45:0]  m2s_req_addr,

  // M2S RwD
  input  logic         m2s_rwd_valid,
  output logic         m2s_rwd_ready,
  input  logic [3:0]   m2s_rwd_opcode,
  input  logic [15:0]  m2s_rwd_tag,
  input  logic [45:0]  m2s_rwd_addr,
  input  logic [255:0] m2s_rwd_data,
  input  logic         m2s_rwd_last,
  input  logic         m2s_rwd_poison,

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

  // media data unit
  output logic         wr_offer_valid,
  output logic [9:0]   wr_offer_id,
  output logic [511:0] wr_offer_data,
  output logic         wr_offer_poison,
  input  logic         wr_space,
  input  logic         wr_accepted,
  input  logic         rd_in_valid,
  input  logic [9:0]   rd_in_id,
  input  logic [511:0] rd_in_data,
  input  logic         rd_in_error,
  output logic         rd_ready_req,

  // media queue unit
  output logic [3:0]   cmd_stage_valid,
  output logic [3:0]   cmd_stage_write,
  output logic [39:0]  cmd_stage_id,
  output logic [183:0] cmd_stage_addr,
  input  logic [2:0]   credit_in,
  input  logic [3:0]   cpl_in_valid,
  input  logic [39:0]  cpl_in_id,
  input  logic [7:0]   cpl_in_status,
  output logic         cpl_ready_req,

  // register file
  input  logic [31:0]  deadline,
  input  logic [5:0]   credits,
  output logic [31:0]  count_reads,
  output logic [31:0]  count_writes,
  output logic [31:0]  count_poisons,
  output logic [31:0]  count_late,
  output logic [31:0]  count_write_errors,
  output logic [31:0]  count_link_resets,
  output logic         status_link_rst,
  output logic         status_replay,
  output logic [9:0]   status_entries
);

  localparam int EW = $clog2(TRACKER_DEPTH);

  // timebase and configuration
  logic                     div2_edge_prev;
  logic                     div4_edge_prev;
  logic [31:0]              now;
  logic [31:0]              deadline_q;
  logic [5:0]               credits_q;
  logic                     link_rst_d;

  // host input
  logic                     req_open;
  logic                     read_seen;
  logic [15:0]              read_tag;
  logic [45:0]              read_addr;
  logic                     beat_valid;
  logic [255:0]             beat_data;
  logic                     beat_last;
  logic                     beat_poison;
  logic [15:0]              beat_tag;
  logic [45:0]              beat_addr;
  logic                     beat_pop;

  // host output
  logic                     ndr_push;
  logic [15:0]              ndr_push_tag;
  logic [45:0]              ndr_push_addr;
  logic                     ndr_room;
  logic                     ndr_take;
  logic                     ndr_fire;
  logic [45:0]              ndr_fire_addr;
  logic [8:0]               ndr_line;
  logic                     drs_beat_valid;
  logic [255:0]             drs_beat_data;
  logic [15:0]              drs_beat_tag;
  logic                     drs_beat_last;
  logic                     drs_beat_poison;
  logic                     drs_fire;

  // tracker
  logic                     read_alloc_valid;
  logic [EW-1:0]            read_alloc_idx;
  logic                     write_req;
  logic                     write_grant;
  logic [EW-1:0]            write_idx;
  logic                     write_fill;
  logic [EW-1:0]            write_fill_idx;
  logic [1:0]               write_fill_room;
  logic [TRACKER_DEPTH-1:0] rd_wait_map;
  logic [TRACKER_DEPTH-1:0] rd_stale_map;
  logic [9:0]               entries_used;
  logic [15:0]              drs_tag;
  logic                     poison_tag_valid;
  logic [15:0]              poison_tag;
  logic                     replay_read_grant;
  logic [45:0]              replay_addr;

  // events
  logic                     return_valid;
  logic [EW-1:0]            return_idx;
  logic                     accepted_valid;
  logic [EW-1:0]            accepted_idx;
  logic [1:0]               expire_valid;
  logic [EW-2:0]            expire_row [2];
  logic                     walk_valid;
  logic [EW-1:0]            walk_idx;
  logic                     walk_block;
  logic                     tag_queue_valid;
  logic [EW-1:0]            tag_queue_idx;
  logic                     tag_queue_pop;
  logic                     tag_queue_empty;
  logic                     scan_waits;
  logic                     scan_late;
  logic                     poison_room;
  logic                     read_done;
  logic                     read_late;
  logic                     write_error;
  logic                     read_busy;
  logic                     read_lines_waiting;
  logic                     completion_busy;
  logic                     write_id_ok;

  // issue queue
  logic                     push_a_valid;
  logic                     push_a_write;
  logic [9:0]               push_a_id;
  logic [45:0]              push_a_addr;
  logic                     push_b_valid;
  logic [9:0]               push_b_id;
  logic [45:0]              push_b_addr;
  logic                     room_read;
  logic                     room_ndr;
  logic                     room_walk;
  logic [2:0]               captured_writes;

  // link control
  logic                     halt;
  logic                     replay_begin;
  logic                     replaying;
  logic                     host_open;
  logic                     ndr_push_open;
  logic                     quiet;
  logic [8:0]               wb_free_ptr;
  logic [1:0]               spare_entries;
  logic [9:0]               entries_held;
  logic [9:0]               entries_free_held;
  logic [6:0]               probe_line;
  logic [EW-1:0]            probe_entry;
  logic                     walk_read_valid;
  logic [EW-1:0]            walk_read_idx;
  logic                     walk_push_valid;
  logic                     walk_push_write;
  logic [9:0]               walk_push_id;
  logic [45:0]              walk_push_addr;

  // timebase
  always_ff @(posedge clk) begin
    if (rst) begin
      div2_edge_prev <= 1'b0;
      div4_edge_prev <= 1'b0;
      now <= '0;
      link_rst_d <= 1'b1;
    end else begin
      div2_edge_prev <= div2_edge_next;
      div4_edge_prev <= div4_edge_next;
      now <= now + 32'd1;
      link_rst_d <= link_rst;
    end
    deadline_q <= deadline;
    credits_q <= credits;
  end

  // host channels
  vma_host_in u_host_in (
    .clk            (clk),
    .rst            (rst),
    .m2s_req_valid  (m2s_req_valid),
    .m2s_req_ready  (m2s_req_ready),
    .m2s_req_opcode (m2s_req_opcode),
    .m2s_req_tag    (m2s_req_tag),
    .m2s_req_addr   (m2s_req_addr),
    .m2s_rwd_valid  (m2s_rwd_valid),
    .m2s_rwd_ready  (m2s_rwd_ready),
    .m2s_rwd_opcode (m2s_rwd_opcode),
    .m2s_rwd_tag    (m2s_rwd_tag),
    .m2s_rwd_addr   (m2s_rwd_addr),
    .m2s_rwd_data   (m2s_rwd_data),
    .m2s_rwd_last   (m2s_rwd_last),
    .m2s_rwd_poison (m2s_rwd_poison),
    .req_open       (req_open),
    .read_seen      (read_seen),
    .read_tag       (read_tag),
    .read_addr      (read_addr),
    .rwd_open       (host_open),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_poison    (beat_poison),
    .beat_tag       (beat_tag),
    .beat_addr      (beat_addr),
    .beat_pop       (beat_pop)
  );

  vma_host_out u_host_out (
    .clk             (clk),
    .rst             (rst),
    .s2m_ndr_valid   (s2m_ndr_valid),
    .s2m_ndr_ready   (s2m_ndr_ready),
    .s2m_ndr_opcode  (s2m_ndr_opcode),
    .s2m_ndr_tag     (s2m_ndr_tag),
    .s2m_drs_valid   (s2m_drs_valid),
    .s2m_drs_ready   (s2m_drs_ready),
    .s2m_drs_opcode  (s2m_drs_opcode),
    .s2m_drs_tag     (s2m_drs_tag),
    .s2m_drs_data    (s2m_drs_data),
    .s2m_drs_last    (s2m_drs_last),
    .s2m_drs_poison  (s2m_drs_poison),
    .ndr_push        (ndr_push),
    .ndr_push_tag    (ndr_push_tag),
    .ndr_push_addr   (ndr_push_addr),
    .ndr_room        (ndr_room),
    .ndr_load_ok     (room_ndr & write_id_ok),
    .ndr_take        (ndr_take),
    .ndr_fire        (ndr_fire),
    .ndr_fire_addr   (ndr_fire_addr),
    .drs_beat_valid  (drs_beat_valid),
    .drs_beat_data   (drs_beat_data),
    .drs_beat_tag    (drs_beat_tag),
    .drs_beat_last   (drs_beat_last),
    .drs_beat_poison (drs_beat_poison),
    .drs_fire        (drs_fire)
  );

  // tracker
  vma_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk               (clk),
    .rst               (rst),
    .read_seen         (read_seen),
    .read_tag          (read_tag),
    .read_addr         (read_addr),
    .read_alloc_valid  (read_alloc_valid),
    .read_alloc_idx    (read_alloc_idx),
    .host_open         (host_open),
    .read_queue_ok     (room_read),
    .req_open          (req_open),
    .write_req         (write_req),
    .write_grant       (write_grant),
    .write_idx         (write_idx),
    .write_fill        (write_fill),
    .write_fill_idx    (write_fill_idx),
    .write_tag         (beat_tag),
    .write_addr        (beat_addr),
    .write_fill_room   (write_fill_room),
    .return_valid      (return_valid),
    .return_accept     (read_done),
    .return_idx        (return_idx),
    .accepted_valid    (accepted_valid),
    .accepted_idx      (accepted_idx),
    .expire_valid      (expire_valid),
    .expire_row        (expire_row),
    .walk_valid        (walk_valid),
    .walk_idx          (walk_idx),
    .walk_block        (walk_block),
    .rd_wait_map       (rd_wait_map),
    .rd_stale_map      (rd_stale_map),
    .entries_used      (entries_used),
    .drs_tag           (drs_tag),
    .tag_queue_valid   (tag_queue_valid),
    .tag_queue_idx     (tag_queue_idx),
    .tag_queue_pop     (tag_queue_pop),
    .poison_room       (poison_room),
    .scan_waits        (scan_waits),
    .scan_late         (scan_late),
    .read_lines_waiting (read_lines_waiting),
    .poison_tag_valid  (poison_tag_valid),
    .poison_tag        (poison_tag),
    .replay_read_valid (walk_read_valid),
    .replay_read_idx   (walk_read_idx),
    .replay_read_grant (replay_read_grant),
    .replay_addr       (replay_addr)
  );

  // watchdog
  vma_watchdog #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_watchdog (
    .clk              (clk),
    .rst              (rst),
    .now              (now),
    .deadline         (deadline_q),
    .read_alloc_valid (read_alloc_valid),
    .read_alloc_idx   (read_alloc_idx),
    .rd_wait_map      (rd_wait_map),
    .return_valid     (return_valid),
    .return_idx       (return_idx),
    .expire_valid     (expire_valid),
    .expire_row       (expire_row),
    .tag_queue_valid  (tag_queue_valid),
    .tag_queue_idx    (tag_queue_idx),
    .tag_queue_pop    (tag_queue_pop),
    .tag_queue_empty  (tag_queue_empty),
    .scan_waits       (scan_waits),
    .scan_late        (scan_late)
  );

  // Issue order: the write whose NDR transferred in this cycle's edge goes ahead of a
  // read that transferred at the same edge. Replay pushes use the same ports. NDRs go out
  // in ring order, so the count of NDR transfers names the line and its write id.
  assign push_a_valid = (walk_push_valid & walk_push_write) | (ndr_fire & ndr_push_open);
  assign push_a_write = 1'b1;
  assign push_a_id = (walk_push_valid & walk_push_write) ? walk_push_id : {1'b1, ndr_line};
  assign push_a_addr = (walk_push_valid & walk_push_write) ? walk_push_addr : ndr_fire_addr;
  assign push_b_valid = (walk_push_valid & ~walk_push_write) | (read_seen & host_open);
  assign push_b_id = (walk_push_valid & ~walk_push_write) ? walk_push_id : 10'(read_alloc_idx);
  assign push_b_addr = (walk_push_valid & ~walk_push_write) ? walk_push_addr : read_addr;

  vma_issue_queue u_issue_queue (
    .clk             (clk),
    .rst             (rst),
    .halt            (halt),
    .replay_begin    (replay_begin),
    .div4_edge_prev  (div4_edge_prev),
    .credits         (credits_q),
    .credit_in       (credit_in),
    .push_a_valid    (push_a_valid),
    .push_a_write    (push_a_write),
    .push_a_id       (push_a_id),
    .push_a_addr     (push_a_addr),
    .push_b_valid    (push_b_valid),
    .push_b_write    (1'b0),
    .push_b_id       (push_b_id),
    .push_b_addr     (push_b_addr),
    .room_read       (room_read),
    .room_ndr        (room_ndr),
    .room_walk       (room_walk),
    .cmd_stage_valid (cmd_stage_valid),
    .cmd_stage_write (cmd_stage_write),
    .cmd_stage_id    (cmd_stage_id),
    .cmd_stage_addr  (cmd_stage_addr),
    .captured_writes (captured_writes)
  );

  // write ids and completions
  vma_completion u_completion (
    .clk            (clk),
    .rst            (rst),
    .halt           (halt),
    .replay_begin   (replay_begin),
    .div4_edge_prev (div4_edge_prev),
    .cpl_in_valid   (cpl_in_valid),
    .cpl_in_id      (cpl_in_id),
    .cpl_in_status  (cpl_in_status),
    .cpl_ready_req  (cpl_ready_req),
    .issue_valid    (push_a_valid),
    .issue_id       (push_a_id[8:0]),
    .take           (ndr_take),
    .take_ok        (write_id_ok),
    .write_error    (write_error),
    .busy           (completion_busy)
  );

  // write buffer
  vma_write_buffer #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_write_buffer (
    .clk             (clk),
    .rst             (rst),
    .div2_edge_prev  (div2_edge_prev),
    .halt            (halt),
    .replay_begin    (replay_begin),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_poison     (beat_poison),
    .beat_tag        (beat_tag),
    .beat_addr       (beat_addr),
    .beat_pop        (beat_pop),
    .write_req       (write_req),
    .write_grant     (write_grant),
    .write_idx       (write_idx),
    .write_fill      (write_fill),
    .write_fill_idx  (write_fill_idx),
    .write_fill_room (write_fill_room),
    .ndr_room        (ndr_room),
    .ndr_push        (ndr_push),
    .ndr_tag         (ndr_push_tag),
    .ndr_addr        (ndr_push_addr),
    .captured_writes (captured_writes),
    .wr_space        (wr_space),
    .wr_accepted     (wr_accepted),
    .wr_offer_valid  (wr_offer_valid),
    .wr_offer_id     (wr_offer_id),
    .wr_offer_data   (wr_offer_data),
    .wr_offer_poison (wr_offer_poison),
    .accepted_valid  (accepted_valid),
    .accepted_idx    (accepted_idx),
    .probe_line      (probe_line),
    .probe_entry     (probe_entry),
    .free_ptr        (wb_free_ptr),
    .spare_entries   (spare_entries)
  );

  // read buffer
  vma_read_buffer #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_read_buffer (
    .clk              (clk),
    .rst              (rst),
    .div2_edge_prev   (div2_edge_prev),
    .halt             (halt),
    .rd_in_valid      (rd_in_valid),
    .rd_in_id         (rd_in_id),
    .rd_in_data       (rd_in_data),
    .rd_in_error      (rd_in_error),
    .rd_ready_req     (rd_ready_req),
    .rd_wait_map      (rd_wait_map),
    .return_valid     (return_valid),
    .return_idx       (return_idx),
    .drs_tag          (drs_tag),
    .poison_tag_valid (poison_tag_valid),
    .poison_tag       (poison_tag),
    .poison_room      (poison_room),
    .beat_valid       (drs_beat_valid),
    .beat_data        (drs_beat_data),
    .beat_tag         (drs_beat_tag),
    .beat_last        (drs_beat_last),
    .beat_poison      (drs_beat_poison),
    .drs_fire         (drs_fire),
    .read_done        (read_done),
    .read_late        (read_late),
    .busy             (read_busy),
    .lines_waiting    (read_lines_waiting)
  );

  // link reset and replay
  assign quiet = tag_queue_empty & ~read_busy & ~completion_busy;

  vma_replay #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_replay (
    .clk            (clk),
    .rst            (rst),
    .link_rst       (link_rst),
    .quiet          (quiet),
    .halt           (halt),
    .replay_begin   (replay_begin),
    .replaying      (replaying),
    .host_open      (host_open),
    .ndr_push_open  (ndr_push_open),
    .ndr_fire       (ndr_fire),
    .ndr_line       (ndr_line),
    .wb_free_ptr    (wb_free_ptr),
    .probe_line     (probe_line),
    .probe_entry    (probe_entry),
    .rd_wait_map    (rd_wait_map),
    .rd_stale_map   (rd_stale_map),
    .walk_block     (walk_block),
    .walk_valid     (walk_valid),
    .walk_idx       (walk_idx),
    .expire_valid   (expire_valid),
    .expire_row     (expire_row),
    .queue_room     (room_walk),
    .trk_read_valid (walk_read_valid),
    .trk_read_idx   (walk_read_idx),
    .trk_read_grant (replay_read_grant),
    .trk_addr       (replay_addr),
    .push_valid     (walk_push_valid),
    .push_write     (walk_push_write),
    .push_id        (walk_push_id),
    .push_addr      (walk_push_addr)
  );

  // Entries taken ahead by the write buffer hold no request yet, so the status leaves them
  // out. The sweep lags, so the difference is clamped at zero.
  assign entries_free_held = (entries_used > 10'(spare_entries)) ? entries_used - 10'(spare_entries) : 10'd0;

  always_ff @(posedge clk) begin
    entries_held <= entries_free_held;
  end

  // counters
  vma_counters u_counters (
    .clk                (clk),
    .rst                (rst),
    .div2_edge_prev     (div2_edge_prev),
    .read_done          (read_done),
    .write_done         (ndr_fire),
    .poison_sent        (tag_queue_pop),
    .read_late          (read_late),
    .write_error        (write_error),
    .link_reset         (link_rst & ~link_rst_d),
    .link_rst           (link_rst),
    .replaying          (replaying),
    .entries_used       (entries_held),
    .count_reads        (count_reads),
    .count_writes       (count_writes),
    .count_poisons      (count_poisons),
    .count_late         (count_late),
    .count_write_errors (count_write_errors),
    .count_link_resets  (count_link_resets),
    .status_link_rst    (status_link_rst),
    .status_replay      (status_replay),
    .status_entries     (status_entries)
  );

  // replay pushes never meet host or NDR pushes on a port
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(walk_push_valid && walk_push_write && ndr_fire && ndr_push_open));
      assert (!(walk_push_valid && !walk_push_write && read_seen && host_open));
    end
  end

endmodule
