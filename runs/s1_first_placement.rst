=====================================
s1: first placement of the full RTL
=====================================

The first complete RTL (tree at eb5fddf, with one package edit not yet committed) went through
synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed
placement at 8 threads. It decided three things.

Synthesis gave 108,196 cells with ABC's ``buffer -c`` in the mapping script, 10,800 of them
buffers. Without it the same RTL gave 97,545 cells (27,884 um2 with macros) and placement
repair sized the nets better, so the line was dropped from ``flow/abc.script``.

The placed-design check found the supplies of the swapped scan flops unconnected::

    MISS supply pin _175033_/VDD is unconnected
    MISS 33808 more unconnected supply pins

Every stage now ends with ``global_connect`` in ``save_stage``.

Detailed placement repaired setup from -92.9 ps to +21.5 ps (ideal clocks, SS) and hold at FF
with 1,164 buffers, then stopped on a report command that this OpenROAD does not take
(``report_worst_slack -corner``), so no database was written. The reports were fixed for s2.

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - Synthesis cells
     - 108,196
     - 97,545
   * - Setup WNS at placement (ps)
     - -92.9
     - +21.5
   * - Hold endpoints failing at FF
     - 1,022
     - 0 (1,164 buffers)
