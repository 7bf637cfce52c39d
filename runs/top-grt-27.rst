==================================================================
top-grt-27: the top's repair at global route times the tree at M6
==================================================================

1. Run
======

``make grt-top`` on 6 threads from commit 4e38a27, on the tree of
``top-cts-25``, in the first build of this RTL in an empty build folder.
Until 7ae29d4, load.tcl and load_corners.tcl set ``set_wire_rc -clock
-layer M5`` for every stage, and only cts_top.tcl applied the top's
``CLOCK_WIRE_LAYER`` (M6). route.tcl runs the top's one repair round on
placement estimates (``TOP_GRT_REPAIR_PARASITICS`` = placement), so that
repair timed the M6 and M7 tree at M5, with 1.6 times M6's resistance per
micron. Both scripts now estimate clock wires on ``CLOCK_WIRE_LAYER``,
which flow.mk sets for each level (M5 for the partition, whose tree is on
M4 and M5, and M6 for the top) and counts in the stage keys.

The control, ``top-grt-28``, ran route.tcl on the same tree database with
``CLOCK_WIRE_LAYER=M5``, which is the repair as it was before, into a
scratch folder. The two runs differ in nothing else.

2. What the tools reported
==========================

Both runs report the same before the repair, since that timing reads the
global routes' parasitics for every net::

  route: global route overflow 173 (router total 461, limit 40000)
  stage: 5_1_before_repair slow setup WNS -186.5 ps, TNS -82045.5 ps, hold WNS -16.1 ps
  stage: 5_1_before_repair fast setup WNS 30.0 ps, TNS 0.0 ps, hold WNS -25.4 ps

The repair with the tree at M6 (top-grt-27)::

  [INFO RSZ-0094] Found 504 endpoints with setup violations.
  [INFO RSZ-0051] Resized 579 instances: 74 up, 0 up match, 0 down, 505 VT
  [INFO RSZ-0046] Found 1350 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1339 hold buffers.
  stage: 5_1_global_route slow setup WNS -205.0 ps, TNS -74893.0 ps, hold WNS -1.4 ps
  stage: 5_1_global_route fast setup WNS -55.4 ps, TNS -135.1 ps, hold WNS -21.0 ps

The repair with the tree at M5 (top-grt-28)::

  [INFO RSZ-0094] Found 910 endpoints with setup violations.
  [INFO RSZ-0051] Resized 863 instances: 184 up, 0 up match, 0 down, 679 VT
  [INFO RSZ-0046] Found 1490 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1504 hold buffers.
  stage: 5_1_global_route slow setup WNS -186.5 ps, TNS -69409.2 ps, hold WNS -1.4 ps
  stage: 5_1_global_route fast setup WNS 25.1 ps, TNS 0.0 ps, hold WNS -19.6 ps

3. Figures
==========

The table gives both runs after the repair, timed on the global routes.

==================================  ====================  ====================
Figure                              tree at M5            tree at M6
                                    (top-grt-28)          (top-grt-27)
==================================  ====================  ====================
setup endpoints the repair saw      910                   504
hold endpoints the repair saw       1,490                 1,350
cells resized                       863                   579
hold buffers inserted               1,504                 1,339
setup WNS, SS                       -186.5 ps (scan_en)   -205.0 ps (ret_valid)
setup TNS, SS                       -69.4 ns              -74.9 ns
setup WNS, FF                       +25.1 ps              -55.4 ps
hold WNS, SS                        -1.4 ps               -1.4 ps
hold WNS, FF                        -19.6 ps              -21.0 ps
overflows after the repair          466                   466
==================================  ====================  ====================

4. Diagnosis
============

With the tree estimated at M6 the repair saw a clock closer to the one that
the routes give, and found 45% fewer setup and 9% fewer hold endpoints to
mend. It inserted 165 fewer hold buffers and reached the same hold at SS
and 1.4 ps less at FF on the routes, so the hold buffers that the M5
estimate added over these were not needed on the routed clock.

The worse setup figures of top-grt-27 come from one net. ``ret_valid`` goes
through the replay start decision to the enables of the four staging SRAMs,
whose clock arrives at 517.2 ps at SS against the 727.8 ps mean from which
the ports count. In top-grt-27 the repair's buffer ``wire50091`` drives a
wire of 150.7 ps at FF to the next buffer, against 26.2 ps and a buffer of
81.5 ps in top-grt-28. The clock arrivals at the SRAMs are the same in both
runs (330.4 ps at FF). The remaining SS misses of both runs are ``scan_en``
into the passing bus's stage-2 clock gates, which sign-off holds constant.

5. Not checked
==============

Neither database was routed in detail, so the figures are global-route
estimates. The partition's stages estimate its tree at M5 before and after
the change, so no partition run was compared. The functional worst path of
top-grt-28 at SS was not listed, since its five worst SS paths are all
``scan_en`` paths.
