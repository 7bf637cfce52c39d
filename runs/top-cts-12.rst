==================================================================
top-cts-12: far clock gates re-hung at the tree (trial)
==================================================================

1. Run
======

A scratch copy of the ``cts_top.tcl`` of commit ca964f2, run on 6
threads outside the build folder from the placement of
``top-place-11``, then the flow's ``route.tcl`` global step with the
top's settings. After the tree is built, each clock gate whose driver
stands more than 60 um from it is moved to the tap of the ungated tree
within 40 um whose arrival is closest to that of the tree buffer above
the gate's repeaters, and repeaters left without loads are removed. The
rest of the stage is the flow's. It follows ``top-drt-07``, where the
``ag`` and ``pa`` gates hang on a leaf buffer 190 um away.

2. What the tools reported
==========================

Fourteen of the 84 gates moved, for example::

  trial: u_return_path.u_ag_gate.u_icg from wire44375 (110 um, source clkbuf_leaf_20_gclk at 436.1 ps) to delaybuf_8_gclk (21 um, 431.8 ps)
  trial: u_return_path.u_pa_gate.u_icg from wire44375 (96 um, source clkbuf_leaf_20_gclk at 436.1 ps) to delaybuf_8_gclk (9 um, 431.8 ps)
  trial: u_pass_bus.gen_group\[6\].u_stage1_gate.u_icg from wire44378 (133 um, source clkbuf_leaf_18_gclk at 421.0 ps) to clkbuf_leaf_138_gclk_regs (8 um, 781.3 ps)
  stage: 4_cts slow setup WNS -94.2 ps, TNS -11819.6 ps, hold WNS 13.3 ps
  stage: 4_cts fast setup WNS 129.8 ps, TNS 0.0 ps, hold WNS -33.9 ps
  stage: 4_cts 58783 cells, 8097.7 um2, utilization 13.7% of the free core
  route: global route overflow 0 (limit 40000)
  stage: 5_1_before_repair slow setup WNS -307.9 ps, TNS -70308.2 ps, hold WNS -42.2 ps
  stage: 5_1_before_repair fast setup WNS -101.3 ps, TNS -296.0 ps, hold WNS -112.0 ps
  route: repair with 0 overflows (limit 0)

The table compares the flow's tree and global route of ``top-cts-11``
and ``top-grt-11`` (the flow's constraints, scan_en free).

=============================  ==============  ==============
Figure                         top-cts-11      top-cts-12
=============================  ==============  ==============
setup after the tree, SS       -113.4 ps       -94.2 ps
hold after the tree, SS / FF   +9.7 / -5.0     +13.3 / -33.9
cells after the tree           57,919          58,783
global route: setup SS         -509.3 ps       -307.9 ps
global route: setup FF         -280.6 ps       -101.3 ps
global route: hold SS / FF     -57.7 / -113.5  -42.2 / -112.0
overflow by the router         0               0
overflow read by the stage     80              0
=============================  ==============  ==============

3. Diagnosis
============

Moving the far gates cut the worst slow-corner setup at global route by
201 ps, on the flow's constraints, and left hold as it was. One gate
found only a tap of the register tree within 40 um, 360 ps later than
its aim, so the choice of tap needs a wider search or a padded buffer.

The trial's run folder had no congestion report, and its stage read no
overflow, so it went on to repair after global routing. The flow's
folder still holds the report of ``top-grt-07``, written when that route
overflowed 80 times. The global router writes the file only when
overflow is left, so every later route of the top read the same 80 and
skipped its repair, although the router's own final report of
``top-grt-11`` shows no overflow on any layer. ``route.tcl`` must remove
the report before each global route. Changing it re-runs both levels'
routing, so it was not done in this session. The trial's repair and
second route had not ended when this record was written, and the
trial's layout was not routed or signed off.
