// Tracker entry states in flops, three bits an entry. Each event arrives with its own entry
// index and is decoded to a one-hot, and every entry picks its next state from its own state
// and the events that hit it. An answer and an expiry on one entry in one cycle settle here
// (the answer wins), as do an answer and the poison tag-read mark (both apply). The mark port
// is shared by the data-accepted mark of a write, the tag-read mark and the replay walk.
module vma_entry_state
  import vma_pkg::*;
#(
  parameter int TRACKER_DEPTH = 512,
  localparam int EW = $clog2(TRACKER_DEPTH),
  localparam int ROWS = TRACKER_DEPTH / 2
) (
  input  logic                     clk,
  input  logic                     rst,

  // events
  input  logic [1:0]               reserve_valid,
  input  logic [EW-2:0]            reserve_row [2],
  input  logic [1:0]               alloc_valid,
  input  logic [EW-2:0]            alloc_row [2],
  input  logic [1:0]               alloc_write,
  input  logic                     return_valid,
  input  logic [EW-1:0]            return_idx,
  input  logic                     mark_valid,
  input  logic [EW-1:0]            mark_idx,
  input  logic                     mark_walk,
  input  logic [1:0]               expire_valid,
  input  logic [EW-2:0]            expire_row [2],

  // state maps
  output logic [TRACKER_DEPTH-1:0] free_map,
  output logic [TRACKER_DEPTH-1:0] rd_wait_map,
  output logic [TRACKER_DEPTH-1:0] rd_stale_map,
  output logic [9:0]               entries_used
);

  localparam int SWEEP_GROUPS = TRACKER_DEPTH / 16;
  localparam int SW = $clog2(SWEEP_GROUPS);

  logic [2:0]               state [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] return_hit;
  logic [TRACKER_DEPTH-1:0] mark_hit;
  logic [ROWS-1:0]          reserve_row_hit [2];
  logic [ROWS-1:0]          alloc_row_hit [2];
  logic [ROWS-1:0]          expire_row_hit [2];
  logic [TRACKER_DEPTH-1:0] used_map;
  logic [SW-1:0]            sweep_group;
  logic [15:0]              sweep_bits;
  logic [15:0]              sweep_bits_q;
  logic                     sweep_last;
  logic [4:0]               sweep_sum;
  logic [9:0]               sweep_total;

  // event decoders
  vma_index_decoder #(.COUNT (TRACKER_DEPTH)) u_return_hit (
    .valid (return_valid),
    .index (return_idx),
    .hit   (return_hit)
  );

  vma_index_decoder #(.COUNT (TRACKER_DEPTH)) u_mark_hit (
    .valid (mark_valid),
    .index (mark_idx),
    .hit   (mark_hit)
  );

  for (genvar m = 0; m < 2; m++) begin : g_parity
    vma_index_decoder #(.COUNT (ROWS)) u_reserve_hit (
      .valid (reserve_valid[m]),
      .index (reserve_row[m]),
      .hit   (reserve_row_hit[m])
    );

    vma_index_decoder #(.COUNT (ROWS)) u_alloc_hit (
      .valid (alloc_valid[m]),
      .index (alloc_row[m]),
      .hit   (alloc_row_hit[m])
    );

    vma_index_decoder #(.COUNT (ROWS)) u_expire_hit (
      .valid (expire_valid[m]),
      .index (expire_row[m]),
      .hit   (expire_row_hit[m])
    );
  end

  // per-entry next state
  for (genvar e = 0; e < TRACKER_DEPTH; e++) begin : g_entry
    logic       reserve_hit;
    logic       alloc_hit;
    logic       expire_hit;
    logic [2:0] next;

    assign reserve_hit = reserve_row_hit[e % 2][e / 2];
    assign alloc_hit = alloc_row_hit[e % 2][e / 2];
    assign expire_hit = expire_row_hit[e % 2][e / 2];

    always_comb begin
      next = state[e];
      case (state[e])
        ENTRY_FREE: begin
          if (reserve_hit) begin
            next = ENTRY_RESERVED;
          end
        end
        ENTRY_RESERVED: begin
          if (alloc_hit) begin
            next = alloc_write[e % 2] ? ENTRY_WR_HELD : ENTRY_RD_WAIT;
          end
        end
        ENTRY_WR_HELD: begin
          if (mark_hit[e]) begin
            next = ENTRY_FREE;
          end
        end
        ENTRY_RD_WAIT: begin
          if (return_hit[e]) begin
            next = ENTRY_FREE;
          end else if (expire_hit) begin
            next = ENTRY_RD_TAGREAD;
          end
        end
        ENTRY_RD_TAGREAD: begin
          if (mark_hit[e] && !mark_walk) begin
            next = return_hit[e] ? ENTRY_FREE : ENTRY_RD_EXPIRED;
          end else if (return_hit[e] || mark_hit[e]) begin
            next = ENTRY_RD_LATE;
          end
        end
        ENTRY_RD_EXPIRED: begin
          if (return_hit[e] || mark_hit[e]) begin
            next = ENTRY_FREE;
          end
        end
        ENTRY_RD_LATE: begin
          if (mark_hit[e]) begin
            next = ENTRY_FREE;
          end
        end
        default: begin
          next = ENTRY_FREE;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state[e] <= ENTRY_FREE;
      end else begin
        state[e] <= next;
      end
    end

    assign free_map[e] = state[e] == ENTRY_FREE;
    assign rd_wait_map[e] = state[e] == ENTRY_RD_WAIT;
    assign rd_stale_map[e] = state[e][2] & state[e][1];
    assign used_map[e] = state[e][2] | state[e][1];

    // event legality
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!reserve_hit || state[e] == ENTRY_FREE);
        assert (!alloc_hit || state[e] == ENTRY_RESERVED);
        assert (!expire_hit || (state[e] == ENTRY_RD_WAIT && !return_hit[e]));
        assert (!mark_hit[e] || state[e] != ENTRY_FREE);
        assert (!mark_hit[e] || mark_walk || state[e] != ENTRY_RD_EXPIRED);
        assert (!mark_hit[e] || !mark_walk || state[e] == ENTRY_RD_TAGREAD || state[e] == ENTRY_RD_EXPIRED);
      end
    end
  end

  // entries-in-use sweep
  always_comb begin
    sweep_bits = '0;
    for (int g = 0; g < SWEEP_GROUPS; g++) begin
      if (sweep_group == SW'(g)) begin
        sweep_bits = used_map[g * 16 +: 16];
      end
    end
    sweep_sum = '0;
    for (int b = 0; b < 16; b++) begin
      sweep_sum = sweep_sum + 5'(sweep_bits_q[b]);
    end
  end

  always_ff @(posedge clk) begin
    sweep_bits_q <= sweep_bits;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_group <= '0;
      sweep_last <= 1'b0;
      sweep_total <= '0;
      entries_used <= '0;
    end else begin
      sweep_group <= (sweep_group == SW'(SWEEP_GROUPS - 1)) ? '0 : sweep_group + SW'(1);
      sweep_last <= sweep_group == SW'(SWEEP_GROUPS - 1);
      if (sweep_last) begin
        sweep_total <= '0;
        entries_used <= sweep_total + 10'(sweep_sum);
      end else begin
        sweep_total <= sweep_total + 10'(sweep_sum);
      end
    end
  end

endmodule
