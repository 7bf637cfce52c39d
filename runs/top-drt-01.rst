==========================================================
top-drt-01: top detailed route stopped for lack of memory
==========================================================

1. Run
======

``make route-top`` at commit b095f62, from the global routes of
``top-grt-02`` (36,573 overflows), bounded to the router's first pass. A
first start on 8 threads, beside the partition's detailed route
(``part-drt-02``, 11 threads, 14 GB), reached 30.1 GB at 20% of the pass
and was stopped by hand so that the partition's route, three hours in,
would not be killed for memory. A second start on 6 threads reached the
same point:

::

  [INFO DRT-0166] Complete pin access.
      Completing 10% with 0 violations.
      elapsed time = 00:06:14, memory = 26457.87 (MB).
      Completing 20% with 42935 violations.
      elapsed time = 00:10:27, memory = 30190.84 (MB).

It was then stopped by a scratch watchdog that ends this one run when the
machine's available memory falls under 3 GB (2 GB at that moment, with
the partition's router and CI running beside it). A third start on 6
threads, beside the partition router's last pass (15 GB), was stopped by
the same watchdog after a tenth of the pass (26.4 GB). No routed database
was written.

2. Diagnosis
============

With the overflow that global routing hands over, the router's memory
grows with the violations it holds: 26 GB after a tenth of the first pass,
30 GB after a fifth. On this 48 GB machine the top's detailed route must
run alone, and the overflow must come down before it (``top-grt-02``,
section 4). The top has no routed database, GDS, views or whole sign-off
run in this pass.
