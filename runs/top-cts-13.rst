===================================================================
top-cts-13: clock gates re-hung at the tree, and the repaired route
===================================================================

1. Run
======

``make cts-top`` and ``make grt-top`` (3 threads each) in the main build
folder with the flow of commit a87c7c4, from the placement of
``top-place-11``, beside the partition's re-route (``part-drt-09``). After
the tree is built, each clock gate whose registers lie more than 30 ps
off the mean register arrival, or whose tree buffer stands more than
60 um from it, moves to a tap of the ungated tree within 60 um whose
estimated arrival keeps its registers at the mean; a tap takes at most
four gates a round, and two rounds run. The global route (``top-grt-13``)
is the first since ``top-grt-07`` to read its overflow from a congestion
report of its own, and so the first to repair after global routing:
setup in the func mode, then slew, capacitance and hold with scan_en
free, then a whole second route.

Three earlier versions of the stage were stopped in this run:

- the first ended after 50 s on ``invalid command name "NULL"``, from a
  buffer output without a net in the walk below a gate;
- with the error tolerance alone (20 ps) the ``ag`` and ``pa`` gates
  stayed, since on placement estimates their registers lie within 10 ps
  of the mean, and the second round piled twenty stage queue gates on
  ``delaybuf_6_gclk``;
- the distance rule without a share per tap, stopped for the same pile.

2. What the tools reported
==========================

::

  cts: round 1, u_return_path.u_ag_gate.u_icg to delaybuf_25_gclk (44 um), registers +8.2 ps off the mean, 2.0 ps estimated left
  cts: round 1, u_return_path.u_pa_gate.u_icg to delaybuf_25_gclk (58 um), registers +3.3 ps off the mean, 3.4 ps estimated left
  cts: round 1, u_return_path.u_stage_queue.g_entry\[44\].u_gate.u_icg to clkbuf_3_7_1_gclk_regs (52 um), registers +55.6 ps off the mean, 3.2 ps estimated left
  cts: round 1 moved 24 clock gates
  cts: round 2 moved 7 clock gates
  stage: 4_cts slow setup WNS -93.9 ps, TNS -7474.8 ps, hold WNS 12.3 ps
  stage: 4_cts fast setup WNS 109.3 ps, TNS 0.0 ps, hold WNS 0.6 ps
  stage: 4_cts 57642 cells, 7981.1 um2, utilization 13.5% of the free core
  route: global route overflow 0 (router total 0, limit 40000)
  stage: 5_1_before_repair slow setup WNS -365.7 ps, TNS -56032.8 ps, hold WNS -17.3 ps
  stage: 5_1_before_repair fast setup WNS -158.5 ps, TNS -377.5 ps, hold WNS -73.9 ps
  route: repair with 0 overflows (limit 0)
  [INFO RSZ-0094] Found 623 endpoints with setup violations.
      final |  13 |  1942 |  269 |  30 |  222 | +0.1% | -103.696 | -86009.1 | -9417.3 | 425 | u_err_queue.overflow$_SDFF_PN0_/D
  [INFO RSZ-0046] Found 4057 endpoints with hold violations.

A scratch timing run on the tree's database in the func mode (scan_en
held low, placement estimates) read setup -66.9 ps SS and hold -2.5 ps
SS, -14.8 ps FF, with 5 of 8,716 registers more than 47.15 ps off the
mean at SS. The worst, ``u_pass_bus.stage1_valid`` and the two passing
bus reset synchronizer stages, are clocked 113 ps late by
``clkbuf_leaf_138_gclk_regs``, whose input wire from a repeater takes
about 70 ps.

The table compares the flow's tree and global route before
(``top-cts-11``, ``top-grt-11``) with this run. Global route figures are
on the flow's constraints (scan_en free), before repair.

=============================  ==============  ==============
Figure                         top-cts-11      top-cts-13
=============================  ==============  ==============
gates moved after the tree     none            31
setup after the tree, SS       -113.4 ps       -93.9 ps
hold after the tree, SS / FF   +9.7 / -5.0     +12.3 / +0.6
cells after the tree           57,919          57,642
global route: setup SS         -509.3 ps       -365.7 ps
global route: setup FF         -280.6 ps       -158.5 ps
global route: hold SS / FF     -57.7 / -113.5  -17.3 / -73.9
overflow (read by the stage)   80 (stale)      0
=============================  ==============  ==============

3. Diagnosis
============

Moving the far gates to near taps of the same estimated arrival takes
their long repeated wires out of the tree, and the route keeps the
arrivals that the tree was built for: setup at global route is 144 ps
better and FF hold 40 ps. The setup repair in the func mode took 65
minutes on 3 threads, brought the violating endpoints from 623 to 425
and left the worst (-103.7 ps, into ``u_err_queue.overflow``). The hold
repair started on 4,057 endpoints at about 30 a minute, the worst of
them the load-store outputs into ``u_part1`` (-62.4 ps FF), whose hold
comes from the partition's views of its clock tree stage. It was stopped
after 42 minutes, at 1,240 iterations, hold WNS -50.5 ps and TNS -25.6
ns (-75.9 ps and -58.1 ns at its start), since the partition's outline
changed (``part-grt-23``) and the top is placed again; the run left no
database. The tree's hold repair mends some 500 endpoints a minute; a
larger margin there, to take what global routing costs (12.6 ps an
endpoint on average here), was tried in ``top-cts-14`` and not taken.

A scratch variant that also moved late leaf buffers of the register tree
took ``clkbuf_leaf_138_gclk_regs`` from +97.0 ps to -81.7 ps, an
overshoot, and read func setup -58.2 ps and hold -9.9 / -19.6 ps at the
tree, against -66.9 and -2.5 / -14.8 here; it was not taken.
