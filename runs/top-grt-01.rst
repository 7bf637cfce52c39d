==================================================
top-grt-01: top global route across the east edge
==================================================

1. Run
======

``make grt-top`` on the clock tree database of ``top-cts-01`` (66,853
cells). Pin access took 4 min 18 s. Global routing then ran extra
iterations, each after a round of dropping clock non-default rules
(GRT-0273), and was stopped by hand after 7 of 20 iterations and 25 min,
since no overflow figure had fallen. No repair and no detailed routing
were run.

The overflow was judged in a scratch session with the flow's layers (M2 to
M7), its layer adjustment of 0.25, the clock rules dropped and two extra
iterations, on the clock tree database and on the placed database of
``top-place-03``.

2. What the tools reported
==========================

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1529087        507911           33.22%            35 /  3 / 21361
  M3             1989661       1093638           54.97%             3 / 36 / 186850
  M4             1520517        522498           34.36%            30 /  3 / 36624
  M5             1538678        779520           50.66%             1 / 94 / 143775
  M6             1433617        399948           27.90%            13 /  2 / 36309
  M7             2041013       1160072           56.84%             1 / 76 / 143031
  Total         10052573       4463587           44.40%            83 / 214 / 567950
  [INFO GRT-0303] Global routing runtime = 00:02:51

The placed database overflows nearly as much (521,875), so the cause lies
in the floorplan and placement, not in the tree or its hold buffers. On the
global-route parasitics of the congested routes the func view reads
-324.4 ps of setup at the slow corner and -150.2 ps of hold at the fast
corner, and the registers' clock arrives at 654 to 897 ps (slow).

3. Where the overflow lies
==========================

The table below sums the overflow of the first 20,000 entries of the
congestion report of the placed database by band (x from the west edge of
the die).

=======================  ==========  ==========
Band                     Horizontal  Vertical
=======================  ==========  ==========
logic column, x < 80     11,246      3,198
channel, 80 to 103       4,824       12,591
partitions, 103 to 220   9,079       16,702
east strip, x > 220      14,983      13,633
=======================  ==========  ==========

The partitions stand flush with the core's east edge, so the 1.08 um die
margin is all that lies between their load-store pins and the top's. The
2,384 load-store port bits each get a port buffer, which can only stand in
the channels and bands, on average 50 um along the edge from its pin (none
closer than 20 um). Each of these bits then runs twice along the east edge,
from the pin to its buffer and back to the partition, through a strip with
no cells and only the partitions' abstract beside it.

West of the partitions, a horizontal cut at y = 360 um is crossed by 2,708
nets that stay in the logic column and 1,009 that reach a partition, which
is the broadcast to four copies, the return data from the north pins and
the passing bus from its north band.

4. Open items
=============

A trial floorplan with the partition column moved 5.4 um west, so that the
load-store buffers have a band of their own, was placed by the team's scripts
(49,116 cells, func WNS -59.1 ps at placement) and judged the same way. The
table below compares it with the placed database of ``top-place-03``.

=================  ============  ===========
Overflow           top-place-03  east band
=================  ============  ===========
M3                 178,682       189,239
M5                 135,203       110,021
M6                 31,743        8,516
M7                 140,296       48,594
Total              521,875       386,893
=================  ============  ===========

The band removes most of the M6 and M7 overflow but leaves M3 and M5, which
are the broadcast, return and passing bus wiring in the logic column and
the channel west of the partitions. The top needs both changes before it can
be routed. Setup at global route was not judged on routes free of
congestion, and nothing was detailed-routed.
