=====================================================
top-cts-02: top clock tree on the banded placement
=====================================================

1. Run
======

``make cts-top`` at commit 105bcb6 on 4 threads, on the placed database of
``top-place-05``. The partitions are timed by views of the partition's clock
tree database (``make cts-views-part``, one session a corner, estimated
wires), whose clock tree path is 232 to 328 ps at the slow corner and 147 to
207 ps at the fast corner. The stage took 39 minutes: 24 in setup repair and
9 in hold repair.

2. What the tools reported
==========================

::

  cts: slow mean register arrival 762.6 ps, partition clock tree path 280.0 ps
  cts: fast mean register arrival 485.9 ps, partition clock tree path 176.8 ps
  stage: 4_cts_tree slow setup WNS -309.8 ps, TNS -43579.1 ps, hold WNS -150.2 ps
  stage: 4_cts_tree fast setup WNS 57.6 ps, TNS 0.0 ps, hold WNS -97.1 ps
  [INFO RSZ-0046] Found 6194 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 9679 hold buffers.
  stage: 4_cts slow setup WNS -156.5 ps, TNS -14678.0 ps, hold WNS 0.9 ps
  stage: 4_cts fast setup WNS 65.1 ps, TNS 0.0 ps, hold WNS -11.7 ps
  stage: 4_cts 68435 cells, 8617.5 um2, utilization 14.6% of the free core

Every macro's clock pin ended within 10 ps of its target at the slow
corner (the SRAMs 50 ps ahead of the mean register arrival, the partitions
by their clock tree path). The hold buffers fell from 14,750 in
``top-cts-01`` to 9,679.

3. Diagnosis
============

- The worst setup paths run from ``u_return_path.dec_barrier[1]`` to
  ``u_err_queue.cand[*]`` (-156.5 ps), a deep compare chain whose two ends
  the spread placement of ``top-place-05`` put far apart. Repair could not
  close it.
- For hundreds of setup repair iterations the worst endpoint was
  ``pass_out_valid`` (-149 ps): the passing bus's valid and enable registers
  were not held in the bands, and ``u_pass_bus.out_valid`` stood at the
  north edge, 526 um from its pin on the south edge. ``band_pin`` should
  name ``u_pass_bus.out_valid`` (south), ``stage1_valid`` and ``enable``
  (north) as well. This was not changed in this pass, since it needs the top
  placed again.
- The mean register arrival of 763 ps at the slow corner is 81% of the
  period, so the top's ports see a tree far longer than the partition's.