==================================================================
top-cts-11: delay cells for hold at the top, and its global route
==================================================================

1. Run
======

``make cts-top`` and ``make grt-top`` (8 threads each) in the main build
folder with the flow of commit ca964f2, from the placement of
``top-place-11``. The hold repair after the tree uses the delay cells
first and then BUFx2 for what they leave (``top-cts-10``). The global
route (``top-grt-11``) is the flow's, which skipped its repair on the
80 overflows that its check printed; those were read from a stale report
(``top-cts-12``), and the router's own final report shows none.

The cause came from ``top-signoff-06``: 872 of the top's 1,137 routing
violations stand at the north edge, x 150 to 200 um, y 525 to 550 um. A
scratch census of that layout found the north band, between the core's
edge and ``u_part0``, filled to between 90 and 108% of its row area from
y 530 to 542 um, with 3,589 BUFx2 and 466 passing bus registers between
x 150 and 200 um alone. Tracing each ``pass_in_data`` bit from its pin to
its register gave five to eight hold buffers on every bit, after the input
buffer. On the routed and extracted layout two of those bits
(``pass_in_data[0]`` and ``[600]``) still had 45 and 73 ps of hold slack
at FF, and the first 129 ps at SS, against 13 to 17 ps at FF on the
tree's placement estimate,
so the routed clocks moved the margin that the repair had left.

2. What the tools reported
==========================

::

  [INFO RSZ-0046] Found 5317 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0046] Found 5 endpoints with hold violations.
      final | 0 | 12 | 0 | +0.0% | 5.003 | 0.000 | u_return_path.u_stage_queue.g_entry[11].entry_q[25]$_DFF_P_/SI
  stage: 4_cts slow setup WNS -113.4 ps, TNS -14584.5 ps, hold WNS 9.7 ps
  stage: 4_cts fast setup WNS 103.5 ps, TNS 0.0 ps, hold WNS -5.0 ps
  stage: 4_cts 57919 cells, 8010.0 um2, utilization 13.5% of the free core
  route: global route overflow 80 (limit 40000)
  stage: 5_1_global_route slow setup WNS -509.3 ps, TNS -143580.9 ps, hold WNS -57.7 ps
  stage: 5_1_global_route fast setup WNS -280.6 ps, TNS -2689.1 ps, hold WNS -113.5 ps

The table compares the hold cells and the stage figures with the flow
before (``top-cts-07``, ``top-grt-09``).

=============================  ==============  ==============
Figure                         top-cts-07      top-cts-11
=============================  ==============  ==============
hold cells                     14,137 BUFx2    6,247 HB4xp67, 12 BUFx2
cells after the tree           65,797          57,919
cell area (um2)                8,402.1         8,010.0
cells on a passing bus input   6 to 9          3 (2 bits: 2)
hold after the tree, SS / FF   +5.3 / 0.0 ps   +9.7 / -5.0 ps
setup after the tree, SS       -112.7 ps       -113.4 ps
global route: overflow (read)  80              80 (0 by the router)
global route: setup SS         -438.2 ps       -509.3 ps
global route: hold SS / FF     -55.8 / -109.0  -57.7 / -113.5
global route: run time         about 20 min    10 min
=============================  ==============  ==============

The counts of cells on a passing bus input include the input buffer.
Band density from the same census: rows from y 530 to 534 um, which the
hold buffers filled to between 35 and 90%, now hold 2 to 16%; the
register rows from y 534 to 542 um stay between 56 and 109%.

3. Diagnosis
============

The delay cells halve the hold cells' count and take 393 um2 off the
top, and the north band's lower rows are free again. The worst setup at
global route is still the flow-only path from ``scan_en`` to a passing
bus clock gate's SE pin, which sign-off holds constant in both modes;
it is 71 ps worse than before and is read no further here. Sign-off's
figures for this layout come from ``top-signoff-08``.
