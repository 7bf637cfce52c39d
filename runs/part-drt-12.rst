=====================================================================
part-drt-12: detailed route after the repair inside the first route
=====================================================================

1. Run
======

``make route-part`` on 10 threads in the main build folder, on the
database of ``part-grt-27`` (flow files of commit a4fbe9e), beside the
top's global route. Then finish, GDS and the SS, TT and FF views, one
corner a session (``part-finish-12``), on 8 threads.

The router's session ended with a Tcl error after it had written its
database and printed its stage report: ``route.tcl`` had been edited
during the run (commits 5c15fb4 to 464e7f6 change its global-route branch
only), and the session read the changed file after the detailed branch::

  stage: 5_route 185 router violations
  Error: route.tcl, 204 invalid command name "ss"

The make step therefore failed and wrote no stamp. The route stamp for the
flow files of a4fbe9e, which the run used, was set by hand, and finish and
views ran from a worktree of a4fbe9e on the same build folder; sign-off
(``part-signoff-10``) ran from the main checkout on those files. A build
from the committed flow routes the partition again.

2. What the tools reported
==========================

::

  [INFO DRT-0267] cpu time = 06:09:06, elapsed time = 01:34:12, memory = 9684.10 (MB), peak = 14388.69 (MB)
  stage: 5_route 185 router violations
  stage: 6_final slow setup WNS -180.2 ps, TNS -5532.5 ps, hold WNS -22.2 ps
  stage: 6_final fast setup WNS 76.1 ps, TNS 0.0 ps, hold WNS -19.7 ps
  stage: 6_final 29515 cells, 3902.5 um2, utilization 40.5% of the free core

The router's count after each of its twenty passes was 25,869, 14,301,
15,293, 5,812, 3,323, 2,139, 1,791, 1,571, 1,140, 930, 563, 450, 334,
309, 271, 250, 233, 234, 199 and 185. Of the 185, 165 lie in a strip of
the west band at x 19 to 26 um and y 32 to 96 um, 12 elsewhere west of
x 40 um and 8 east of it; by type 83 end-of-line keep-outs, 40 metal
spacings, 34 shorts, 19 end-of-line spacings and 9 cut spacings; by layer
67 on M2, 51 on M3, 48 on M4.

================================  ================  ================
Figure                            part-drt-11       part-drt-12
================================  ================  ================
repair                            own stage         first route's
                                  (part-repair-02)  session
                                                    (part-grt-27)
padding of the crossbar cells     none              1 site a side
router violations, 20 passes      779               185
router shorts                     100               34
after the first pass              33,057            25,869
flow extraction setup SS          -110.7 ps         -180.2 ps
flow extraction hold SS / FF      -10.6 / -19.8     -22.2 / -19.7
detailed route time               161 min, 10 thr   94 min, 10 thr
peak memory                       16.7 GB           14.4 GB
================================  ================  ================

3. Diagnosis
============

With every net's demand counted when the repair's nets were routed, and
a site of padding beside the crossbar's many-pin cells, the router ended
with a quarter of the violations in 58% of the time. What remains still
sits in the strip where the crossbar's AO22, AO221 and OR4 cells stand
(part-drt-11 had 711 of its 779 there). Setup is worse: the closing
reroute of ``part-grt-27`` lengthened nets after the repair had run, and
nothing repairs after it (worst at the ``lsu_urgent[2]`` output and on
broadcast merge paths into the macros' write data).

4. Not checked
==============

The markers were counted by place, type and layer, not traced to cells.
Whether two sites of padding, or a lower density in the strip, would clear
it was not tried.
