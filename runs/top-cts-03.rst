=================================================
top-cts-03: top clock tree on the staging stack
=================================================

1. Run
======

``make cts-top`` with the flow files of commit 3eb0c90, on 4 threads, on
the placed database of ``top-place-06``. The partitions are timed by views
of the partition's clock tree database, written one session a corner. A
first start was stopped by the scratch memory watchdog while a whole
sign-off run of the top held 40 GB; the second ran to its end in 20
minutes.

2. What the tools reported
==========================

::

  cts: slow mean register arrival 632.6 ps, partition clock tree path 280.0 ps
  cts: fast mean register arrival 403.5 ps, partition clock tree path 176.8 ps
  stage: 4_cts_tree slow setup WNS -259.5 ps, TNS -90654.5 ps, hold WNS -108.1 ps
  stage: 4_cts_tree fast setup WNS 79.2 ps, TNS 0.0 ps, hold WNS -78.4 ps
  [INFO RSZ-0046] Found 5639 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 12459 hold buffers.
  stage: 4_cts slow setup WNS -111.5 ps, TNS -16888.8 ps, hold WNS 4.6 ps
  stage: 4_cts fast setup WNS 110.0 ps, TNS 0.0 ps, hold WNS -1.6 ps
  stage: 4_cts 64442 cells, 8290.4 um2, utilization 14.0% of the free core

==========================  ==============  ==============
Figure                      top-cts-02      top-cts-03
==========================  ==============  ==============
SS setup WNS                -156.5 ps       -111.5 ps
SS setup TNS                -14,678.0 ps    -16,888.8 ps
FF hold WNS                 -11.7 ps        -1.6 ps
hold buffers                9,679           12,459
mean register arrival, SS   762.6 ps        632.6 ps
cells                       68,435          64,442
==========================  ==============  ==============

3. Diagnosis
============

The mean register arrival is 130 ps earlier at the slow corner. Why the
tree is shorter on this floorplan was not traced. A shorter tree should
lower the inputs' hold need, yet hold repair inserted 12,459 buffers,
2,780 more than before; which endpoints took them was not examined. Every
macro's clock pin ended within 40 ps of its target (``u_stage_queue``
macro 3, fast corner). Global routing follows as the judge of the
staging change (``top-grt-03``).
