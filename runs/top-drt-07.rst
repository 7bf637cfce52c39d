==================================================================
top-drt-07: the top routed in twelve passes, three violations left
==================================================================

1. Run
======

``make route-top`` (14 threads), then ``make finish-top`` (8) and
``make views-top`` (6), in the main build folder with the flow of commit
ca964f2, from the global route of ``top-grt-11`` (tree of
``top-cts-11``, with delay cells for hold). The router now has twelve
passes (four in ``top-drt-06``). It ran alone; no other job was started
beside it. The finish merged the GDS of ``part-drt-08``.

2. What the tools reported
==========================

::

  [INFO DRT-0199]   Number of violations = 31921.
  [INFO DRT-0267] cpu time = 02:53:21, elapsed time = 00:13:39, memory = 34297.30 (MB), peak = 37365.20 (MB)
  [INFO DRT-0199]   Number of violations = 8117.
  [INFO DRT-0199]   Number of violations = 7508.
  [INFO DRT-0199]   Number of violations = 424.
  [INFO DRT-0199]   Number of violations = 55.
  ...
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0267] cpu time = 08:57:36, elapsed time = 00:44:39, memory = 30653.66 (MB), peak = 40310.04 (MB)
  stage: 5_route 3 router violations
  stage: 6_final slow setup WNS -475.3 ps, TNS -228284.5 ps, hold WNS -95.9 ps
  stage: 6_final fast setup WNS -230.9 ps, TNS -2459.2 ps, hold WNS -152.3 ps
  stage: 6_final 57919 cells, 8010.0 um2, utilization 13.5% of the free core

The passes left 31,921 / 8,117 / 7,508 / 424 / 55 / 16 / 16 / 3, and 3
after each of the last four. Passes one to four took 13.7, 15.3, 8.0
and 4.1 minutes, the other eight under 1.2 minutes each. The GDS is
325 MB.

The three markers left are M4 spacing at x 38.94 um, each between a
staging macro and the ``rdata[0]`` wire of the macro stacked above it
(``g_macro[0]`` and ``[1]`` at y 225.1 um, ``[1]`` and ``[2]`` at 271.9 um,
``[2]`` and ``[3]`` at 318.7 um).

3. Diagnosis
============

With the north band no longer filled by hold buffers, the router
converges: 424 violations after four passes against 1,180 in
``top-drt-06``, and 3 after twelve. What is left is the pin at the
lower end of each stacked staging macro, whose wire passes within the
M4 spacing of the macro below; the stack has no gap for it. That needs a
gap between the staging macros at the floorplan.

The flow's own extraction at the finish reads hold -95.9 ps SS and
-152.3 ps FF (-82.6 and -131.3 ps in ``top-finish-06``). The worst SS
hold path runs from the descriptor macro into ``u_return_path.ag_barrier``,
whose clock arrives at 929.2 ps through the ``u_ag_gate`` branch, against
572.8 ps at the macro: three buffers inserted on the clock's long wires
and four levels of the gated tree at 38 to 66 ps each. This is the late
gated branch named under clocks in signoff/pending. The tree stage's
database of ``top-cts-11`` already has it: ``clkbuf_leaf_20_gclk`` stands
at (91.6, 187.2) um beside the ``delaybuf_1_gclk`` chain that it also
drives, while the two gates that it clocks through ``wire44375`` stand at
y 365 and 378 um. Sign-off's figures come from ``top-signoff-08``.
