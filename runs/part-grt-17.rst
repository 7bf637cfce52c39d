==================================================================
part-grt-17: repair after global routing with 1,675 overflows
==================================================================

1. Run
======

``make views-part`` in the main build folder with the flow files of
commit 6045c58, on 8 threads, from the clock tree of ``part-grt-16``. The
global route stage was allowed to repair with up to 2,000 overflows
(``GRT_REPAIR_OVERFLOW_LIMIT``), so that the partition would not reach
the router 190 ps short of its tree-stage setup, as in ``part-grt-16``.

2. What the tools reported
==========================

::

  route: global route overflow 1675 (limit 6000)
  stage: 5_1_before_repair slow setup WNS -188.0 ps, TNS -2078.9 ps, hold WNS -8.6 ps
  stage: 5_1_before_repair fast setup WNS 33.1 ps, TNS 0.0 ps, hold WNS -43.8 ps
  route: repair with 1675 overflows (limit 2000)
  [INFO RSZ-0034] Found 68 slew violations.
  [INFO RSZ-0038] Inserted 110 buffers in 68 nets.
  ...
  delta HPWL                    0 %

The repair started at about 13:30. The legalization after ``repair_design``
had printed its summary by 13:54, and the incremental reroute that follows
it (``global_route -end_incremental``) printed nothing more and had not
ended at 14:49, at one core's load. The run was stopped there, before
``repair_timing``.

3. Diagnosis
============

With this overflow the incremental reroute is slower than a whole global
route of the partition (7 min 39 s here), as in ``part-grt-14``. The
partition's repair limit went back to none (commit 0787b4b), and its
global route was run again without repair for the router (``part-drt-07``).
A bounded reroute, or a second whole global route after repair, was not
tried; either changes ``route.tcl``, which both levels' routing keys hold.
