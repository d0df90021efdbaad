=====================================================================
Run s9: second build of release 1.0 from an empty build folder
=====================================================================

Run s9 is the second clean build that issue 10 asks of release 1.0. It is a clone of the
release commit (tag ``v1.0``, 45ecef1; ``/work/r2``, beside the specification's lock) with a
build folder that started empty. Every stage was built once, at 8 threads:

    make final THREADS=8        # synthesis to detailed routing, then ECO, fill, final, GDS
    make -j 4 views THREADS=8   # the hand-off views

Synthesis to global routing ran on 12-24 (at 8a02763, whose flow inputs are the release's);
detailed routing, which a session end stopped once, was restarted by ``make final`` from the
stage that was running, and the ECO, fill, final stage and views followed on 12-25. The first
``make views`` ran its four Liberty sessions one after the other and was stopped after the
first; ``make -j 4 views`` then made the rest, as in run s8.

Equal to the release's build
============================

``scripts/compare_builds.py`` compared the build folder with r1's, from which the release was
signed off (runs s7, s8, s8b and s8c). All 29 files are equal: the synthesis netlist, the
database of every stage from floorplan to final, the final DEF, SPEF, netlist and GDS, and
every hand-off view (GDS, LEF, both netlists, both SPEF, four Liberty models, two SDC). They
are compared as bytes, except for the time of writing: the SPEF's ``*DATE`` line differs, and
the GDS's 140 date records. Output, hashes cut::

    same synth/brotula_vma.v 0625303dcddd
    same floorplan/brotula_vma.odb c5c5b79d4821
    ...
    same eco/brotula_vma.odb ead5999e817f
    same final/brotula_vma.odb 8e075167ff4c
    same final/brotula_vma.spef d3d0ef114dbb
    same final/brotula_vma.gds 9f8fe353fdaa
    ...
    same views/brotula_vma_func_ss.lib 8b28aac33ed9
    same views/brotula_vma_shift.sdc a0e753ff3adc
    builds equal: 29 of 29 files

The ECO's three round reports and the final stage's timing report are equal to s8's as text,
so the figures in them are s8's: setup +22.56 ps at SS after the func round, shift hold +5.04
ps after the shift round.

The comparison was seen to fail on a bad input: a folder of links to this build with three
files changed (one byte of the final GDS outside a date record, ``set_load`` misspelt in the
func SDC view, the LVS netlist removed) gave::

    MISS final/brotula_vma.gds: 9f8fe353fdaa against 72047128ae42
    MISS views/brotula_vma_lvs.v: not found: .../flow/views/brotula_vma_lvs.v
    MISS views/brotula_vma_func.sdc: b6c0792a4896 against 5976ad80249a
    builds differ: 3 of 29 files

and exit status 1.

Views redone by content
=======================

The views were made when the final database's files changed size or date, and each view when
its scripts were newer than it. They are now redone, like the stages, only when the content
of the final database or of their scripts changes (commit 8552b43: a hash of the final files,
and one of each view's scripts). Tested in r1 with that Makefile: the first ``make -j 4
views`` remade every view (its stamps were new) and the result still equals s9's in all 29
files; a second ``make views`` did nothing; touching every view script did nothing; a comment
added to views_sdc.tcl remade the two SDC views and nothing else, and so did taking it out.

Run times
=========

Wall time of each stage in seconds, r1 (runs s7 and s8) against this run; both at 8 threads.
Detailed routing ran beside two scratch placements at 3 threads each (runs/ci_checks.rst).

==============  =====  =====
stage           r1     s9
==============  =====  =====
synth           328    269
floorplan       36     27
pdn             206    170
scan_swap       66     46
place_global    855    858
scan_stitch     48     48
place_detail    274    267
cts             1,407  1,596
route_global    1,143  1,219
route_detail    6,149  7,326
eco             5,263  5,144
fill            49     64
final           420    458
==============  =====  =====

CI's run at c874486 built the stages from synthesis to scan stitching at 7 threads, and its
databases are equal to these too, so those stages do not depend on the thread count here.

Sign-off
========

On 12-25 the release run was made in r2 on this build folder, one invocation:

    make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=3

Started at 07:43, the project's scripts ended and the sign-off command started at 08:05, and
the verdict came at 10:40 (command run time 9,321 s, about 2.6 h, at -j 3; s8c's took 11,777
s). Nothing else ran on the machine beside it. Before it, ``make final`` and ``make views``
rebuilt nothing (their hashes were unchanged).

Project scripts: the clock report met every target at SS and FF, the crossing report met in
func and shift at SS and FF, cell mix SLVT 1.0% of 108,996 cells at 57.4% utilisation,
check_floorplan (routed) met every target with 1,125 of 3,375 M7 tracks kept and 16 chains
(14 on clk_core, 1 on clk_div2, 1 on clk_div4), the four-state simulation knew its 24 control
outputs in 1,676 samples with 0 assertion failures, and the scan shift simulation passed all
16 chains in 1,853 shift cycles: each as in s8c.

Excerpt of the command's output (the lines left out are PASS lines, and N/A for frozen,
antenna and rebuilt)::

    signoff 1.6d: brotula_vma (block, asap7)
    PASS  equiv        6 of 6 items passed, 349 s
    PASS  lvs          7 of 7 items passed, 2188 s
    PASS  drc          3 of 3 items passed, 5915 s
    PASS  mutants      2 of 2 items passed, 6293 s
    PASS  ir           2 of 2 items passed, 7491 s
    PASS  rtl          6 of 6 items passed, 8456 s
    PASS  clocks       16 of 16 items passed, 9066 s
    PASS  routing      6 of 6 items passed, 9319 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS brotula_vma: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

report.json gives ``"release": true`` and ``"verdict": "PASS"``. The record check compared the
run's figures with runs/signoff.csv and found all 17 equal: setup +22.546 ps at SS, hold
+4.602 ps (func FF; +5.118 ps in shift at FF), 109.22 mW, 93,259 cells at synthesis, 73,176
timed endpoints, 11 exceptions over 32 endpoints, die 55,987 um2. Other figures: IR drop
1.14% VDD and 1.26% VSS, clock pin slew 55.2 ps at TT with no pin over, signal slew 306.2 ps
worst at SS with no pin over, mutants 28 of 30 and 20 of 20 control, with the same two
survivors as before.

Compared with s8c's report.json in r1 (a short Python comparison run by hand, not committed):
all 279 items of the 29 checks have the same status and the same text once the two build
folders' paths are taken out, and of the figures only the unrecorded ``rtl_simulation_s`` (a
run time: 14.0 s in s8c, 9.4 s here) differs.

Memory: scripts/mem_peak.sh read a peak of 44.3 GB resident for the whole run (the command's
own process 35.2 GB, read_slang 14.6 GB, the mutants check's two proof sessions 13.4 GB each,
OpenROAD at most 9.2 GB), against 43.6 GB in s8c. The 32 GB swap file was in place; free
read 0 GB of swap used at each half-hourly look and after the run.

So the release commit, built a second time from an empty build folder, gives the same
sign-off: SIGNOFF PASS with the same figures. This closes the last step of issue 10.
