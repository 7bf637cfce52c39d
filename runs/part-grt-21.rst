==================================================================
part-grt-21: delay cells for hold in the partition (trial)
==================================================================

1. Run
======

A scratch copy of the partition's ``cts.tcl`` with the top's hold repair
of commit ca964f2 (delay cells first, then BUFx2 for what they leave),
run on 4 threads outside the build folder from the partition's placed
database, followed by the flow's ``route.tcl`` global step (repair limit
none). Sign-off of the top ran beside it. It asks whether the delay
cells help the partition as they helped the top (``top-cts-11``).

2. What the tools reported
==========================

::

  stage: 4_cts slow setup WNS -19.8 ps, TNS -85.4 ps, hold WNS 5.6 ps
  stage: 4_cts fast setup WNS 190.8 ps, TNS 0.0 ps, hold WNS 3.0 ps
  stage: 4_cts 24547 cells, 3600.2 um2, utilization 44.1% of the free core
  route: global route overflow 1604 (limit 6000)
  stage: 5_1_global_route slow setup WNS -203.8 ps, TNS -5036.4 ps, hold WNS -11.1 ps
  stage: 5_1_global_route fast setup WNS 34.7 ps, TNS 0.0 ps, hold WNS -22.4 ps

The table sets it against the flow's partition of ``part-grt-16``.

=============================  ==============  ==============
Figure                         part-grt-16     part-grt-21
=============================  ==============  ==============
hold cells                     3,606 BUFx2     2,209 HB4xp67, 20 BUFx2
cells                          25,924          24,547
cell area (um2)                3,636.1         3,600.2
after the tree: setup SS       +4.7 ps         -19.8 ps
after the tree: hold SS / FF   +5.6 / +1.9 ps  +5.6 / +3.0 ps
global route: overflow         1,675           1,604
global route: setup SS         -188.0 ps       -203.8 ps
global route: hold SS / FF     -8.6 / -43.8    -11.1 / -22.4
=============================  ==============  ==============

3. Diagnosis
============

In the partition the delay cells save 1,377 cells but only 36 um2, and
the global route's overflow falls by 71, still far above none. Setup at
the tree loses 24.5 ps, since a delay cell's slow-corner delay is a
larger share of a short path's margin, and the global route keeps that
loss (-203.8 ps against -188.0 ps) while FF hold gains 21 ps. The
partition's overflow comes from the east macro column, not from its hold
cells, so the partition flow is unchanged.
