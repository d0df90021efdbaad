=========================================
s3: clock tree, global and detailed route
=========================================

Run s3 (RTL 07d0170) was taken again from its placed database through the clock tree, global
route and detailed route with the committed scripts (``make route_detail BUILD=build/flow_s3
THREADS=7``): clock tree 346 s, global route 1,093 s, detailed route about 80 minutes.

Global route converged with no overflow, and the pair-channel mouths carry 63% to 71% of their
vertical tracks::

    read pair 0 channel mouth: 630 net crossings on 884 vertical tracks (71%)
    read pair 1 channel mouth: 627 net crossings on 884 vertical tracks (71%)
    whole die: 0 overflowing gcells, overflow 0

Repair on the global-route parasitics took setup at SS from -4.7 ps to +11.4 ps (107,391
cells, 56.9% utilisation). The stage's hold figure at FF (-61.3 ps) comes from a session with
both corners loaded, where the divided clocks take the SS latency up to the divider; hold is
repaired and judged with FF alone, which was not repeated after global route.

Detailed routing on M2 to M7 with the kept M7 tracks free converged in ten iterations::

    [INFO DRT-0199]   Number of violations = 51133.
    [INFO DRT-0199]   Number of violations = 9519.
    [INFO DRT-0199]   Number of violations = 7607.
    [INFO DRT-0199]   Number of violations = 527.
    [INFO DRT-0199]   Number of violations = 44.
    [INFO DRT-0199]   Number of violations = 14.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The last fourteen, in the report written at iteration 5, were metal spacing and end-of-line
markers between signal wires and the supply straps at the west end of the read buffer's west
pair channel (x 81 to 87 um, y 51 to 57 um), and one short on M2. Iterations 6 to 10 cleared
them.

The antenna check that follows in ``flow/route_detail.tcl`` ran for more than 25 minutes
although ASAP7's technology LEF has no antenna rules, and was still running when this record
was written. The next run should skip it when the LEF defines no rules, as the sign-off command
finds nothing to judge there either. Because of it, the routed database was not yet saved and fill, the final database, the
GDS, the views, the clock and crossing reports on extracted parasitics and a sign-off run did
not happen in this session.
