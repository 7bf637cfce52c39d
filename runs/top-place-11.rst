==================================================================
top-place-11: rows cut where the grid misses their rails
==================================================================

1. Run
======

``make place-top`` in the main build folder with the flow files of commit
6045c58, on 7 threads, against the partition abstract of ``part-place``
(density 0.60). The floorplan is that of ``top-place-10`` but for two rows.

2. What the tools reported
==========================

A first try put a placement blockage over the two rows. The tap cells
still went into them, and the stage stopped::

  [WARNING DPL-0004] Placed in rows check failed (10).
   TAP_TAPCELL_ROW_1936_11328
   ...
  [ERROR DPL-0033] detailed placement checks failed.

With the rows cut instead::

  macros: row ROW_1936 at y 523.800 cut from 98.496 to 224.856 um beside u_part0
  macros: row ROW_985_2 at y 267.030 cut from 98.496 to 224.856 um beside u_part2
  macros: 2 rows cut beside the partitions' halos
  report: flow setup WNS -251.6 ps, TNS -20245.3 ps, hold WNS 7.3 ps
  report: func setup WNS -50.1 ps, TNS -3443.1 ps, hold WNS 7.3 ps
  report: 49426 cells, 6976.7 um2, utilization 11.8% of the free core, SLVT 6.9%

3. Diagnosis
============

In ``top-signoff-04`` the two worst rows of the static drop were the first
above ``u_part2``'s halo (VDD, y 267.03 um, 922 pins, up to 92.7 mV)
and the first above ``u_part0``'s (VSS, y 523.80 um, 46.0 mV). Read from
the routed database, the channel's M5 straps between ``u_part1`` and
``u_part2`` start at y 267.277 um (VSS) and 267.547 um (VDD), so the VDD
rail at 267.03 um has no via stack over the partition's width and is fed
from the channel's ends. Those rows start 0.060 and 0.078 um above the
halo; rows 0.09 um and more from a halo (above ``u_part1`` and ``u_part3``,
below every partition) have their vias, and no other row of the top
dropped more than 23 mV (VDD) or 33 mV (VSS). The rows are now cut over
the partitions' width, and their rails go with them. Placement came out
with func setup -50.1 ps (-86.5 ps in ``top-place-10``); the difference
is within the placer's run-to-run spread and is not put down to the cut.
