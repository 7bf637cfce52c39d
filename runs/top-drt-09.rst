========================================================================
top-drt-09: detailed route, fill and views of the repaired top
========================================================================

1. Run
======

``make route-top`` on 14 threads, alone on the machine, then ``make
views-top`` (finish, GDS and the SS, TT and FF views, one corner a
session) on 8 threads, in the main build folder, with the flow files of
commit 464e7f6, on the database of ``top-grt-20`` and the partition of
``part-finish-12``. The partition's stages were built from a worktree of
a4fbe9e (see ``part-drt-12``), so the top's make calls named the
partition's four content keys of that build (``PART_GRT_KEY``,
``PART_ROUTE_KEY``, ``PART_FINISH_KEY``, ``PART_FINAL_VIEWS_KEY``) on the
command line; without them make would have routed the partition again.

2. What the tools reported
==========================

::

  [INFO DRT-0267] cpu time = 09:11:58, elapsed time = 00:46:36, memory = 29805.59 (MB), peak = 41991.74 (MB)
  stage: 5_route 0 router violations
  stage: 6_final slow setup WNS -658.8 ps, TNS -439766.2 ps, hold WNS -113.9 ps
  stage: 6_final fast setup WNS -310.3 ps, TNS -23914.6 ps, hold WNS -145.7 ps
  stage: 6_final 67560 cells, 8874.1 um2, utilization 13.8% of the free core

The router's count after each of its passes was 37,323, 9,572, 8,684,
471, 109, 8, 4, 4 and 0; it stopped clean after nine of its twelve. The
route took 49.6 minutes at 43.0 GB, finish and views 11.7 minutes. The
GDS merge reported no error.

The flow's extraction at the finish stage names three kinds of worst path
at the slow corner:

- ``u_return_path.bc_lane_row[138]`` to ``u_part3``: a BUFx6f drives
  116.0 fF over three partition pins, 2,027.6 ps of slew at the pin,
  -658.8 ps;
- the descriptor macro through the address generator, -646.9 ps;
- the passing bus, -645.8 ps from ``gen_group[1].stage1_data[11]``: the
  three channel repeaters (BUFx4) each drive 45.7 to 51.8 fF and take 260
  to 415 ps a segment, and the first stage is clocked at 1,024.4 ps against
  826.7 ps at the second.

==============================  ================  ================
Figure                          top-drt-08        top-drt-09
==============================  ================  ================
repair after global route       none              placement estimates
passing bus repeaters           none              3,072
staging macros                  abutted           2.16 um apart
router violations               3 (12 passes)     0 (9 passes)
cells                           59,829            67,560
flow extraction setup SS        -623.8 ps         -658.8 ps
flow extraction hold SS / FF    -187.9 / -249.5   -113.9 / -145.7
detailed route time             58.4 min, 14 thr  49.6 min, 14 thr
==============================  ================  ================

3. Diagnosis
============

The gap in the staging stack took away the three violations at the
stacked macros' lower pins, and the router finished clean. The timing
does not close: the repair read placement estimates, which at the top lie
far from the routed wires. Nets that repair left to one buffer (the
broadcast to the partitions, the repeater segments over the partitions)
carry several times the delay that the estimate gave them, and the routed
tree clocks the north band and the descriptor macro late. Buffering the
broadcast per partition, a stronger repeater over each 138 um segment, and
a clock tree judged on the routed clock wires are next.

4. Not checked
==============

The layers that the passing bus segments took were not read from the
routes, so why a 140 um segment costs up to 415 ps is not known.
