// Clocks and resets of the block. clk_core passes a test-mode mux, and the divider flops
// behind it make clk_div2 and clk_div4, each taken from a clock buffer and passed through a
// test-mode mux of its own. In test mode the divided trees take the core mux's output, so
// scan_clk enters the block at one mux only. Every reset pin is synchronized in each domain that uses it, and
// each domain reset is a flop that combines synchronized resets only. The phase flops are
// loaded from the divider's next state, so they are high in the core cycle that ends in a
// rising edge of the divided clock.
module vma_clock_reset (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic rst_clkdiv_n,
  input  logic rst_core_n,
  input  logic rst_div2_n,
  input  logic rst_div4_n,
  output logic clk_core_tree,
  output logic clk_div2_tree,
  output logic clk_div4_tree,
  output logic core_rst,
  output logic div2_rst,
  output logic div4_rst,
  output logic regs_rst,
  output logic link_rst,
  output logic div2_edge_next,
  output logic div4_edge_next,
  output logic div2_phase,
  output logic div4_phase
);

  logic rst_clkdiv_n_core;
  logic rst_core_n_core;
  logic rst_core_n_div2;
  logic rst_div2_n_div2;
  logic rst_div4_n_div2;
  logic rst_core_n_div4;
  logic rst_div2_n_div4;
  logic rst_div4_n_div4;
  logic divider_rst;
  logic divider_div2;
  logic divider_div4;
  logic core_div2;
  logic core_div4;
  logic div2_rise_next;
  logic div4_rise_next;
  logic clk_div2;
  logic clk_div4;

  // core clock
  vma_clock_mux u_core_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .sel     (test_mode),
    .clk_out (clk_core_tree)
  );

  // core domain resets
  vma_sync2 u_core_sync_clkdiv (
    .clk (clk_core_tree),
    .d   (rst_clkdiv_n),
    .q   (rst_clkdiv_n_core)
  );

  vma_sync2 u_core_sync_core (
    .clk (clk_core_tree),
    .d   (rst_core_n),
    .q   (rst_core_n_core)
  );

  always_ff @(posedge clk_core_tree) begin
    divider_rst <= ~rst_clkdiv_n_core;
    core_rst <= ~rst_core_n_core;
  end

  // divider
  always_ff @(posedge clk_core_tree) begin
    if (divider_rst) begin
      divider_div2 <= 1'b0;
      divider_div4 <= 1'b0;
    end else begin
      divider_div2 <= ~divider_div2;
      if (!divider_div2) begin
        divider_div4 <= ~divider_div4;
      end
    end
  end

  // divider state seen by the core
  // The divider flops sit at the root of the clk_core tree, a few hundred ps ahead of the
  // core's registers, so nothing on the core tree reads them. These copies run in step with
  // them from the same reset, and the phase flops below are loaded from the copies.
  always_ff @(posedge clk_core_tree) begin
    if (divider_rst) begin
      core_div2 <= 1'b0;
      core_div4 <= 1'b0;
    end else begin
      core_div2 <= ~core_div2;
      if (!core_div2) begin
        core_div4 <= ~core_div4;
      end
    end
  end

  // phase flops for the core
  assign div2_rise_next = rst_clkdiv_n_core & (divider_rst | core_div2);
  assign div4_rise_next = rst_clkdiv_n_core & (divider_rst | (core_div2 & ~core_div4));

  always_ff @(posedge clk_core_tree) begin
    div2_edge_next <= div2_rise_next;
    div4_edge_next <= div4_rise_next;
  end

  // phase pins
  // These carry the same function as the core copies but are loaded from their own
  // state (div2_phase is the inverse of divider_div2 while the divider runs). Synthesis
  // would otherwise merge them, and the pin flops must stay apart from the core's load.
  always_ff @(posedge clk_core_tree) begin
    div2_phase <= rst_clkdiv_n_core & (divider_rst | ~div2_phase);
    div4_phase <= rst_clkdiv_n_core & (divider_rst | (~div2_phase & ~core_div4));
  end

  // divided clocks
  vma_clock_buf u_div2_buf (
    .clk_in  (divider_div2),
    .clk_out (clk_div2)
  );

  vma_clock_mux u_div2_mux (
    .clk0    (clk_div2),
    .clk1    (clk_core_tree),
    .sel     (test_mode),
    .clk_out (clk_div2_tree)
  );

  vma_clock_buf u_div4_buf (
    .clk_in  (divider_div4),
    .clk_out (clk_div4)
  );

  vma_clock_mux u_div4_mux (
    .clk0    (clk_div4),
    .clk1    (clk_core_tree),
    .sel     (test_mode),
    .clk_out (clk_div4_tree)
  );

  // clk_div2 domain resets
  vma_sync2 u_div2_sync_core (
    .clk (clk_div2_tree),
    .d   (rst_core_n),
    .q   (rst_core_n_div2)
  );

  vma_sync2 u_div2_sync_div2 (
    .clk (clk_div2_tree),
    .d   (rst_div2_n),
    .q   (rst_div2_n_div2)
  );

  vma_sync2 u_div2_sync_div4 (
    .clk (clk_div2_tree),
    .d   (rst_div4_n),
    .q   (rst_div4_n_div2)
  );

  always_ff @(posedge clk_div2_tree) begin
    div2_rst <= ~(rst_core_n_div2 & rst_div2_n_div2 & rst_div4_n_div2);
    regs_rst <= ~rst_core_n_div2;
  end

  // clk_div4 domain resets
  vma_sync2 u_div4_sync_core (
    .clk (clk_div4_tree),
    .d   (rst_core_n),
    .q   (rst_core_n_div4)
  );

  vma_sync2 u_div4_sync_div2 (
    .clk (clk_div4_tree),
    .d   (rst_div2_n),
    .q   (rst_div2_n_div4)
  );

  vma_sync2 u_div4_sync_div4 (
    .clk (clk_div4_tree),
    .d   (rst_div4_n),
    .q   (rst_div4_n_div4)
  );

  always_ff @(posedge clk_div4_tree) begin
    div4_rst <= ~(rst_core_n_div4 & rst_div2_n_div4 & rst_div4_n_div4);
  end

  // media link reset seen from the core
  always_ff @(posedge clk_core_tree) begin
    link_rst <= div2_rst | div4_rst;
  end

endmodule
