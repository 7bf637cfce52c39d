==================================================
top-place-04: top placed against the new partition
==================================================

1. Run
======

``make place-top`` at commit 50de773 with the top's core grown to
228.096 x 541.620 um for the partition of ``part-place-04`` (124.2 x
116.4 um), on 4 threads. The partition's views are those of its placed
database.

2. What the tools reported
==========================

::

  floorplan: die 230.256 x 543.780 um, core 228.096 x 541.620 um
  scan_stitch: 8716 flops in 12 chains of up to 727
  report: func setup WNS -88.7 ps, TNS -11641.8 ps, hold WNS 8.4 ps
  report: 50157 cells, 7216.9 um2, utilization 12.2% of the free core, SLVT 6.8%

The worst paths run from ``pass_in_data`` pins on the north edge to the
passing bus's first-stage registers, through six repeaters (88.7 ps short
with the 470 ps input budget).

3. Diagnosis
============

The first-stage registers of some groups were placed far from their pins,
away from the north band that the plan gives them. The passing bus stages
are not fenced into their bands, and the band is now 20.1 um high against
23.9 um before. Global routing of the top's earlier placement overflowed
from the placed database on (``top-grt-01``), so the top was taken no
further in this pass.
