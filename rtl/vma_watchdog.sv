// Watchdog. Each TS macro holds the arrival times of one parity's reads, is written when a
// read is allocated and otherwise reads the row under its own scan pointer. A scanned read
// expires when its entry still waits and now minus its arrival time has reached the
// deadline; we drop results whose entry was allocated or answered while the scan was in flight.
module vma_watchdog #(
  parameter int TRACKER_DEPTH = 512,
  localparam int EW = $clog2(TRACKER_DEPTH),
  localparam int ROWS = TRACKER_DEPTH / 2
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [31:0]              now,
  input  logic [31:0]              deadline,

  // timestamp writes
  input  logic                     read_alloc_valid,
  input  logic [EW-1:0]            read_alloc_idx,

  // entry states
  input  logic [TRACKER_DEPTH-1:0] rd_wait_map,
  input  logic                     return_valid,
  input  logic [EW-1:0]            return_idx,

  // expiries
  output logic [1:0]               expire_valid,
  output logic [EW-2:0]            expire_row [2],

  // tag-read queue
  output logic                     tag_queue_valid,
  output logic [EW-1:0]            tag_queue_idx,
  input  logic                     tag_queue_pop,
  output logic                     tag_queue_empty,
  output logic                     scan_waits,
  output logic                     scan_late
);

  localparam int QUEUE_DEPTH = 16;
  localparam int LATE = 2 * ROWS;

  logic                  scan_room;
  logic [EW-1:0]         queue [QUEUE_DEPTH];
  logic [3:0]            queue_read;
  logic [3:0]            queue_write;
  logic [4:0]            queue_count;
  logic [32:0]           deadline_late;
  logic [1:0]            expire_late;

  // A sweep takes about 4/3 ROWS cycles at line rate, so an expiry found 2 ROWS cycles or
  // more after its deadline means that the scan has fallen behind.
  always_ff @(posedge clk) begin
    deadline_late <= 33'(deadline) + 33'(LATE);
  end

  // Each macro's pipeline holds at most four scans, so eight results can be in flight
  // beside the queue; the scan waits while the queue could not take them.
  assign scan_room = queue_count <= 5'd6;

  for (genvar m = 0; m < 2; m++) begin : g_scan
    logic [EW-2:0]   scan_ptr;
    logic            ts_write;
    logic            scan_read;
    logic [31:0]     ts_rdata;
    logic [ROWS-1:0] wait_rows;
    logic            s1_valid;
    logic            s1_drop;
    logic [EW-2:0]   s1_row;
    logic            s2_valid;
    logic            s2_drop;
    logic [EW-2:0]   s2_row;
    logic [31:0]     s2_stamp;
    logic            s3_valid;
    logic            s3_drop;
    logic [EW-2:0]   s3_row;
    logic [31:0]     s3_age;
    logic            s3_waiting;
    logic            s4_valid;
    logic            s4_late;
    logic [EW-2:0]   s4_row;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign wait_rows[r] = rd_wait_map[2 * r + m];
    end

    assign ts_write = read_alloc_valid & (read_alloc_idx[0] == 1'(m));
    assign scan_read = ~ts_write & scan_room;

    vma_sram_256x32 u_ts (
      .clk   (clk),
      .ce    (ts_write | scan_read),
      .we    (ts_write),
      .addr  (ts_write ? 8'(read_alloc_idx[EW-1:1]) : 8'(scan_ptr)),
      .wdata (now),
      .rdata (ts_rdata)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        scan_ptr <= '0;
      end else if (scan_read) begin
        scan_ptr <= (scan_ptr == (EW - 1)'(ROWS - 1)) ? '0 : scan_ptr + (EW - 1)'(1);
      end
    end

    // scan pipeline: read, stamp, age, check
    always_ff @(posedge clk) begin
      if (rst) begin
        s1_valid <= 1'b0;
        s2_valid <= 1'b0;
        s3_valid <= 1'b0;
        s4_valid <= 1'b0;
      end else begin
        s1_valid <= scan_read;
        s2_valid <= s1_valid;
        s3_valid <= s2_valid;
        s4_valid <= s3_valid & ~s3_drop & s3_waiting & (s3_age >= deadline)
                    & ~(return_valid & return_idx == {s3_row, 1'(m)});
      end
      s1_row <= scan_ptr;
      s1_drop <= 1'b0;
      s2_row <= s1_row;
      s2_drop <= s1_drop | (ts_write & read_alloc_idx[EW-1:1] == s1_row);
      s2_stamp <= ts_rdata;
      s3_row <= s2_row;
      s3_drop <= s2_drop | (ts_write & read_alloc_idx[EW-1:1] == s2_row);
      s3_age <= now - s2_stamp;
      s4_row <= s3_row;
      s4_late <= 33'(s3_age) >= deadline_late;
    end

    // The waiting bit is sampled a cycle before the expiry takes effect, so the answer
    // of that cycle and of the expiry cycle both cancel it.
    assign s3_waiting = wait_rows[s3_row];

    assign expire_valid[m] = s4_valid & ~(return_valid & return_idx == {s4_row, 1'(m)});
    assign expire_row[m] = s4_row;
    assign expire_late[m] = expire_valid[m] & s4_late;
  end

  // tag-read queue, two pushes a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 4'(expire_valid[0]) + 4'(expire_valid[1]);
      queue_read <= queue_read + 4'(tag_queue_pop);
      queue_count <= queue_count + 5'(expire_valid[0]) + 5'(expire_valid[1]) - 5'(tag_queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (expire_valid[0]) begin
      queue[queue_write] <= {expire_row[0], 1'b0};
    end
    if (expire_valid[1]) begin
      queue[queue_write + 4'(expire_valid[0])] <= {expire_row[1], 1'b1};
    end
  end

  assign tag_queue_valid = queue_count != 5'd0;
  assign tag_queue_idx = queue[queue_read];
  assign tag_queue_empty = queue_count == 5'd0;
  assign scan_waits = ~scan_room;
  assign scan_late = |expire_late;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (queue_count + 5'(expire_valid[0]) + 5'(expire_valid[1]) <= 5'(QUEUE_DEPTH) + 5'(tag_queue_pop));
    end
  end

endmodule
