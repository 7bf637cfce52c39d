==================================================
part-drt-01: first detailed route of the partition
==================================================

1. Run
======

``make views-part`` at commit 8664299 on 14 threads, from the global routes
of ``part-grt-14`` (5,418 overflows), with the router bounded to eleven
passes. The run was still in the router when this record was written, so no
routed database, GDS or view of it is in this commit.

2. What the tools reported
==========================

The router's violation count after each finished pass was:

========  ===========
Pass      Violations
========  ===========
0         57,880
1         46,284
2         48,239
4         38,715
9         31,452
========  ===========

A pass took about nine minutes at the end, and the last pass had started.

3. Diagnosis
============

The count falls slowly, as the overflow that global routing handed over
predicts. The partition needs either fewer wires across the band between
its macro blocks or more room there before it can route clean on M2 to M5.
