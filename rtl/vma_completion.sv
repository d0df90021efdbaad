// Write completions. Up to four arrive per clk_div4 cycle and are applied one per core
// cycle, which drains each set before the next div4 edge brings another.
module vma_completion #(
  parameter int TRACKER_DEPTH = 512,
  localparam int EW = $clog2(TRACKER_DEPTH)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          halt,
  input  logic          div4_edge_prev,
  input  logic [3:0]    cpl_in_valid,
  input  logic [39:0]   cpl_in_id,
  input  logic [7:0]    cpl_in_status,
  output logic          cpl_ready_req,
  output logic          done_valid,
  output logic [EW-1:0] done_idx,
  output logic          write_error,
  output logic          busy
);

  logic [3:0]  pending;
  logic [9:0]  pending_id [4];
  logic [1:0]  pending_status [4];
  logic [1:0]  pick;
  logic        any;
  logic [3:0]  clear;

  always_comb begin
    pick = '0;
    any = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (pending[k]) begin
        pick = 2'(k);
        any = 1'b1;
      end
    end
    clear = '0;
    clear[pick] = any;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else if (div4_edge_prev) begin
      pending <= cpl_in_valid;
    end else begin
      pending <= pending & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (div4_edge_prev) begin
      for (int k = 0; k < 4; k++) begin
        pending_id[k] <= cpl_in_id[k * 10 +: 10];
        pending_status[k] <= cpl_in_status[k * 2 +: 2];
      end
    end
  end

  // ids beyond the tracker are dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      write_error <= 1'b0;
    end else begin
      done_valid <= any & (pending_id[pick] < 10'(TRACKER_DEPTH));
      write_error <= any & (pending_status[pick] != 2'b00);
    end
    done_idx <= EW'(pending_id[pick]);
  end

  assign busy = any | done_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_ready_req <= 1'b0;
    end else if (div4_edge_prev) begin
      cpl_ready_req <= ~halt;
    end
  end

  // a new set never lands on an unfinished one
  always_ff @(posedge clk) begin
    if (!rst && div4_edge_prev) begin
      assert ((pending & ~clear) == 4'd0);
    end
  end

endmodule
