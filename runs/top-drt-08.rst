=====================================================================
top-drt-08: the top on the taller partition, to GDS without repair
=====================================================================

1. Run
======

The committed flow of commit 4797871 (flow files of 075b30b), in the main
build folder: ``make cts-top`` and ``make grt-top`` on 8 threads
(top-cts-15, top-grt-15), ``make route-top`` on 14 threads alone
(top-drt-08), then ``make finish-top`` and ``make views-top`` on 4 threads
(top-finish-08), with the partition of ``part-drt-10``. The tree and the
global route repeat the scratch run ``cts15`` of ``top-cts-14`` figure for
figure.

2. What the tools reported
==========================

::

  stage: 4_cts slow setup WNS -145.1 ps, TNS -37003.1 ps, hold WNS 2.1 ps
  stage: 4_cts fast setup WNS 51.3 ps, TNS 0.0 ps, hold WNS -7.4 ps
  route: global route overflow 11 (router total 357, limit 40000)
  route: repair skipped, 11 overflows above the repair limit 0
  stage: 5_1_global_route slow setup WNS -472.6 ps, TNS -280084.9 ps, hold WNS -97.2 ps
  stage: 5_1_global_route fast setup WNS -288.7 ps, TNS -11412.9 ps, hold WNS -165.0 ps
  [INFO DRT-0267] cpu time = 10:38:35, elapsed time = 00:54:48, memory = 33200.49 (MB), peak = 41902.89 (MB)
  stage: 5_route 3 router violations
  stage: 6_final slow setup WNS -623.8 ps, TNS -489312.4 ps, hold WNS -187.9 ps
  stage: 6_final fast setup WNS -318.2 ps, TNS -29847.6 ps, hold WNS -249.5 ps

The router's count after each of its twelve passes was 36,941, 9,230,
8,508, 296, 58, 39, 39, 27, 27, 5, 5 and 3. The three markers are M4
spacing between each of the lower three staging macros and the
``rdata[0]`` wire of the macro stacked over it, at x 38.9 um and y 249.4,
296.2 and 343.0 um: the same three as on the earlier outline
(``top-drt-07``). The stage took 58.4 minutes at up to 42.9 GB; the tree
14.6 minutes at 1.9 GB and the global route 14.1 minutes at 3.4 GB. The
GDS is 344 MB.

3. Diagnosis
============

The 11 overflows of the global route (three cells at x 38 um, y 389 um,
north-east of the staging stack) left no marker after detailed routing, but
they made the stage skip its repair, so the layout carries the tree's
timing into routing unrepaired: setup -623.8 ps SS and hold -187.9 ps SS,
-249.5 ps FF on the flow's extraction (the flow's constraints, scan_en
free). The stacked staging macros still need a gap for the pins at their
lower edge.

4. Not checked
==============

The top's timing was not repaired in any stage of this run. The flow's
extraction is not sign-off's; the whole run on this layout is
``top-signoff-09``.
