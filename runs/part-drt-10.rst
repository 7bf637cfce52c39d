==================================================================
part-drt-10: the partition with a 40 um band, placed to views
==================================================================

1. Run
======

``make place-part`` and ``make cts-part`` (8 threads), ``make grt-part``
(8), ``make route-part`` (12), ``make finish-part`` and
``make views-part`` (8) in the main build folder with the flow of commit
075b30b: the core of ``part-grt-23``'s v17 (122.04 x 126.36 um) and no
repair after global routing. The router shared the machine with the top's
placement, tree and global route (``top-place-12``, ``top-cts-14``) and
a scratch tree of the top. The stages carry the names part-place-05,
part-cts-06 and part-grt-24 in ``runs/runs.csv``.

2. What the tools reported
==========================

::

  check_floorplan: pass utilization: 31.3% of the free core at the floorplan (target 31.3 +/- 1.0)
  report: func setup WNS 121.6 ps, TNS 0.0 ps, hold WNS 13.8 ps
  [INFO RSZ-0032] Inserted 3286 hold buffers.
  stage: 4_cts slow setup WNS 12.1 ps, TNS 0.0 ps, hold WNS 6.4 ps
  stage: 4_cts fast setup WNS 192.0 ps, TNS 0.0 ps, hold WNS -1.4 ps
  route: global route overflow 0 (router total 0, limit 6000)
  route: repair skipped, 0 overflows above the repair limit -1
  stage: 5_1_global_route slow setup WNS -117.0 ps, TNS -2518.8 ps, hold WNS -42.9 ps
  stage: 5_1_global_route fast setup WNS 81.4 ps, TNS 0.0 ps, hold WNS -76.3 ps
  [INFO DRT-0267] cpu time = 06:58:50, elapsed time = 01:39:01, memory = 9149.29 (MB), peak = 14355.46 (MB)
  stage: 5_route 200 router violations
  stage: 6_final slow setup WNS -127.5 ps, TNS -4967.9 ps, hold WNS -47.2 ps
  stage: 6_final fast setup WNS 62.6 ps, TNS 0.0 ps, hold WNS -64.3 ps

The router's count after each of its twenty passes was 23,555, 13,297,
14,743, 5,466, 3,480, 2,388, 1,790, 1,530, 1,218, 1,079, 779, 592, 509,
492, 392, 290, 277, 288, 238 and 200. The table compares the stages with
the 27.8 um band (``part-grt-16``, ``part-drt-08``).

==============================  ==============  ==============
Figure                          27.8 um band    40 um band
==============================  ==============  ==============
outline (um)                    124.2 x 116.4   124.2 x 128.5
utilization at the floorplan    37.0%           31.3%
setup after the tree, SS        +4.7 ps         +12.1 ps
hold after the tree, FF         +1.9 ps         -1.4 ps
global route overflow           1,675           0
global route setup SS           -188.0 ps       -117.0 ps
global route hold SS / FF       -8.6 / -43.8    -42.9 / -76.3
router violations, 20 passes    211             200
router shorts                   157             21
markers at x 100 to 120 um      127             2
markers at x 20 to 30, y 60-80  39              101
==============================  ==============  ==============

3. Diagnosis
============

The taller band takes the global route's overflow and the router's
violations off the east macro column, and the router's shorts fall from
157 to 21. What is left, 185 of the 200 markers, lies in the west band
between x 10 and 40 um and y 30 and 90 um, mostly end-of-line keep-out
and spacing on M2 (107) and M4 (56), where the crossbar's cells stand
densest. The same region held 1,900 of 2,821 markers after five passes at
a density of 0.85 (``part-drt-06``). Hold after global routing is 33 ps
worse at FF than with the low band, and nothing repairs it before
sign-off.

4. Not checked
==============

The markers in the west band were not traced to cells or pins.
