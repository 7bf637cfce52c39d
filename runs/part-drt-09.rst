==================================================================
part-drt-09: the partition routed again on the flow of a87c7c4
==================================================================

1. Run
======

``make grt-part`` (1 thread), ``make route-part`` (12 threads),
``make finish-part`` and ``make views-part`` (6 threads) in the main
build folder with the flow files of commit a87c7c4, from the clock tree
of ``part-grt-16``. ``route.tcl`` changed its global route and overflow
count into one procedure that removes the congestion report first, and
its repair path now holds scan_en low for the setup repair. Both changes
alter the routing stages' content key. The partition still skips the
repair at its limit of none. The router shared the machine with the
top's tree and global route (``top-cts-13``) on 3 threads.

2. What the tools reported
==========================

::

  route: global route overflow 1675 (router total 1712, limit 6000)
  route: repair skipped, 1675 overflows above the repair limit 0
  stage: 5_1_global_route slow setup WNS -188.0 ps, TNS -2078.9 ps, hold WNS -8.6 ps
  stage: 5_1_global_route fast setup WNS 33.1 ps, TNS 0.0 ps, hold WNS -43.8 ps
  stage: 5_route 211 router violations

The stage now prints the router's own total beside the sum of the
report's markers (1,712 against 1,675, since the table counts each
layer's overflow and the report each marker). Every figure equals
``part-drt-08``, and the final DEF is byte for byte that of
``part-drt-08`` (the GDS differs in its header's date). The router took 1 h 34 min on 12 threads (1 h 22 min
alone in ``part-drt-08``), at a peak of 16.3 GB.

3. Diagnosis
============

The partition's layout is unchanged, so ``part-signoff-07`` still stands
for it and the whole run was not repeated. Its views were written again
from the same layout.
