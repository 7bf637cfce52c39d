=====================================================================
part-grt-27: repair inside the first global route's session
=====================================================================

1. Run
======

``make grt-part`` on 8 threads in the main build folder, with the flow
files of commit a4fbe9e: ``route.tcl`` repairs between
``global_route -start_incremental -allow_congestion`` and
``-end_incremental -allow_congestion`` in the session of the first route
(hold margin 10 ps, buffer bound 20%), and the crossbar's AO22, AO221,
AO222, OR4 and OR5 cells keep one empty site on each side
(``padding.tcl``). Placement and tree were rebuilt for the padding
(``part-place-06``, ``part-cts-07``).

Three earlier starts count as no run:

- part-grt-25 (flow of 432d8cf, earlier placement) was stopped in its hold
  repair when the padding and the top's repeaters changed the placement
  stage;
- part-grt-26 (flow of 480997c) stopped with ``[ERROR GRT-0232] Routing
  congestion too high`` after 732 hold buffers: the incremental route had
  been started without ``-allow_congestion``, and the router takes that
  setting from the last ``global_route`` call for every reroute during the
  repair;
- part-grt-28 (scratch worktree, second build folder) added a second
  repair round (slew and setup) after the closing reroute, and a 30 ps
  setup margin to hold repair. Its closing reroutes left setup at -148.3 ps
  SS but hold at -180.3 ps SS and -167.8 ps FF; it was not taken.

2. What the tools reported
==========================

::

  Total          1120341        534161           47.68%             0 /  0 /  0
  stage: 5_1_before_repair slow setup WNS -91.6 ps, TNS -1758.2 ps, hold WNS -46.6 ps
  stage: 5_1_before_repair fast setup WNS 71.3 ps, TNS 0.0 ps, hold WNS -55.7 ps
  [INFO RSZ-0046] Found 3272 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  Total          1120341        565675           50.49%             2 /  2 / 22
  route: global route after repair, overflow 22 (router total, limit 6000)
  stage: 5_1_global_route slow setup WNS -226.8 ps, TNS -3035.5 ps, hold WNS -31.2 ps
  stage: 5_1_global_route fast setup WNS 21.6 ps, TNS 0.0 ps, hold WNS -30.8 ps
  stage: 5_1_global_route 29515 cells, 3902.5 um2, utilization 40.5% of the free core

The stage took 19 min 22 s at 2.0 GB. Hold repair ran 3,480 iterations;
its own estimate ended at -4.4 ps. Legalization after the repair moved
cells by up to 16.4 um (HPWL +2.6%).

==============================  ================  ================
Figure                          part-repair-02    part-grt-27
==============================  ================  ================
demand after repair (router)    122,665 counted   565,675 of all nets
overflow after repair           0                 22
setup SS at global route        -85.9 ps          -226.8 ps
hold SS / FF at global route    -3.2 / -18.6 ps   -31.2 / -30.8 ps
cells                           30,122            29,515
==============================  ================  ================

3. Diagnosis
============

The closing route now counts every net's demand (565,675 against 534,161
before the repair), and leaves 22 overflows where the separate stage of
``part-repair-02``, which counted only its own nets, reported none. The
worst setup path after it is ``g_bank[2].u_port.lsu_urgent`` to its
output port: an INVx1 drives 48.3 fF at a 789.6 ps slew, a wire that
the closing route lengthened after ``repair_design`` had run; the next are
broadcast-merge paths into the macros' write data with up to eleven hold
buffers in series. Repair runs before the closing route, so nothing
repairs what the route changes. The detailed route (``part-drt-12``)
shows whether the counted demand serves the router.

4. Not checked
==============

Which nets the closing route lengthened was not traced, and the hold
buffers' positions were not counted.
