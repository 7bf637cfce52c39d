==================================================================
top-cts-08: a clock tree built on a detour-scaled wire estimate
==================================================================

1. Run
======

Two scratch steps, outside the repository, on 4 threads each:

- a reading of the global-route database of ``top-grt-07`` (clock on M6
  and M7, before any repair): the slow-corner clock arrival at every
  register clock pin, once on placement estimates and once on the global
  routes, grouped by the net that drives the pin;
- a clock tree stage on the placed database of ``top-place-11`` (flow of
  commit 6045c58), with ``cts_top.tcl`` changed in a scratch copy only to
  build and time the tree on a clock wire of 0.021 kohm/um and
  0.29 fF/um (``set_wire_rc -clock``), 1.7 times M6's resistance and
  M5's capacitance, the ratio by which the gated branches' net loads grew
  from placement to global route. Global routing followed as the flow
  runs it for the top, without repair, into a scratch folder.

2. What the tools reported
==========================

Clock arrival in ``top-grt-07``, slow corner, mean of each group:

==============================================  ======  =========  ========
Sinks                                           Pins    Placement  GRT
==============================================  ======  =========  ========
ungated register tree (``gclk_regs``)           1,142   722.6 ps   737.7 ps
all gated branches                              7,658   700.9 ps   764.1 ps
``u_return_path.ag_clk``                        481     702 ps     875 ps
``u_return_path.pa_clk``                        434     704 ps     891 ps
``u_pass_bus`` stage 2 clocks, groups 0 to 4    640     696-727    825-863
stage queue entries (``entry_clk``)             40 each 681-757    705-806
==============================================  ======  =========  ========

On the path to ``u_return_path.ag_bank[40]`` the clock gate's output
arrives 546.2 ps after the clock port at placement and 698.4 ps at global
route. The growth lies in the trunk above the gate: the loads of the
repeaters ``wire44552`` and ``wire44551`` went from 29.7 to 47.6 fF and from
16.1 to 36.9 fF.

The trial against the flow's own tree (``top-cts-07``, same placement):

===============================  ================  ==================
Figure                           top-cts-07        top-cts-08 (trial)
===============================  ================  ==================
mean register arrival, SS        640.1 ps          842.0 ps
tree stage, SS setup / hold      -112.7 / +5.3 ps  -151.9 / -8.3 ps
tree stage, FF hold              0.0 ps            -55.2 ps
hold buffers at the tree stage   14,137            17,648
cells after the tree             65,797            72,228
global route overflow            80                1,813
GRT before repair, SS setup      -438.2 ps         -491.4 ps
GRT before repair, SS hold       -55.8 ps          -79.5 ps
GRT before repair, FF hold       -109.0 ps         -132.1 ps
===============================  ================  ==================

3. Diagnosis
============

The skew at global route is not spread evenly over the gated branches:
the return path's two largest gates (``ag_clk``, ``pa_clk``) and the passing
bus's second stage run 135 to 190 ps late, against 15 ps for the ungated
tree, and the loads grow on the shared trunk above the gates. A heavier
wire estimate for every clock net made the whole tree 200 ps longer and
worse on every figure, with 23 times the overflow, so it was not taken into
the flow. What would balance the late branches (earlier taps for those
gates, or a trunk routed ahead of the signal nets on M6 and M7) was not
tried.
