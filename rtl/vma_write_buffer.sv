// Write buffer: 128 lines in four 64x256 macros, used as a ring in write order, each line
// split over the two macros of a pair. The fill writes even macros in cycles without a div2
// edge and odd ones after it, and the drain the other way round, so both run at full rate.
// A line is offered only after the media captured its command, and is freed on acceptance.
// Ring positions count to 512, and the low nine bits of a line's position are its write id.
module vma_write_buffer #(
  parameter int TRACKER_DEPTH = 512,
  localparam int EW = $clog2(TRACKER_DEPTH)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          div2_edge_prev,
  input  logic          halt,
  input  logic          replay_begin,

  // write beats
  input  logic          beat_valid,
  input  logic [255:0]  beat_data,
  input  logic          beat_last,
  input  logic          beat_poison,
  input  logic [15:0]   beat_tag,
  input  logic [45:0]   beat_addr,
  output logic          beat_pop,

  // entry allocation
  output logic          write_req,
  input  logic          write_grant,
  input  logic [EW-1:0] write_idx,
  output logic          write_fill,
  output logic [EW-1:0] write_fill_idx,
  input  logic [1:0]    write_fill_room,

  // NDR
  input  logic          ndr_room,
  output logic          ndr_push,
  output logic [15:0]   ndr_tag,
  output logic [45:0]   ndr_addr,

  // command capture
  input  logic [2:0]    captured_writes,

  // media data unit
  input  logic          wr_space,
  input  logic          wr_accepted,
  output logic          wr_offer_valid,
  output logic [9:0]    wr_offer_id,
  output logic [511:0]  wr_offer_data,
  output logic          wr_offer_poison,

  // data accepted by the media
  output logic          accepted_valid,
  output logic [EW-1:0] accepted_idx,

  // replay
  input  logic [6:0]    probe_line,
  output logic [EW-1:0] probe_entry,
  output logic [8:0]    free_ptr,
  output logic [1:0]    spare_entries
);

  logic [EW-1:0]  line_entry [128];
  logic           line_poison [128];
  logic [8:0]     fill_ptr;
  logic [8:0]     captured_ptr;
  logic [8:0]     issue_ptr;
  logic [8:0]     drain_ptr;
  logic           ring_room;
  logic           have_first;
  logic           fill_first;
  logic           fill_second;
  logic [EW-1:0]  spare_entry;
  logic [1:0]     spare_count;
  logic [15:0]    head_tag;
  logic [45:0]    head_addr;
  logic           drain_go;
  logic           r1_valid;
  logic [8:0]     r1_line;
  logic           r2_valid;
  logic [8:0]     r2_line;
  logic [255:0]   first_half;
  logic           offer;
  logic           offer_missed;
  logic [3:0]     macro_fill;
  logic [3:0]     macro_read;
  logic [5:0]     macro_addr [4];
  logic [255:0]   macro_rdata [4];

  // entries taken ahead
  vma_fifo #(
    .WIDTH (EW),
    .DEPTH (2)
  ) u_spare (
    .clk       (clk),
    .rst       (rst),
    .flush     (1'b0),
    .push      (write_grant),
    .push_data (write_idx),
    .pop       (fill_first),
    .head      (spare_entry),
    .count     (spare_count)
  );

  assign write_req = spare_count != 2'd2;
  assign spare_entries = spare_count;

  // fill
  assign ring_room = (fill_ptr - free_ptr) != 9'd128;
  assign fill_first = beat_valid & ~beat_last & ~have_first & ~div2_edge_prev & ring_room
                    & (spare_count != 2'd0) & write_fill_room[spare_entry[0]];
  assign write_fill = fill_first;
  assign write_fill_idx = spare_entry;
  assign fill_second = beat_valid & beat_last & have_first & div2_edge_prev & ndr_room;
  assign beat_pop = fill_first | fill_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_ptr <= '0;
      have_first <= 1'b0;
    end else begin
      if (fill_first) begin
        have_first <= 1'b1;
      end
      if (fill_second) begin
        have_first <= 1'b0;
        fill_ptr <= fill_ptr + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_first) begin
      head_tag <= beat_tag;
      head_addr <= beat_addr;
      line_entry[fill_ptr[6:0]] <= spare_entry;
      line_poison[fill_ptr[6:0]] <= beat_poison;
    end else if (fill_second && beat_poison) begin
      line_poison[fill_ptr[6:0]] <= 1'b1;
    end
  end

  assign ndr_push = fill_second;
  assign ndr_tag = head_tag;
  assign ndr_addr = head_addr;

  // drain: first half, second half, offer
  // The pointers restart at the replay, so nothing read before it may be offered.
  assign drain_go = div2_edge_prev & ~halt & ~replay_begin & (issue_ptr != captured_ptr);
  assign offer = r2_valid & div2_edge_prev & wr_space & ~halt & (r2_line == drain_ptr);
  assign offer_missed = r2_valid & (r2_line == drain_ptr) & ~offer;

  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
    end else begin
      r1_valid <= drain_go;
      r2_valid <= r1_valid & ~halt & ~replay_begin;
    end
    r1_line <= issue_ptr;
    r2_line <= r1_line;
    first_half <= macro_rdata[{r1_line[6], 1'b0}];
  end

  // A missed offer restarts the drain at that line; reads already started for later lines
  // no longer match the drain pointer and are dropped at their offer stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_ptr <= '0;
      drain_ptr <= '0;
      captured_ptr <= '0;
    end else if (replay_begin) begin
      issue_ptr <= free_ptr;
      drain_ptr <= free_ptr;
      captured_ptr <= free_ptr;
    end else begin
      if (offer_missed) begin
        issue_ptr <= drain_ptr;
      end else if (drain_go) begin
        issue_ptr <= issue_ptr + 9'd1;
      end
      if (offer) begin
        drain_ptr <= drain_ptr + 9'd1;
      end
      captured_ptr <= captured_ptr + 9'(captured_writes);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_offer_valid <= 1'b0;
    end else if (div2_edge_prev) begin
      wr_offer_valid <= offer;
    end
  end

  // These must hold over the div2 edge that the media unit samples them at.
  always_ff @(posedge clk) begin
    if (offer) begin
      wr_offer_id <= {1'b1, r2_line};
      wr_offer_poison <= line_poison[r2_line[6:0]];
      wr_offer_data <= {macro_rdata[{r2_line[6], 1'b1}], first_half};
    end
  end

  // macros
  for (genvar k = 0; k < 4; k++) begin : g_macro
    if (k % 2 == 0) begin : g_first
      assign macro_fill[k] = fill_first & (fill_ptr[6] == 1'(k / 2));
      assign macro_read[k] = drain_go & (issue_ptr[6] == 1'(k / 2));
      assign macro_addr[k] = macro_fill[k] ? fill_ptr[5:0] : issue_ptr[5:0];
    end else begin : g_second
      assign macro_fill[k] = fill_second & (fill_ptr[6] == 1'(k / 2));
      assign macro_read[k] = r1_valid & (r1_line[6] == 1'(k / 2));
      assign macro_addr[k] = macro_fill[k] ? fill_ptr[5:0] : r1_line[5:0];
    end

    vma_sram_64x256 u_wb (
      .clk   (clk),
      .ce    (macro_fill[k] | macro_read[k]),
      .we    (macro_fill[k]),
      .addr  (macro_addr[k]),
      .wdata (beat_data),
      .rdata (macro_rdata[k])
    );

    // fill and drain never meet on one macro
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(macro_fill[k] && macro_read[k]));
      end
    end
  end

  // data accepted by the media, in offer order
  always_ff @(posedge clk) begin
    if (rst) begin
      free_ptr <= '0;
    end else if (div2_edge_prev && wr_accepted) begin
      free_ptr <= free_ptr + 9'd1;
    end
  end

  // the mark reaches the entry state a cycle later, long before any completion
  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= div2_edge_prev & wr_accepted;
    end
    accepted_idx <= line_entry[free_ptr[6:0]];
  end

  assign probe_entry = line_entry[probe_line];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(div2_edge_prev && wr_accepted) || free_ptr != drain_ptr);
      assert (!(beat_valid && beat_last && !have_first));
    end
  end

endmodule
