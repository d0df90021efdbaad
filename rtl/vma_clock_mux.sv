// Clock mux from kit cells, sel = 1 selects clk1
module vma_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // The kit has no mux cell, so an AO22 is used with an inverted select. Both are
  // instantiated so that synthesis cannot restructure the clock path.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk0),
    .A2 (sel_n),
    .B1 (clk1),
    .B2 (sel),
    .Y  (clk_out)
  );

endmodule
