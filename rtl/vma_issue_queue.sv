// In-order issue queue to the media command slots. Commands enter in host-visibility order
// (a write at its NDR transfer, a read at acceptance, the write first in a tie) and leave
// one per core cycle while a credit is held. They gather and move to the four staging slots
// in the cycle after a div4 edge; two div4 edges later the media has captured them.
module vma_issue_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         halt,
  input  logic         replay_begin,
  input  logic         div4_edge_prev,
  input  logic [5:0]   credits,
  input  logic [2:0]   credit_in,

  // pushes, A ahead of B
  input  logic         push_a_valid,
  input  logic         push_a_write,
  input  logic [9:0]   push_a_id,
  input  logic [45:0]  push_a_addr,
  input  logic         push_b_valid,
  input  logic         push_b_write,
  input  logic [9:0]   push_b_id,
  input  logic [45:0]  push_b_addr,

  // room for the producers, with their own margins
  output logic         room_read,
  output logic         room_ndr,
  output logic         room_walk,

  // staging slots read by the media queue unit
  output logic [3:0]   cmd_stage_valid,
  output logic [3:0]   cmd_stage_write,
  output logic [39:0]  cmd_stage_id,
  output logic [183:0] cmd_stage_addr,

  // write commands captured at the div4 edge that began this cycle
  output logic [2:0]   captured_writes
);

  localparam int DEPTH = 16;
  localparam int EW = 1 + 10 + 46;

  logic [EW-1:0] queue [DEPTH];
  logic [3:0]    read_ptr;
  logic [3:0]    write_ptr;
  logic [4:0]    count;
  logic [6:0]    credit;
  logic          pop;
  logic [EW-1:0] head;
  logic [EW-1:0] gather [3];
  logic [1:0]    gather_count;
  logic [3:0]    slot_valid;
  logic [EW-1:0] slot [4];
  logic [2:0]    slot_writes;
  logic [2:0]    stage_writes;
  logic [2:0]    pin_writes;

  // queue
  assign head = queue[read_ptr];
  assign pop = (count != 5'd0) & (credit != 7'd0) & ~halt & (div4_edge_prev | gather_count != 2'd3);

  always_ff @(posedge clk) begin
    if (rst || halt) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + 4'(push_a_valid) + 4'(push_b_valid);
      read_ptr <= read_ptr + 4'(pop);
      count <= count + 5'(push_a_valid) + 5'(push_b_valid) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_a_valid) begin
      queue[write_ptr] <= {push_a_write, push_a_id, push_a_addr};
    end
    if (push_b_valid) begin
      queue[write_ptr + 4'(push_a_valid)] <= {push_b_write, push_b_id, push_b_addr};
    end
  end

  assign room_read = count <= 5'd8;
  assign room_ndr = count <= 5'd11;
  assign room_walk = count <= 5'd10;

  // credits
  always_ff @(posedge clk) begin
    if (rst || halt) begin
      credit <= '0;
    end else if (replay_begin) begin
      credit <= 7'(credits);
    end else begin
      credit <= credit - 7'(pop) + (div4_edge_prev ? 7'(credit_in) : 7'd0);
    end
  end

  // staged set: gathered commands first, then the one leaving the queue now
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (k < 3 && 2'(k) < gather_count) begin
        slot_valid[k] = 1'b1;
        slot[k] = gather[k];
      end else begin
        slot_valid[k] = pop & (3'(k) == 3'(gather_count));
        slot[k] = head;
      end
    end
    slot_writes = '0;
    for (int k = 0; k < 4; k++) begin
      slot_writes = slot_writes + 3'(slot_valid[k] & slot[k][EW-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || halt) begin
      gather_count <= '0;
    end else if (div4_edge_prev) begin
      gather_count <= '0;
    end else if (pop) begin
      gather_count <= gather_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !div4_edge_prev) begin
      gather[gather_count] <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_stage_valid <= '0;
    end else if (div4_edge_prev) begin
      cmd_stage_valid <= halt ? 4'd0 : slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (div4_edge_prev) begin
      for (int k = 0; k < 4; k++) begin
        cmd_stage_write[k] <= slot[k][EW-1];
        cmd_stage_id[k * 10 +: 10] <= slot[k][EW-2 -: 10];
        cmd_stage_addr[k * 46 +: 46] <= slot[k][45:0];
      end
    end
  end

  // capture tracking
  always_ff @(posedge clk) begin
    if (rst || halt) begin
      stage_writes <= '0;
      pin_writes <= '0;
    end else if (div4_edge_prev) begin
      stage_writes <= slot_writes;
      pin_writes <= stage_writes;
    end
  end

  assign captured_writes = div4_edge_prev ? pin_writes : 3'd0;

  always_ff @(posedge clk) begin
    if (!rst && !halt) begin
      assert (count + 5'(push_a_valid) + 5'(push_b_valid) <= 5'(DEPTH) + 5'(pop));
    end
  end

endmodule
