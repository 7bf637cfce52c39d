==================================================
top-drt-02: top detailed route, first pass, alone
==================================================

1. Run
======

``make route-top NUM_CORES=10`` with the flow files of commit 0fc8505, from
the global routes of ``top-grt-02`` (36,573 overflows), bounded to the
router's first pass. Two partition and top placement runs that had been
started beside it were stopped by a scratch watchdog at 21:22, when the
machine's available memory fell under 4 GB, and the router then had the
machine to itself. The pass took 31 minutes and wrote the routed database.

2. What the tools reported
==========================

::

  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 10% with 0 violations.
      elapsed time = 00:03:25, memory = 27306.23 (MB).
      Completing 40% with 80483 violations.
      elapsed time = 00:12:34, memory = 35914.11 (MB).
      Completing 60% with 83772 violations.
      elapsed time = 00:18:14, memory = 38414.99 (MB).
      Completing 100% with 154491 violations.
      elapsed time = 00:31:22, memory = 43201.61 (MB).
  [INFO DRT-0199]   Number of violations = 167558.
  [INFO DRT-0267] cpu time = 04:42:26, elapsed time = 00:31:28, memory = 42623.84 (MB), peak = 45604.65 (MB)
  stage: 5_route 62203 router violations
  stage: 5_route slow setup WNS -1094.1 ps, TNS -354942.6 ps, hold WNS -418.7 ps
  stage: 5_route fast setup WNS -838.4 ps, TNS -52432.9 ps, hold WNS -430.1 ps

The router's table of what is left, by layer, after the pass:

::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0   2563      0   8075      0   6830      0   1308      0
  Metal Spacing       24   1466      0   5340      0   2539      0   1753      0   1796      0    238
  Short                0   6416    749   8992    259   6364    911  11363   2404   7702    407   1736
  eolKeepOut           0   8248      0   7572      0  11219      0  27813      0  11557      0   1374

3. Diagnosis
============

- The top is now routed, with 167,558 router violations, which is what
  36,573 global-route overflows turn into after one pass. The peak of
  45.6 GB leaves no room on this 48 GB machine for a second pass or for
  anything beside it, so the overflow must fall before the next route.
- The stage's own count (62,203) read the router's marker report, which
  holds at most 10,000 markers of each type. The stage now takes the count
  from the router (``detailed_route_num_drvs``). The same fault made the
  partition's ``part-drt-02`` count 25,554 where the router printed 28,540.
- The slack printed is on global-route estimates with no repair and is
  not a sign-off figure.
