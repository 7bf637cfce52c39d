=====================================================================
top-drt-11: the top of this RTL routed in detail, filled and viewed
=====================================================================

1. Run
======

``make route-top`` on 14 threads, alone on the machine, then ``make
finish-top views-top`` on 8 threads (``top-finish-11``), in a worktree at
commit 2ebd55b whose build link pointed at the build folder of
``top-grt-27`` and ``part-finish-15``. The flow files are those of
7ae29d4 and 4e38a27 (no flow file changed after them), so the route reads
the global routes of ``top-grt-27`` and the finish merges the partition's
GDS of ``part-finish-15``. The route bounds the router at twelve passes.

2. What the tools reported
==========================

::

  [INFO DRT-0267] cpu time = 32:07:46, elapsed time = 03:11:39, memory = 32179.20 (MB), peak = 42125.73 (MB)
  stage: 5_route 1293 router violations
  stage: 6_final slow setup WNS -272.8 ps, TNS -150727.4 ps, hold WNS -15.9 ps
  stage: 6_final fast setup WNS -59.8 ps, TNS -193.7 ps, hold WNS -32.0 ps
  stage: 6_final 71293 cells, 11192.1 um2, utilization 17.4% of the free core

The router's count after each pass was 40,704, 17,726, 18,477, 6,672,
5,015, 3,930, 3,589, 3,414, 2,958, 2,369, 1,467 and 1,293; the first two
passes took 42 and 47 minutes. Of the 1,293 left, 553 are end-of-line
keep-outs, 358 shorts, 168 metal spacing, 137 end-of-line spacing and 62
cut spacing; 509 lie on M2, 358 on M3 and 271 on M4. All 1,293 lie at x
80 to 100 um (1,247 of them at x 90 to 100 um) and y 250 to 450 um, on
the west column's edge beside the partitions, where ``top-drt-10`` left
its 76. Finish took 8 minutes and the three views 14.7.

The worst path in the flow's extraction is the return path's pick: from
``u_return_path.ag_bank[40]`` through a BUFx24 and a BUFx2 that drives 25
loads (33.6 fF, 177.6 ps slew, 216.8 ps) into the residue decision
``pa_residue_any``, -272.8 ps at the slow corner; the next is the same
pick into ``pa_partial[10]``.

==============================  ================  ================
Figure                          top-drt-10        top-drt-11
==============================  ================  ================
RTL                             before da6d736    7ae29d4, 4e38a27
global route                    top-grt-21        top-grt-27
overflows left to the router    400               466
router passes, violations left  12, 76            12, 1,293
router time / peak memory       77 min / 42.8 GB  192 min / 42.1 GB
flow extraction setup SS        -440.5 ps         -272.8 ps
flow extraction TNS SS          -234.5 ns         -150.7 ns
flow extraction hold SS / FF    -43.5 / -66.6     -15.9 / -32.0
worst path kind                 passing bus       return path pick
cells                           72,155            71,293
==============================  ================  ================

3. Diagnosis
============

The router's violations stay in the strip of the west column's edge that
``top-drt-10`` left them in, at 17 times the count, and its passes took
2.5 times as long. The global route left 466 overflows there after its
repair (``top-grt-27``), against 173 before it, after 1,339 hold buffers;
where those overflows lie was not mapped. The router was not given more
passes, and no ECO was run on this route.

4. Not checked
==============

Where the global route's overflows and the repair's hold buffers lie was
not mapped against the violations, and no run with a different global route was made. Sign-off of this layout is
recorded in ``top-signoff-13``.
