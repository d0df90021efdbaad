// Small flop FIFO that takes up to two pushes a cycle (A lands ahead of B); DEPTH is a power of two
module vma_fifo2 #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8,
  localparam int CW = $clog2(DEPTH + 1),
  localparam int PW = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push_a,
  input  logic [WIDTH-1:0] push_a_data,
  input  logic             push_b,
  input  logic [WIDTH-1:0] push_b_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [CW-1:0]    count
);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PW-1:0]    read_ptr;
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    write_ptr_b;
  logic             do_pop;

  assign do_pop = pop & (count != '0);
  assign head = storage[read_ptr];
  assign write_ptr_b = write_ptr + PW'(push_a);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PW'(push_a) + PW'(push_b);
      read_ptr <= read_ptr + PW'(do_pop);
      count <= count + CW'(push_a) + CW'(push_b) - CW'(do_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_a) begin
      storage[write_ptr] <= push_a_data;
    end
    if (push_b) begin
      storage[write_ptr_b] <= push_b_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count + CW'(push_a) + CW'(push_b) <= CW'(DEPTH) + CW'(do_pop));
    end
  end

endmodule
