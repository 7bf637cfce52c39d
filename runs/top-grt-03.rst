=================================================
top-grt-03: top global route on the staging stack
=================================================

1. Run
======

``make grt-top`` with the flow files of commit 3eb0c90, on 4 threads, on the
clock tree database of ``top-cts-03``, with the same layer adjustments (30%
of M2, 25% of M3, 10% of M4 to M7 kept back) and ten congestion iterations
as ``top-grt-02``. It took 35 minutes beside the partition's detailed route
and a sign-off run.

2. What the tools reported
==========================

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1545597        666572           43.13%             5 /  1 / 76
  M3             2141651       1225174           57.21%             1 /  9 / 2217
  M4             1837163        803185           43.72%             5 /  2 / 112
  M5             1864084        953204           51.14%             1 / 11 / 1874
  M6             1848864        434982           23.53%             8 /  1 / 290
  M7             2849542        752723           26.42%             1 /  5 / 831
  route: global route overflow 5400 (limit 40000)
  stage: 5_1_before_repair slow setup WNS -809.2 ps, TNS -292967.0 ps, hold WNS -218.1 ps
  stage: 5_1_before_repair fast setup WNS -534.7 ps, TNS -17192.6 ps, hold WNS -247.8 ps
  route: repair skipped, 5400 overflows left to the detailed router

The overflow by region, summed from the congestion report (x from the
die's west edge, y from its south edge) is given below. The other regions
hold 121 in all.

==================  ===========  ===========  ===========
y (um)              x 0 to 40    x 40 to 99   x 99 to 224
==================  ===========  ===========  ===========
520 to 544          0            1,687        2,989
360 to 400          327          52           61
320 to 360          20           0            143
==================  ===========  ===========  ===========

=====================  ==============  ==============
Figure                 top-grt-02      top-grt-03
=====================  ==============  ==============
overflow               36,573          5,400
M4 overflow            11,102          112
SS setup WNS (GRT)     -1,094.1 ps     -809.2 ps
hold WNS (GRT)         -430.1 ps       -247.8 ps
=====================  ==============  ==============

3. Diagnosis
============

The staging stack removed the hot spot at the old group's north end: M4
overflow fell from 11,102 to 112, and the total by a factor of 6.8. Nine
tenths of what is left is vertical, in the north band, where the passing
bus's first stage stands under its 1,025 pins with the hold buffers on its
inputs. The slack is on global-route estimates with no repair. The
detailed route follows (``top-drt-03``).
