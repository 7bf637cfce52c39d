==================================================================
part-grt-23: a taller middle band for the partition
==================================================================

1. Run
======

Four scratch builds, each a copy of commit a87c7c4 in a folder of its
own, taken by ``make grt-part`` from synthesis to global route on 1
thread (v17i on 4). Only the floorplan changed, except in v17i, whose
``route.tcl`` repaired inside an incremental global route instead of
routing the whole design again. The partition's router had left 127 of
its 211 violations where the global route takes wires across the east
macro column (``part-drt-08``), and the global route's overflow lies on
M2 and M4, the horizontal layers, which the macros block. The band
between the two macro blocks is the only horizontal path past them, so
the trials raise it.

======  ====================  ========================================
Run     Core (um)             Change
======  ====================  ========================================
v17     122.04 x 126.36       middle band 40.0 um (27.8 before)
v18     122.04 x 131.76       middle band 45.4 um
v19     122.04 x 135.81       band kept, a 10.8 um channel between each
                              block's two macro rows
v17i    as v17                repair inside an incremental route
======  ====================  ========================================

2. What the tools reported
==========================

::

  v17   stage: 4_cts slow setup WNS 12.1 ps, TNS 0.0 ps, hold WNS 6.4 ps
  v17   route: global route overflow 0 (router total 0, limit 6000)
  v17   stage: 5_1_before_repair slow setup WNS -117.0 ps, TNS -2518.8 ps, hold WNS -42.9 ps
  v17   stage: 5_1_before_repair fast setup WNS 81.4 ps, TNS 0.0 ps, hold WNS -76.3 ps
  v17   route: global route after repair overflow 3 (router total 94, limit 6000)
  v17   stage: 5_1_global_route slow setup WNS -107.4 ps, TNS -3752.9 ps, hold WNS -142.0 ps
  v17   stage: 5_1_global_route fast setup WNS 185.4 ps, TNS 0.0 ps, hold WNS -139.6 ps
  v18   route: global route overflow 434 (router total 450, limit 6000)
  v18   stage: 5_1_global_route slow setup WNS -235.1 ps, TNS -11551.6 ps, hold WNS -2.8 ps
  v19   route: global route overflow 108 (router total 145, limit 6000)
  v19   stage: 5_1_global_route slow setup WNS -315.2 ps, TNS -33739.1 ps, hold WNS -166.3 ps
  v17i  [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
  v17i  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The table compares the global routes with the flow's partition
(``part-grt-16``).

================  =========  ========  ========  ========  ========
Figure            part-16    v17       v18       v19       v17i
================  =========  ========  ========  ========  ========
floorplan util    37.0%      31.3%     29.3%     27.9%     31.3%
overflow          1,675      0         434       108       0
setup SS          -188.0     -117.0    -235.1    -315.2    -117.0
FF hold           -43.8      -76.3     -32.6     -140.1    -76.3
repaired setup    none       -107.4    none      none      stopped
repaired FF hold  none       -139.6    none      none      stopped
================  =========  ========  ========  ========  ========

Utilization is the floorplan check's, before placement. Figures of v17
and v17i before repair are the same run. In v18 the overflow moved to
the north-west block, x 30 to 60 um and y 90 to 130 um, where crossbar
wires of bank 0 run straight across the mirrored macro column.

3. Diagnosis
============

At 40 um the band carries the bank commands and the load-store paths
without overflow. Taller, the north block moves away from the band and
the crossbar wires of bank 0 cross its macros instead; a channel between
the macro rows draws wires in the same way and loses 200 ps of setup. So
v17's outline is taken (122.0 x 126.4 um core, 31.3% at the floorplan).

The repair after global routing does not carry over. With a whole second
route hold fell from -76.3 ps to -139.6 ps FF. A scratch timing run on
that database read 92 of 4,393 register clock pins more than 47 ps off
the mean, the worst 156 ps late behind ``clkbuf_leaf_8_gclk_regs``,
whose input net takes 235 ps; so the second route took the clock nets
elsewhere. The incremental route stopped on GRT-0232 once the hold
buffers (3.2% of area) were in. The partition therefore routes from its
first global route without repair, and its timing is left for a repair
of the routed layout. The top grows with the partition to 230.3 x
592.4 um.

A fifth scratch build (v17j) set the layer adjustment to 0.18 just before
ending the incremental route, as GRT-0704 suggested. Its setup repair
ended at +0.4 ps, but the incremental route stopped on GRT-0232 again,
and the router's warning still named 25%, so the setting did not reach
the incremental route; setting it before ``-start_incremental`` was not
tried.

4. Not checked
==============

Each outline was placed once, and none was routed in detail here. The
late clock leaf of v17 was not traced further than its net delay.
