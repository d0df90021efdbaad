=====================================================================
Run s8c: make signoff with --release on s8's database, release 1.0
=====================================================================

Run s8c is the release run of release 1.0. It is one ``make signoff`` invocation in the clone
of runs s7, s8 and s8b (``/work/r1``, beside the specification's lock), brought to commit
a939cb0, on the final database of s8 in the same build folder:

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=3

Before it, ``make final THREADS=8`` took 2 s and ``make views`` printed nothing: every stage's
input hash and every view's inputs are as they were, so no stage and no view was rebuilt. The
folder of run s8b was moved aside first, since a run empties its output folder. The machine
had a 32 GB swap file as a guard (made by hand, not part of the repository); no swap was used.

Started at 19:50, the project's scripts ended and the sign-off command started at about
20:16, and the verdict came at 23:32 (command run time 11,777 s, about 3.3 h, at -j 3).

Project scripts
===============

Each gave the same figures as in s8 and s8b:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - clock report, SS
     - every target met; crossings 75.9, 78.2, 28.9 and 32.4 ps
   * - clock report, FF
     - every target met
   * - crossing report
     - met in func and shift at SS and FF
   * - cell mix
     - SLVT 1.0% of 108,996 cells, utilisation 57.4%
   * - check_floorplan (routed)
     - all targets met; 1,125 of 3,375 M7 tracks kept; 16 chains (14 on clk_core, 1 on
       clk_div2, 1 on clk_div4)
   * - four-state simulation
     - 24 control outputs known in 1,676 samples, 0 assertion failures
   * - scan shift simulation
     - 16 chains, 1,853 shift cycles, every chain passes

Sign-off command
================

Excerpt of its output (the lines left out are PASS lines, and N/A for frozen, antenna and
rebuilt)::

    signoff 1.6d: brotula_vma (block, asap7)
    PASS  equiv        6 of 6 items passed, 779 s
    PASS  mutants      2 of 2 items passed, 7563 s
    PASS  lvs          7 of 7 items passed, 8806 s
    PASS  rtl          6 of 6 items passed, 9982 s
    PASS  clocks       16 of 16 items passed, 10681 s
    PASS  ir           2 of 2 items passed, 11471 s
    PASS  routing      6 of 6 items passed, 11777 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brotula_vma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

report.json gives ``"release": true`` and ``"verdict": "PASS"``. With ``--release`` the record
check compares the run's figures with runs/signoff.csv (written by s8b) instead of writing
them: all 17 figures equal the record (setup +22.546 ps at SS, hold +4.602 ps, 109.22 mW,
93,259 cells at synthesis, 73,176 timed endpoints, 11 exceptions over 32 endpoints, die
55,987 um2), so this run is also a repeat of s8b. Other figures: IR drop 1.14% VDD and 1.26%
VSS, clock pin slew 55.2 ps at TT with no pin over, signal slew 306.2 ps worst at SS with no pin
over, mutants 28 of 30 and 20 of 20 control.

Memory
======

scripts/mem_peak.sh wrote its file this time: the whole run peaked at 43.6 GB resident. By
program: the command's own process 33.3 GB (its rtl check runs inside it), read_slang 14.8 GB,
the mutants check's two proof sessions 13.4 and 13.0 GB, and OpenROAD at most 9.2 GB. The
per-minute sample of the machine's used memory read at most 45.1 GB (20:37, when read_slang
and the proofs met) and 0 MB of swap.

What this run stands on
=======================

The database is s8's, built once in a build folder that started empty (run s7): stages through
detailed routing at 75cb390, the ECO, fill, final and views at 70bff35. Their inputs are the
same at a939cb0 and at the release commit, which changes only documents and records. A second
build of the release commit from an empty build folder (clone r2) is the check that the
committed files give the same figures; see the README.
