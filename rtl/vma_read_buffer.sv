// Read buffer and read-return pipeline. An answer crosses into the core (E1) and is checked
// against its entry (E2); only a waiting read takes a line, written in two halves (E3, E4).
// The DRS engine reads lines back in arrival order through a data flop and a repeater, and
// starts a line only in a cycle without a first-half write, which keeps it clear of the fill.
module vma_read_buffer #(
  parameter int TRACKER_DEPTH = 512,
  localparam int EW = $clog2(TRACKER_DEPTH)
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     div2_edge_prev,
  input  logic                     halt,

  // media data unit
  input  logic                     rd_in_valid,
  input  logic [9:0]               rd_in_id,
  input  logic [511:0]             rd_in_data,
  input  logic                     rd_in_error,
  output logic                     rd_ready_req,

  // return check
  input  logic [TRACKER_DEPTH-1:0] rd_wait_map,
  output logic                     return_valid,
  output logic [EW-1:0]            return_idx,
  input  logic [15:0]              drs_tag,

  // poisons
  input  logic                     poison_tag_valid,
  input  logic [15:0]              poison_tag,
  output logic                     poison_room,

  // DRS beats
  output logic                     beat_valid,
  output logic [255:0]             beat_data,
  output logic [15:0]              beat_tag,
  output logic                     beat_last,
  output logic                     beat_poison,
  input  logic                     drs_fire,

  // events
  output logic                     read_done,
  output logic                     read_late,
  output logic                     busy,
  output logic                     lines_waiting
);

  localparam int POISON_DEPTH = 4;
  localparam int BEAT_CAPACITY = 6;

  logic          e1_valid;
  logic [9:0]    e1_id;
  logic [511:0]  e1_data;
  logic          e1_error;
  logic          in_range;
  logic          accept;
  logic          e3_valid;
  logic [6:0]    e3_line;
  logic          e3_error;
  logic          e4_valid;
  logic [6:0]    e4_line;
  logic [255:0]  e4_data;
  logic [7:0]    alloc_ptr;
  logic [7:0]    ready_ptr;
  logic [7:0]    drs_ptr;
  logic [7:0]    free_ptr;
  logic [7:0]    used_next;
  logic [15:0]   meta_tag [128];
  logic          meta_error [128];
  logic [15:0]   poison_head;
  logic [2:0]    poison_count;
  logic          engine_second;
  logic          second_from_buffer;
  logic [6:0]    second_line;
  logic [15:0]   second_tag;
  logic          second_poison;
  logic          last_was_poison;
  logic [2:0]    outstanding;
  logic          line_waiting;
  logic          buffer_start;
  logic          poison_start;
  logic          start;
  logic          b1_valid;
  logic          b1_from_buffer;
  logic [1:0]    b1_macro;
  logic [15:0]   b1_tag;
  logic          b1_last;
  logic          b1_poison;
  logic          d1_valid;
  logic [255:0]  d1_data;
  logic [15:0]   d1_tag;
  logic          d1_last;
  logic          d1_poison;
  logic [3:0]    macro_write;
  logic [3:0]    macro_read;
  logic [5:0]    macro_addr [4];
  logic [255:0]  macro_wdata [4];
  logic [255:0]  macro_rdata [4];

  // E1 crossing flop
  always_ff @(posedge clk) begin
    if (rst) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= div2_edge_prev & rd_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (div2_edge_prev && rd_in_valid) begin
      e1_id <= rd_in_id;
      e1_data <= rd_in_data;
      e1_error <= rd_in_error;
    end
  end

  // E2 entry check and line
  assign in_range = e1_id < 10'(TRACKER_DEPTH);
  assign return_valid = e1_valid & in_range;
  assign return_idx = EW'(e1_id);
  assign accept = return_valid & rd_wait_map[return_idx];
  assign read_done = accept;
  assign read_late = e1_valid & ~accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else begin
      e3_valid <= accept;
      e4_valid <= e3_valid;
    end
    e3_line <= alloc_ptr[6:0];
    e3_error <= e1_error;
    e4_line <= e3_line;
    e4_data <= e1_data[511:256];
  end

  // E3 takes the tag that the TRK read of E2 returns
  always_ff @(posedge clk) begin
    if (e3_valid) begin
      meta_tag[e3_line] <= drs_tag;
      meta_error[e3_line] <= e3_error;
    end
  end

  // ring pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      ready_ptr <= '0;
      drs_ptr <= '0;
      free_ptr <= '0;
    end else begin
      if (accept) begin
        alloc_ptr <= alloc_ptr + 8'd1;
      end
      if (e3_valid) begin
        ready_ptr <= ready_ptr + 8'd1;
      end
      if (buffer_start) begin
        drs_ptr <= drs_ptr + 8'd1;
      end
      if (engine_second && second_from_buffer) begin
        free_ptr <= free_ptr + 8'd1;
      end
    end
  end

  // Three answers can still arrive after a decision to lower ready, so ready needs four
  // free lines.
  assign used_next = alloc_ptr + 8'(accept) - free_ptr - 8'(engine_second & second_from_buffer);

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ready_req <= 1'b0;
    end else if (div2_edge_prev) begin
      rd_ready_req <= ~halt & (used_next <= 8'd124);
    end
  end

  // poison tags
  vma_fifo #(
    .WIDTH (16),
    .DEPTH (POISON_DEPTH)
  ) u_poison (
    .clk       (clk),
    .rst       (rst),
    .flush     (1'b0),
    .push      (poison_tag_valid),
    .push_data (poison_tag),
    .pop       (poison_start),
    .head      (poison_head),
    .count     (poison_count)
  );

  assign poison_room = poison_count + 3'(poison_tag_valid) < 3'(POISON_DEPTH);

  // DRS engine
  assign line_waiting = (ready_ptr != drs_ptr) & ~e3_valid;
  assign start = ~engine_second & (outstanding <= 3'(BEAT_CAPACITY - 2)) & (line_waiting | poison_count != 3'd0);
  assign poison_start = start & (poison_count != 3'd0) & (~line_waiting | ~last_was_poison);
  assign buffer_start = start & ~poison_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_second <= 1'b0;
      last_was_poison <= 1'b0;
      outstanding <= '0;
    end else begin
      engine_second <= start;
      if (start) begin
        last_was_poison <= poison_start;
      end
      outstanding <= outstanding + 3'(start | engine_second) - 3'(drs_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      second_from_buffer <= buffer_start;
      second_line <= drs_ptr[6:0];
      second_tag <= buffer_start ? meta_tag[drs_ptr[6:0]] : poison_head;
      second_poison <= buffer_start ? meta_error[drs_ptr[6:0]] : 1'b1;
    end
  end

  // beat stage, data flop, repeater
  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid <= 1'b0;
      d1_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      b1_valid <= start | engine_second;
      d1_valid <= b1_valid;
      beat_valid <= d1_valid;
    end
    if (engine_second) begin
      b1_from_buffer <= second_from_buffer;
      b1_macro <= {second_line[6], 1'b1};
      b1_tag <= second_tag;
      b1_last <= 1'b1;
      b1_poison <= second_poison;
    end else begin
      b1_from_buffer <= buffer_start;
      b1_macro <= {drs_ptr[6], 1'b0};
      b1_tag <= buffer_start ? meta_tag[drs_ptr[6:0]] : poison_head;
      b1_last <= 1'b0;
      b1_poison <= buffer_start ? meta_error[drs_ptr[6:0]] : 1'b1;
    end
    d1_data <= b1_from_buffer ? macro_rdata[b1_macro] : 256'd0;
    d1_tag <= b1_tag;
    d1_last <= b1_last;
    d1_poison <= b1_poison;
    beat_data <= d1_data;
    beat_tag <= d1_tag;
    beat_last <= d1_last;
    beat_poison <= d1_poison;
  end

  // macros
  for (genvar k = 0; k < 4; k++) begin : g_macro
    if (k % 2 == 0) begin : g_first
      assign macro_write[k] = e3_valid & (e3_line[6] == 1'(k / 2));
      assign macro_read[k] = buffer_start & (drs_ptr[6] == 1'(k / 2));
      assign macro_addr[k] = macro_write[k] ? e3_line[5:0] : drs_ptr[5:0];
      assign macro_wdata[k] = e1_data[255:0];
    end else begin : g_second
      assign macro_write[k] = e4_valid & (e4_line[6] == 1'(k / 2));
      assign macro_read[k] = engine_second & second_from_buffer & (second_line[6] == 1'(k / 2));
      assign macro_addr[k] = macro_write[k] ? e4_line[5:0] : second_line[5:0];
      assign macro_wdata[k] = e4_data;
    end

    vma_sram_64x256 u_rb (
      .clk   (clk),
      .ce    (macro_write[k] | macro_read[k]),
      .we    (macro_write[k]),
      .addr  (macro_addr[k]),
      .wdata (macro_wdata[k]),
      .rdata (macro_rdata[k])
    );

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(macro_write[k] && macro_read[k]));
      end
    end
  end

  assign busy = e1_valid | rd_in_valid;
  assign lines_waiting = ready_ptr != drs_ptr;

  // ring and beat budget
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!accept || (alloc_ptr - free_ptr) != 8'd128);
      assert (outstanding <= 3'(BEAT_CAPACITY));
    end
  end

endmodule
