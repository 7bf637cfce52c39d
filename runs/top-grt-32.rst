===========================================================================
top-grt-32: the top of 1a2878e with padded buffers, global route and repair
===========================================================================

1. Run
======

``make grt-top`` on 8 threads in a worktree at 6299745, in the build folder
of ``top-grt-31``, whose placement (``top-place-20``) and tree
(``top-cts-28``) kept their content keys, so only the global route stage
ran. It is the stage that ``top-grt-31`` started and did not end: that run
was stopped in the repair round, and this one ran it again from the same
tree database to its end, in 79 min (24 of them in the first route).
The machine ran the project's CI beside it for 40 of its minutes.

2. What the tools reported
==========================

::

  [INFO GRT-0303] Global routing runtime = 00:24:09
  route: global route overflow 31 (router total 277, limit 40000)
  stage: 5_1_before_repair slow setup WNS -288.0 ps, TNS -130734.3 ps, hold WNS -53.3 ps
  stage: 5_1_before_repair fast setup WNS 25.0 ps, TNS 0.0 ps, hold WNS -102.5 ps
  route: repair round 1 on placement parasitics
  [INFO RSZ-0094] Found 966 endpoints with setup violations.
  [INFO RSZ-0051] Resized 1211 instances: 334 up, 0 up match, 0 down, 877 VT
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 2071 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2106 hold buffers.
  route: global route after repair round 1, overflow 298 (router total, limit 40000)
  stage: 5_1_global_route slow setup WNS -220.4 ps, TNS -84866.5 ps, hold WNS -24.5 ps
  stage: 5_1_global_route fast setup WNS 41.6 ps, TNS 0.0 ps, hold WNS -90.1 ps
  stage: 5_1_global_route 71446 cells, 11194.7 um2, utilization 17.4% of the free core

==============================  ================  ================
Figure after the repair         top-grt-29        top-grt-32
==============================  ================  ================
overflow (router total)         339               298
by layer M2/M3/M4/M5            43/2/48/4         14/4/18/2
by layer M6/M7                  125/117           125/135
congested regions (report)      108               43
regions at x 84 to 100 um       97                23
setup SS                        -337.0 ps         -220.4 ps
TNS SS                          -65.6 ns          -84.9 ns
hold SS / FF                    -39.6 / -73.8 ps  -24.5 / -90.1 ps
hold buffers in the repair      2,044             2,106
cells                           71,353            71,446
==============================  ================  ================

The worst setup path (slow corner, ``5_1_global_route.timing.rpt``)::

  Startpoint: u_return_path.ag_candidate[11]$_SDFF_PN0_
  Endpoint: u_return_path.pa_partial[0]$_SDFF_PN0_
                        818.3  818.3   clock network delay (propagated)
       1    1.0   27.1  148.1 1036.5 v _35607_/Y (OR5x1_ASAP7_75t_L)
       7   33.6  146.2   38.3 1092.8 v _35619_/Y (AND4x2_ASAP7_75t_SL)
       4    3.7   26.7  152.8 1245.6 v rebuffer49906/Y (BUFx3_ASAP7_75t_L)
                        602.0 1545.0   clock network delay (propagated)
                             -220.4   slack (VIOLATED)

The worst hold paths at the slow corner run from the ``lsu_req_be`` and
``lsu_req_wdata`` ports into ``u_part0``.

3. Diagnosis
============

With the buffers padded, the overflow on M2 to M5 after the repair is 38
against 97, and the congested regions on the west column's edge 23 against
97; the repair's 2,106 hold buffers take the overflow from 31 to 298, most
of it on M6 and M7 (260), where it was before the padding too. The worst
path is the return path's pick, as in ``top-drt-11``: its launch register
is clocked 216 ps after its capture register, on the global routes' clock
parasitics, and an OR5x1 and a BUFx3 behind a 146 ps slew take 300 ps of
it. The repair ran on placement estimates, on which that endpoint was not
the worst (it stayed at -73.1 ps on a descriptor SRAM's address), so it did
not see the late launch clock. Setup at SS is 116.6 ps better than in
``top-grt-29`` at the worst endpoint and 19.2 ns worse in total; hold at FF
is 16.3 ps worse.

4. Not checked
==============

The setup figure is beyond the -30 ps from which the flow expects routing
to close; the stage goes on to detailed routing as it is, since the layout
is made once. Neither the clock arrivals of the pick's registers nor the
overflow on M6 and M7 were traced further in this run.
