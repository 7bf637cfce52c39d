=========================================================
top-grt-02: top global route with per-layer adjustments
=========================================================

1. Run
======

``make grt-top`` at commit 105bcb6 on 4 threads, on the clock tree database
of ``top-cts-02`` (68,435 cells), with the layer adjustments of
``top-place-05`` (30% of M2, 25% of M3, 10% of M4 to M7 kept back), ten
congestion iterations and an overflow limit of 40,000. Global routing took
34 min 50 s.

2. What the tools reported
==========================

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1544268        715588           46.34%             6 /  1 / 2861
  M3             2139126       1305775           61.04%             2 / 16 / 6475
  M4             1835796        845826           46.07%            13 /  3 / 11102
  M5             1863624        969805           52.04%             1 / 10 / 7080
  M6             1848864        497645           26.92%             7 /  1 / 5014
  M7             2849542        798882           28.04%             1 /  9 / 4041
  Total         12081220       5133521           42.49%            30 / 40 / 36573
  route: global route overflow 36564 (limit 40000)
  stage: 5_1_before_repair slow setup WNS -1094.1 ps, TNS -354942.6 ps, hold WNS -418.7 ps
  stage: 5_1_before_repair fast setup WNS -838.4 ps, TNS -52432.9 ps, hold WNS -430.1 ps
  route: repair skipped, 36564 overflows left to the detailed router

3. Where the overflow lies
==========================

Overflow summed from the congestion report by region (horizontal /
vertical; x from the die's west edge, y from its south edge):

=================  ==============  ==============  ==============
y (um)             x 40 to 80      x 80 to 99      x 99 to 224
=================  ==============  ==============  ==============
520 to 544         121 / 213       0 / 2,055       15 / 5,244
280 to 320         11,659 / 2,140  1,920 / 2,893   1,202 / 1,006
240 to 280         1,592 / 43      821 / 119       186 / 769
200 to 240         107 / 1,217     244 / 605       234 / 34
=================  ==============  ==============  ==============

Against the placed database (``top-place-05``), the clock tree added a
vertical hot spot in the north band, where the passing bus's first stage
stands under its pins with the hold buffers that the tree's insertion delay
(a mean register arrival of 763 ps at the slow corner) called for on its
inputs. The horizontal hot spot at the staging macros' north end is
unchanged.

4. Diagnosis
============

The slack printed here comes from global-route parasitics of congested
routes, with no repair, and is not a sign-off figure: the hold misses of
over 400 ps at both corners point at clock nets detoured round the
overflow. The detailed router takes the overflow as it is, bounded to its
first pass, so that the top reaches GDS and a whole sign-off run in this
pass. Routing the top clean needs the staging group's north end and the
north band relieved first: the staging macros' pins and the horizontal
wiring across the group's top edge, and a shorter tree or input budgets
that spare the passing bus inputs their hold buffers.
