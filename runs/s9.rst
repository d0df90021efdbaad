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

Not yet run
===========

``make signoff SIGNOFF_FLAGS=--release`` on this build folder (about 3.3 h at -j 3, after the
project's scripts) did not fit in the session after the views; it is the remaining step of
issue 10. The build's files are equal to those that run s8c signed off, and the release commit differs
from s8c's commit (a939cb0) only in README.md, doc/integration.rst and runs/, so the same
figures are expected; that is not a sign-off until it has run.
