// Small flop FIFO with a registered count; the head is valid while count is nonzero
module vma_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int CW = $clog2(DEPTH + 1),
  localparam int PW = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [CW-1:0]    count
);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PW-1:0]    read_ptr;
  logic [PW-1:0]    write_ptr;
  logic             do_pop;
  logic             do_push;

  assign do_pop = pop & (count != '0);
  assign do_push = push;
  assign head = storage[read_ptr];

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      if (do_push) begin
        write_ptr <= (write_ptr == PW'(DEPTH - 1)) ? '0 : write_ptr + PW'(1);
      end
      if (do_pop) begin
        read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : read_ptr + PW'(1);
      end
      count <= count + CW'(do_push) - CW'(do_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (do_push) begin
      storage[write_ptr] <= push_data;
    end
  end

  // no push into a full FIFO
  always_ff @(posedge clk) begin
    if (!rst && !flush) begin
      assert (!(do_push && !do_pop && count == CW'(DEPTH)));
    end
  end

endmodule
