=====================================
CI gates and their failing inputs
=====================================

``make test`` (called by ``.ci/run``) runs the sign-off command's lock, design, bench, coverage
and mutants checks, the reference model's tests, and the flow through detailed placement with
three gates on the placed database: ``make check-placed``, ``make check-floorplan`` and the
early sign-off run. A clean clone with an empty build folder took 35 minutes at 8 threads
(commit cba28aa): 13 minutes of function checks (mutants 694 s), 13 minutes of flow and 9 minutes
of gates. With the channel blockages of run s3 (commit 14b5303) it took 36 minutes and passed
again, with a detailed-placement run of the flow sharing the machine.

Each gate was seen to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - Gate
     - Bad input
     - What it printed
   * - check-placed
     - scan-swap database of run s1, before every stage ended with global_connect
     - ``MISS supply pin _175033_/VDD is unconnected`` and 33,808 more; SI pins not yet
       stitched as unconstrained endpoints
   * - check-placed
     - scan-stitch database, not yet legalised (the first CI attempt)
     - ``MISS check_power_grid VDD: PSM-0069``
   * - check-placed
     - func.sdc with ``scan_enable`` misspelt
     - ``[WARNING STA-0366] port 'scan_enabel' not found.`` and 16,562 misses
   * - check-floorplan
     - a floorplan database with no placed cells and no chains
     - exit 1 with the missing chains and cells listed
   * - four-state simulation
     - vma_clock_reset with the divider's reset removed
     - fifteen outputs unknown, exit 1
   * - scan shift simulation
     - a netlist with two chain links swapped
     - ``chain 14 FAIL``, 71 of 128 bits wrong, exit 1
