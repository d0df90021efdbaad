// One-hot decoder of an event index, built from two shared predecoders
module vma_index_decoder #(
  parameter int COUNT = 512,
  localparam int W = $clog2(COUNT),
  localparam int HIGH = (COUNT + 15) / 16
) (
  input  logic             valid,
  input  logic [W-1:0]     index,
  output logic [COUNT-1:0] hit
);

  logic [15:0]     low_hit;
  logic [HIGH-1:0] high_hit;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      low_hit[k] = valid & (index[3:0] == 4'(k));
    end
    for (int j = 0; j < HIGH; j++) begin
      high_hit[j] = index[W-1:4] == (W - 4)'(j);
    end
    for (int e = 0; e < COUNT; e++) begin
      hit[e] = low_hit[e % 16] & high_hit[e / 16];
    end
  end

endmodule
