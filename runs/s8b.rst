================================================================
Run s8b: the whole sign-off again on s8's database, rtl included
================================================================

Run s8's whole sign-off lost its rtl check to memory (runs/s8.rst). Run s8b repeats the
sign-off on the same clone and build folder (``/work/r1``, the final database of s8), brought
to commit 8a02763, where ``make signoff`` runs the command's checks two side by side by default.
A 32 GB swap file was added to the machine by hand as a guard. ``make final THREADS=8`` and
``make views`` rebuilt nothing (7 s and 0.4 s), so the database is s8's.

First start
===========

``make signoff THREADS=4 SIGNOFF_THREADS=3 SIGNOFF_FLAGS="--record --release"`` ran the
project's scripts on the final database and then stopped at the command::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares its figures with runs/signoff.csv, so the record has to come from a run
of its own first. The command was then started alone with the recipe's arguments and
``--record`` (``scripts/mem_peak.sh build/signoff/memory_peak.txt signoff run
signoff/brotula_vma.toml -D build=build/flow --out build/signoff/brotula_vma -j 3 --record``),
and the recipe's other steps (``make reports fourstate scan-sim CHECK_STAGE=final
THREADS=4``) ran again beside it. We kept -j 3 rather than the new default of 2 to finish
within the session, with the swap file standing guard.

Project scripts
===============

Both passes gave the same figures as s8:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock report, SS
     - every target met; crossings 75.9, 78.2, 28.9 and 32.4 ps
   * - clock report, FF
     - every target met; crossings 51.3, 52.5, 17.8 and 14.6 ps
   * - crossing report, func and shift at SS and FF
     - met in all four
   * - check_floorplan
     - all targets met; utilisation 57.4%
   * - four-state simulation
     - 24 control outputs known in 1,676 samples
   * - scan shift simulation
     - 16 chains, 1,853 shift cycles, every chain passes

Sign-off command
================

Started at 15:40 and ended at 19:02 (12,049 s)::

    PASS  rtl          6 of 6 items passed, 9564 s
    PASS  slack        36 of 36 items passed, 7104 s
    PASS  clocks       16 of 16 items passed, 11498 s
    PASS  routing      6 of 6 items passed, 12049 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS brotula_vma: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that applies passed. The 17 recorded figures are the same as s8's, so
runs/signoff.csv did not change (setup +22.5 ps at SS, hold +4.6 ps func and +5.1 ps shift at
FF, 109.2 mW, 93,259 cells at synthesis, 11 exceptions over 32 endpoints). IR drop read 1.26%,
clock pin slew 55.2 ps at TT, and the mutants check caught 28 of 30 and 20 of 20 control
mutants. Its survivors 26 and 29 are equivalent mutants (doc/design_review.rst, ``make
formal``).

Memory: read_slang (14.2 GB) and the mutants check's two proof sessions (12.4 GB each) ran
together at 43 GB with 2 GB swapped, and the command's own process then grew to 31.5 GB while its
rtl check ran in it (24.1 GB with ``--only rtl``). The whole run's peak, read by hand every ten minutes, was 43 GB resident with 2 GB in swap. scripts/mem_peak.sh had not written its file when this record was made, since the command was still freeing its memory after its verdict.

What this run stands on
=======================

The database was built in one build folder that started empty (run s7), stage by stage with
``make`` at 8 threads. Stages through detailed routing were built at 75cb390 and the ECO,
fill, final and views at 70bff35. Each stage's input hash is the same at 8a02763, so ``make
final`` there rebuilds nothing. The sign-off itself ran as two commands, since the first
``make signoff`` stopped on the flag error above. A second clean build of one commit is under
way in another clone (see the README), and the release run with ``--release`` is still to be
made.
