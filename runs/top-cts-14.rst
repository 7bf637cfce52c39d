============================================================
top-cts-14: the top on the taller partition, to global route
============================================================

1. Run
======

``make place-top``, ``make cts-top`` and ``make grt-top`` (6 threads) in
the main build folder with the flow of commit 075b30b, whose partition
has a 40 um middle band (``part-grt-23``), and so a top core of 228.1 x
590.2 um. The tree stage ran with a hold margin of 25 ps in place of the
committed 5 ps, to move the hold repair that global routing needs into the
tree stage, where it is fast (``top-cts-13``). A scratch run in a folder
of its own repeated the tree and the global route with the committed
margin (``cts15`` below), on 3 threads.

2. What the tools reported
==========================

::

  check_floorplan: PASS, 10 rules
  report: func setup WNS -65.9 ps, TNS -10672.5 ps, hold WNS 7.2 ps
  cts: round 1 moved 12 clock gates
  cts: round 2 moved 2 clock gates
  stage: 4_cts slow setup WNS -148.3 ps, TNS -44990.0 ps, hold WNS 32.5 ps
  stage: 4_cts fast setup WNS 72.4 ps, TNS 0.0 ps, hold WNS 5.5 ps
  route: global route overflow 20 (router total 336, limit 40000)
  route: repair skipped, 20 overflows above the repair limit 0
  stage: 5_1_global_route slow setup WNS -551.8 ps, TNS -582916.6 ps, hold WNS -88.9 ps
  stage: 5_1_global_route fast setup WNS -371.1 ps, TNS -77990.4 ps, hold WNS -125.9 ps

The table compares the two margins on the new outline, and the tree of
``top-cts-13`` on the old one. Global route figures are on the flow's
constraints, before repair.

============================== ================ ================ ================
Figure                         top-cts-13       cts15            top-cts-14
============================== ================ ================ ================
top core (um)                  228.1 x 541.6    228.1 x 590.2    228.1 x 590.2
hold margin at the tree        5 ps             5 ps             25 ps
cells after the tree           57,642           59,829           67,075
cell area (um2)                7,981.1          8,235.1          8,909.9
setup after the tree, SS       -93.9 ps         -145.1 ps        -148.3 ps
hold after the tree, SS / FF   +12.3 / +0.6     +2.1 / -7.4      +32.5 / +5.5
overflow (router total)        0                11 (357)         20 (336)
global route: setup SS / FF    -365.7 / -158.5  -472.6 / -288.7  -551.8 / -371.1
global route: hold SS / FF     -17.3 / -73.9    -97.2 / -165.0   -88.9 / -125.9
============================== ================ ================ ================

3. Diagnosis
============

The taller outline costs the top at every step: 51 ps of setup at the
tree, and a global route that now overflows. The router's table puts it
on M6 and M7 (192 and 156 in ``cts15``), and its congestion report, whose
sum the stage reads (11), in three global-route cells at x 38 um, y 389
um, the north-east corner of the staging stack (x 5.7 to 39.0 um, y 202.6
to 389.8 um), whose pins face east, on broadcast wires (``bc_data`` and
``bc_lane_row``) and their buffers. With overflow the stage skips its
repair. The larger hold margin mended 39 ps of FF hold at global route
but took 7,246 cells and 79 ps of setup, so it was not taken, and the
committed margin stays 5 ps. The top's routing on the new partition is
open; it needs a global route without overflow on M6 and M7 first.

4. Not checked
==============

Why the broadcast wires crowd that corner was not traced, and neither
top was routed in detail. The build folder holds the tree and global route of this run,
with the 25 ps margin, which the committed flow will rebuild.
