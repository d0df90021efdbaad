// Event counters and status for the register file. The counters run on core events, and
// the copies that vma_regs reads change only in the core cycle after a div2 edge.
module vma_counters (
  input  logic        clk,
  input  logic        rst,
  input  logic        div2_edge_prev,

  // events
  input  logic        read_done,
  input  logic        write_done,
  input  logic        poison_sent,
  input  logic        read_late,
  input  logic        write_error,
  input  logic        link_reset,

  // live status
  input  logic        link_rst,
  input  logic        replaying,
  input  logic [9:0]  entries_used,

  // register file side
  output logic [31:0] count_reads,
  output logic [31:0] count_writes,
  output logic [31:0] count_poisons,
  output logic [31:0] count_late,
  output logic [31:0] count_write_errors,
  output logic [31:0] count_link_resets,
  output logic        status_link_rst,
  output logic        status_replay,
  output logic [9:0]  status_entries
);

  logic [5:0]  event_now;
  logic [5:0]  event_seen;
  logic [31:0] total [6];

  assign event_now = {link_reset, write_error, read_late, poison_sent, write_done, read_done};

  // Events are registered before the increment, so a count moves one cycle after its
  // event. The late-read event comes out of a deep compare in the read buffer, and with
  // the 32-bit increment behind it the path missed setup at SS.
  always_ff @(posedge clk) begin
    if (rst) begin
      event_seen <= '0;
    end else begin
      event_seen <= event_now;
    end
  end

  for (genvar k = 0; k < 6; k++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst) begin
        total[k] <= '0;
      end else if (event_seen[k]) begin
        total[k] <= total[k] + 32'd1;
      end
    end
  end

  // published copies
  always_ff @(posedge clk) begin
    if (rst) begin
      count_reads <= '0;
      count_writes <= '0;
      count_poisons <= '0;
      count_late <= '0;
      count_write_errors <= '0;
      count_link_resets <= '0;
      status_link_rst <= 1'b0;
      status_replay <= 1'b0;
      status_entries <= '0;
    end else if (div2_edge_prev) begin
      count_reads <= total[0];
      count_writes <= total[1];
      count_poisons <= total[2];
      count_late <= total[3];
      count_write_errors <= total[4];
      count_link_resets <= total[5];
      status_link_rst <= link_rst;
      status_replay <= replaying;
      status_entries <= entries_used;
    end
  end

endmodule
