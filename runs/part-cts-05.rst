===================================================
part-cts-05: clock tree of the bit-sliced partition
===================================================

1. Run
======

``make cts-part`` on the placed database of ``part-place-04`` (commit
50de773: 122.0 x 114.2 um core, 21,125 cells, setup +61.9 ps at placement),
with the broadcast inputs' minimum arrival of 50 ps and a hold margin of
5 ps, repaired at the slow and fast corners together.

2. What the tools reported
==========================

::

  stage: 4_cts_tree slow setup WNS -0.2 ps, TNS -0.2 ps, hold WNS -59.7 ps
  stage: 4_cts_tree fast setup WNS 205.3 ps, TNS 0.0 ps, hold WNS -63.9 ps
  [INFO RSZ-0046] Found 2358 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3491 hold buffers.
  stage: 4_cts slow setup WNS 2.5 ps, TNS 0.0 ps, hold WNS 7.2 ps
  stage: 4_cts fast setup WNS 204.8 ps, TNS 0.0 ps, hold WNS -0.5 ps
  stage: 4_cts 25609 cells, 3604.3 um2, utilization 44.2% of the free core

The worst setup skew that report_clock_skew gives is 187.9 ps, from
``p0_valid_q`` (321.0 ps source latency) to the P1 clock gate of lane group 2
(161.2 ps).

3. Diagnosis
============

Hold buffers fell from 6,625 (``part-cts-04``) to 3,491, since the broadcast
inputs no longer need them. Most of those left sit at the macro inputs, which
need 50 ps of hold at every corner, and at the load-store inputs. The fast
corner ends 0.5 ps short of hold, which sign-off will judge on extracted
parasitics. The 188 ps between the register tree and the clock gates is the
gated branches' lower insertion, which the tree builder balances coarsely.
