// Free-entry finder for the entries of one parity. A registered any-free bit per group of
// sixteen rows picks a group, its free bits are registered, and the first of them not
// reserved in the last two cycles is reserved and pushed into a FIFO of ready indices. The
// state maps lag the reservations by those two cycles, which is what the mask covers. The
// group pick rotates past the last group used, so a group with one free row does not hold
// the finder for the two cycles of lag.
module vma_entry_finder #(
  parameter int ROWS = 256,
  localparam int RW = $clog2(ROWS),
  localparam int GROUPS = ROWS / 16,
  localparam int GW = $clog2(GROUPS)
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [ROWS-1:0] free_rows,

  // reservation (the entry becomes RESERVED)
  output logic            reserve_valid,
  output logic [RW-1:0]   reserve_row,

  // ready indices
  input  logic            take,
  output logic            ready,
  output logic [RW-1:0]   ready_row,
  output logic [2:0]      ready_count
);

  localparam int FIFO_DEPTH = 4;

  logic [GROUPS-1:0] group_any;
  logic [GW-1:0]     group_pick;
  logic [GW-1:0]     group_last;
  logic              group_found;
  logic [15:0]       cand_bits;
  logic [GW-1:0]     cand_group;
  logic              cand_valid;
  logic [15:0]       cand_mask;
  logic [15:0]       cand_free;
  logic [3:0]        cand_pick;
  logic              cand_found;
  logic              room;
  logic              prev_valid;
  logic [RW-1:0]     prev_row;

  function automatic logic [GW-1:0] wrap_group(input int index);
    return GW'(index >= GROUPS ? index - GROUPS : index);
  endfunction

  // group summary
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] <= |free_rows[g * 16 +: 16];
    end
  end

  // group pick, first after the last one used
  // The index wraps at GROUPS, which need not be a power of two (12 at depth 384).
  always_comb begin
    group_pick = '0;
    group_found = 1'b0;
    for (int k = GROUPS; k >= 1; k--) begin
      if (group_any[wrap_group(32'(group_last) + k)]) begin
        group_pick = wrap_group(32'(group_last) + k);
        group_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_last <= '0;
    end else begin
      group_last <= group_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= group_found;
    end
    cand_group <= group_pick;
    cand_bits <= free_rows[group_pick * 16 +: 16];
  end

  // row pick, skipping rows reserved since the candidate was sampled
  always_comb begin
    cand_mask = '0;
    if (reserve_valid && reserve_row[RW-1:4] == cand_group) begin
      cand_mask[reserve_row[3:0]] = 1'b1;
    end
    if (prev_valid && prev_row[RW-1:4] == cand_group) begin
      cand_mask[prev_row[3:0]] = 1'b1;
    end
    cand_free = cand_bits & ~cand_mask;
    cand_pick = '0;
    cand_found = 1'b0;
    for (int b = 15; b >= 0; b--) begin
      if (cand_free[b]) begin
        cand_pick = 4'(b);
        cand_found = 1'b1;
      end
    end
  end

  assign room = ready_count + 3'(reserve_valid) < 3'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_valid <= 1'b0;
      prev_valid <= 1'b0;
    end else begin
      reserve_valid <= cand_valid & cand_found & room;
      prev_valid <= reserve_valid;
    end
    reserve_row <= {cand_group, cand_pick};
    prev_row <= reserve_row;
  end

  // ready indices
  vma_fifo #(
    .WIDTH (RW),
    .DEPTH (FIFO_DEPTH)
  ) u_ready (
    .clk       (clk),
    .rst       (rst),
    .flush     (1'b0),
    .push      (reserve_valid),
    .push_data (reserve_row),
    .pop       (take),
    .head      (ready_row),
    .count     (ready_count)
  );

  assign ready = ready_count != 3'd0;

endmodule
