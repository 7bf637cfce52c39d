========================================================================
top-grt-20: the top repaired inside its first route's session
========================================================================

1. Run
======

``make grt-top`` on 5 threads in the main build folder, with the flow
files of commit 464e7f6, from the tree of ``top-cts-16``. ``route.tcl``
repairs between ``global_route -start_incremental -allow_congestion
-congestion_iterations 0`` and ``-end_incremental -allow_congestion
-congestion_iterations 10``, on placement estimates
(``GRT_REPAIR_PARASITICS`` placement), without buffer removal. The stage
took 32 min at 3.9 GB.

Three earlier starts count as no run:

- top-grt-17 (flow of a4fbe9e) repaired on global-route parasitics; its
  ``repair_design`` printed no progress line in 33 minutes. A stack
  sample showed the router's ``FastRouteCore::getOverflow2Dmaze`` under
  ``RepairDesign::makeRepeater``: each repeater made the router reroute
  with the default fifty overflow iterations, over a grid whose 75
  overflows stay. It was stopped.
- top-grt-18 (flow of 5c15fb4) made no overflow iterations in those
  reroutes; ``repair_design`` still printed no progress line in over five
  minutes, with ``Graph2D::updateCongestionHistory`` under
  ``makeRepeater``: each update walks the whole grid, eleven times the
  partition's. It was stopped.
- top-grt-19 (flow of b8fe9b2) repaired on placement estimates; setup
  repair stopped after 503 iterations on ``[ERROR GRT-0013] Net net47717
  is not present in FastRouteCore structures when trying to merge with net
  net39057``: a buffer removal merged a net that the repair had made and
  that had no route yet.

2. What the tools reported
==========================

::

  Total         12957905       4448694           34.33%            13 / 18 / 421
  route: global route overflow 75 (router total 421, limit 40000)
  stage: 5_1_before_repair slow setup WNS -558.1 ps, TNS -305016.9 ps, hold WNS -92.9 ps
  stage: 5_1_before_repair fast setup WNS -219.1 ps, TNS -9031.1 ps, hold WNS -130.8 ps
  route: repair on placement parasitics
  [INFO RSZ-0038] Inserted 1 buffers in 11 nets.
      final |       0 |     826 |       64 |      0 |   115 |    +0.0% | -123.748 |   -88920.9 |    -9429.9 |    270 | u_err_queue.err_tag\[1\]$_SDFF_PN0_/D
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 3566 endpoints with hold violations.
      final |       0 |    5586 |            0 |    +0.5% | -27.863 | -73.883 | u_part0/lsu_req_valid[2]
  [INFO RSZ-0032] Inserted 5586 hold buffers.
  Total         12957905       4486447           34.62%            11 / 18 / 478
  route: global route after repair, overflow 478 (router total, limit 40000)
  stage: 5_1_global_route slow setup WNS -540.2 ps, TNS -267415.5 ps, hold WNS -55.1 ps
  stage: 5_1_global_route fast setup WNS -218.8 ps, TNS -7640.0 ps, hold WNS -119.4 ps
  stage: 5_1_global_route 67560 cells, 8874.1 um2, utilization 13.8% of the free core

The worst setup path after the stage starts at the descriptor macro
``u_desc_table.u_desc_sram.u_macro``, whose clock arrives at 861.7 ps
against 732.3 ps at the capturing register ``u_return_path.ag_bank[116]``,
and runs through the address generator, where a BUFx10 drives 36.3 fF to
an OR2x2 that takes 195 ps.

3. Diagnosis
============

The repair on placement estimates ended at -123.7 ps setup and -27.9 ps
hold by its own figures; on the routes the same design reads -540.2 ps and
-55.1 ps SS, -119.4 ps FF. The difference lies mostly in the clock: the
routed tree delivers the macro's clock 130 ps after the registers' where
the tree stage had placed it ahead of them, and the placement estimate
does not see it. The passing bus, repeated since ``top-place-13``, is not
among the worst paths. The repair on global-route parasitics, which would
see the routed clock, does not end on the top with this router.

4. Not checked
==============

The clock arrivals of the other macros and of the band registers after
this stage were not listed; the routed figures come from the top's
sign-off of this layout.
