==================================================================
part-drt-07: the partition's router with up to twenty passes
==================================================================

1. Run
======

``make views-part`` in the main build folder with the flow files of
commit 0787b4b, on 8 threads. The global route is that of ``part-grt-16``
again (1,675 overflows, no repair after it; the same stage content gave
the same figures). The router may now take up to twenty passes
(``PART_DRT_END_ITER`` 19, five before).

2. What the tools reported
==========================

::

  [INFO DRT-0199]   Number of violations = 31206.
  ...
  [INFO DRT-0199]   Number of violations = 2821.
  ...
  [INFO DRT-0199]   Number of violations = 211.
  [INFO DRT-0267] cpu time = 08:33:04, elapsed time = 01:52:13, memory = 9796.64 (MB), peak = 15483.61 (MB)
  stage: 5_route 211 router violations
  stage: 5_route slow setup WNS -188.0 ps, TNS -2078.9 ps, hold WNS -8.6 ps
  stage: 5_route fast setup WNS 33.1 ps, TNS 0.0 ps, hold WNS -43.8 ps

The count after each pass:

=======  ======  ======  ======  ======  ======
Passes   +0      +1      +2      +3      +4
=======  ======  ======  ======  ======  ======
1-5      31,206  13,927  15,149  5,096   2,821
6-10     2,229   1,555   1,210   998     765
11-15    540     414     363     289     270
16-20    238     199     408     248     211
=======  ======  ======  ======  ======  ======

Passes 1 to 5 took 34 minutes, as in ``part-drt-06``. Passes 6 to 17
took 2 to 7 minutes each. From pass 16 on, the top's router ran beside
this one on 10 more threads and held up to 33 GB; passes 18 to 20 took 8
to 11 minutes, and the elapsed total (1 h 52 min) counts that sharing.

3. Diagnosis
============

The router went on falling to about 200 violations and then stalled: the
last four passes ended between 199 and 408, so more passes would not
clear it. Where the 211 markers lie was not compared with the global
route's congestion map in this pass; the 1,675 overflows are the likely
source, which is inferred, not traced. The slack above is on global-route estimates; the extracted
figures are in the sign-off run of this layout.
