======================================================
part-place-04: bit-sliced partition on its new outline
======================================================

1. Run
======

``make place-part abstract-part`` at commit 50de773 on 8 threads: the
crossbar in 32 bit slices with the lane select kept as a module, the west
band fence held through repair, load-store pins within 16 um of the middle
of the east edge, and a 122.04 x 114.21 um core (die 124.2 x 116.4 um).

2. What the tools reported
==========================

::

  floorplan: cells 3015.1 um2, macros 5778.4 um2, utilization 37.0% of the free core
  place: west band fence 36.0 um wide, 14262 cells, 2111.0 um2, 51% full
  place: 1024 registers in 32 slices of the west band
  scan_stitch: 4393 flops in 8 chains of up to 550
  report: func setup WNS 61.9 ps, TNS 0.0 ps, hold WNS 17.3 ps
  report: 21125 cells, 3182.4 um2, utilization 39.0% of the free core, SLVT 16.6%

The worst path runs from a column hit of bank 0 through its lane select and
AND-OR tree to the bank's write data register, at +61.9 ps with an ideal
clock.

3. Note
=======

The placement equals run v16 of ``part-grt-13``, which was judged there by
global routing.
