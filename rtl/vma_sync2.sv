// Two-flop synchronizer
module vma_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_first_stage;
  logic [WIDTH-1:0] sync_second_stage;

  always_ff @(posedge clk) begin
    sync_first_stage <= d;
    sync_second_stage <= sync_first_stage;
  end

  assign q = sync_second_stage;

endmodule
