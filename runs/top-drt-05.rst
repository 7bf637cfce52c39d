==================================================================
top-drt-05: the top of top-place-11 to GDS
==================================================================

1. Run
======

``make grt-top``, ``make route-top``, ``make finish-top`` and
``make views-top`` in the main build folder with the flow files of commit
9c1a4bd, from the tree of ``top-cts-07`` (placement of ``top-place-11``).
Global routing ran without repair (``top-grt-09``), after the repair of
``top-grt-08`` was stopped. The router ran one bounded pass on 10 threads.
The finish merged the GDS of ``part-drt-07``.

A first start of the router, on 8 threads beside the partition's last
router passes, was paused by a scratch memory guard at 1.8 GB free and
killed by the kernel when it was resumed::

  Out of memory: Killed process 8119 (openroad.bin) total-vm:35882640kB, anon-rss:34763104kB

The router was started again once the partition's had ended.

2. What the tools reported
==========================

::

  route: global route overflow 80 (limit 40000)
  stage: 5_1_global_route slow setup WNS -438.2 ps, TNS -114537.0 ps, hold WNS -55.8 ps
  stage: 5_1_global_route fast setup WNS -208.6 ps, TNS -616.5 ps, hold WNS -109.0 ps
  [INFO DRT-0199]   Number of violations = 37105.
  [INFO DRT-0267] cpu time = 03:08:14, elapsed time = 00:20:20, memory = 33084.94 (MB), peak = 36861.02 (MB)
  stage: 5_route 37105 router violations
  finish: 2006 row lines filled
  stage: 6_final slow setup WNS -520.0 ps, TNS -199148.0 ps, hold WNS -94.0 ps
  stage: 6_final fast setup WNS -275.5 ps, TNS -1105.4 ps, hold WNS -141.2 ps
  stage: 6_final 65797 cells, 8402.1 um2, utilization 14.2% of the free core

The GDS is 329 MB; the views of SS, TT and FF and the LEF were written,
one corner a session.

3. Diagnosis
============

Against ``top-drt-04`` the router's one pass left 37,105 violations
(44,469) in 20 minutes (24), at a peak of 36.9 GB (37.9). The figures of
the stages are on the flow's constraints, in which ``scan_en`` is free;
the extracted figures of both modes are in ``top-signoff-05``.
