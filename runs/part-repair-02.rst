=====================================================================
part-repair-02: repair inside an incremental route of the partition
=====================================================================

1. Run
======

``make repair-part`` on 2 threads in a second build folder that holds a
copy of the partition's stages up to ``part-grt-24`` (flow of 075b30b),
with ``flow/scripts/grt_repair.tcl`` as committed in 6a56b1c. The stage
reads ``5_1_global_route.odb``, starts an incremental global route,
repairs slew and capacitance, setup in the func mode (``scan_en`` held
low) and hold at a 10 ps margin with ``scan_en`` free, legalizes, and
ends the incremental route with overflow allowed. A first trial of the same
script (part-repair-01, scratch) stopped at its end on ``RSZ-0060``: hold
took 2,907 buffers, the bound of 10% of the cells; the bound is now 20%.

2. What the tools reported
==========================

::

  stage: 5_1_before_repair slow setup WNS -117.0 ps, TNS -2518.8 ps, hold WNS -42.9 ps
  stage: 5_1_before_repair fast setup WNS 81.4 ps, TNS 0.0 ps, hold WNS -76.3 ps
  [INFO RSZ-0038] Inserted 24 buffers in 13 nets.
  [INFO RSZ-0094] Found 70 endpoints with setup violations.
  [INFO RSZ-0051] Resized 25 instances: 14 up, 0 up match, 0 down, 11 VT
  [INFO RSZ-0046] Found 3482 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2907 hold buffers.
  Total          1120343        122665           10.95%             0 /  0 /  0
  route: incremental route after repair, overflow 0 (router total)
  stage: 5_1_repaired slow setup WNS -85.9 ps, TNS -4275.5 ps, hold WNS -3.2 ps
  stage: 5_1_repaired fast setup WNS 182.6 ps, TNS 0.0 ps, hold WNS -18.6 ps
  stage: 5_1_repaired 30122 cells, 3945.4 um2, utilization 40.9% of the free core

The stage took 9.5 minutes at 1.4 GB. The repair itself ended at +0.4 ps
setup and +10.0 ps hold on its own estimates; the figures after the
incremental route are on the new routes of the changed nets.

3. Diagnosis
============

Keeping the first route's clock nets keeps most of the repair: FF hold is
-18.6 ps against -76.3 ps before it, where the whole second route of
``part-grt-23`` left -139.6 ps and the new route of ``eco-04`` -59.0 ps.
The incremental route's table counts 122,665 units of demand against
533,690 in the first route: in a session that starts from the database it
knows the demand of the rerouted nets only, so those nets were routed as if
the rest of the partition were empty, and "no overflow" here does not mean
that they fit. The detailed route (``part-drt-11``) shows the cost.

4. Not checked
==============

Which nets the incremental route moved, and where their guides cross the
crowded west band, was not traced. Repairing in the same session as the
first global route, where the router knows every net's demand, needs a
change to ``route.tcl``, which both levels' routing keys hold; it was left
for a run that rebuilds both levels.
