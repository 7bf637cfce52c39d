=====================================================
top-drt-03: top detailed route on the staging stack
=====================================================

1. Run
======

``make route-top NUM_CORES=6`` with the flow files of commit 3eb0c90, in
the second build folder, from the global routes of ``top-grt-03`` (5,400
overflows), bounded to the router's first pass. A first start beside the
partition's detailed route was stopped by hand after a fifth of the pass,
with 5 GB of the machine's memory left. The second start ran beside the
partition's sign-off runs and took 44 minutes.

2. What the tools reported
==========================

::

  [INFO DRT-0199]   Number of violations = 72029.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0   1402      0   1894      0    457      0    414      0
  Metal Spacing       32   1272      0   4653      0   1469      0    583      0    236      0     88
  Short                0   4808    504   5192    134   2922    226   3708     90   1097     79    394
  eolKeepOut           0   7851      0   5532      0   7027      0   3259      0    999      0    309
  [INFO DRT-0267] cpu time = 04:11:53, elapsed time = 00:44:23, memory = 40392.68 (MB), peak = 41911.08 (MB)
  stage: 5_route 72029 router violations

===========================  ==============  ==============
Figure                       top-drt-02      top-drt-03
===========================  ==============  ==============
global-route overflow        36,573          5,400
violations at 20% of pass    42,935          17,951
violations after the pass    167,558         72,029
M5 shorts                    11,363          3,708
peak memory                  45.6 GB         41.9 GB
===========================  ==============  ==============

3. Diagnosis
============

The staging stack more than halved the router's violations after one pass.
The router's memory is mostly the design's own (24 GB before any
violation), so the top's route still needs the machine nearly to itself.
The top's finish stage waits for the partition's final database from the
same flow, which was not built in this session (``part-drt-03``, described
in ``part-signoff-02``), so this
route has no GDS yet. The stage's count now comes from the router and
equals its own line.
