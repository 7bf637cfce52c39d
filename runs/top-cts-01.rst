=====================================================
top-cts-01: top clock tree against partition latency
=====================================================

1. Run
======

``make cts-top`` on the placed database of ``top-place-03`` (49,997 cells),
in a build folder of its own, on 6 threads. The placed partition views carry
no clock tree path, so the run read views written from the partition's
clock-tree database of ``part-cts-04`` instead, one session a corner, which
give a clock tree path of 212 to 295 ps at the slow corner and 134 to 187 ps
at the fast corner. The top was placed against the older abstract, so the
figures below judge the scripts and the shape of the top's timing, not the
final top.

The stage took 21 min 6 s and peaked at 1.9 GB.

2. The tree builder and the partitions
======================================

With the partitions left on ``gclk``, the tree builder put them on one
macro tree with all 84 clock gates, since it treats a gate as a macro once
any sink has insertion delay, and then delayed the register tree to match
the partitions' 254 ps. The first try was stopped after the tree, with these
figures:

::

  [INFO CTS-0011]  Clock net "gclk" for macros has 88 sinks.
  [INFO CTS-0036]  inserted 108 delay buffers
  stage: 4_cts_tree slow setup WNS -224.1 ps, TNS -100062.5 ps, hold WNS -193.6 ps

The partition pins arrived at about 500 ps and the gated registers at a
median of 847 ps (slow corner), with SRAM clocks at 880 to 917 ps.

``cts_top.tcl`` therefore takes the partitions' clock pins off ``gclk``
together with the SRAMs', builds the tree for the registers and gates, and
then feeds each macro from the ungated tree net whose arrival gives the
macro its target. A partition's target is the mean register arrival less the
middle of its Liberty clock tree path, and an SRAM's is the mean less
``sram_clock_advance`` (50 ps). Each macro gets a buffer of its own beside the
tap's driver. The tap is chosen by an estimate, a late macro is moved once
to an earlier tap, and an early one gets BUFx2 pads. The result is listed
below, as the macro's registers (or clock pin) against its target.

==============================  =============  =============
Macro                           Slow           Fast
==============================  =============  =============
u_part0 to u_part3              -7.7 to +10.9  -18.7 to +12.9
descriptor SRAM                 +11.9          -6.3
staging SRAMs                   -3.0 to +31.7  -36.2 to +34.9
==============================  =============  =============

3. What the tools reported
==========================

::

  [INFO CTS-0011]  Clock net "gclk" for macros has 84 sinks.
  [INFO CTS-0011]  Clock net "gclk_regs" for registers has 1145 sinks.
  [INFO CTS-0036]  inserted 45 delay buffers
  cts: slow mean register arrival 600.2 ps, partition clock tree path 253.9 ps
  cts: fast mean register arrival 380.9 ps, partition clock tree path 160.5 ps
  stage: 4_cts_tree slow setup WNS -201.2 ps, TNS -29504.7 ps, hold WNS -170.7 ps
  stage: 4_cts_tree fast setup WNS 110.2 ps, TNS 0.0 ps, hold WNS -138.9 ps
  [INFO RSZ-0046] Found 4995 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 14750 hold buffers.
  stage: 4_cts slow setup WNS -98.1 ps, TNS -4048.5 ps, hold WNS -15.6 ps
  stage: 4_cts fast setup WNS 158.2 ps, TNS 0.0 ps, hold WNS -4.8 ps
  stage: 4_cts 66853 cells, 8469.6 um2, utilization 15.4% of the free core

The worst setup path before repair was the flow's ``scan_en`` tree (-201 ps
with ``scan_en`` free), which resizing fixed in the first ten iterations.
Setup repair then reached +0.0 ps. The func view, with ``scan_en`` held at 0,
gives the same figures after the stage.

4. Hold buffers
===============

The top's registers sit at 600 ps at the slow corner and 381 ps at the fast
corner, about 630 to 690 ps for the ungated registers and 606 to 687 ps for
the gated ones, with one leaf at 780 ps. Every input counts from the mean
arrival with a minimum of 0, so with the 5% derates and no common path an
input register clocked 100 ps after the mean (the north passing bus band)
needs about 100 ps of hold delay at the fast corner. The return, passing
bus, sequencer and load-store inputs (about 3,600 bits) and the scan links
took the 14,750 buffers, 22% of the cells.

The worst setup path after the stage is one of them:

::

  Startpoint: pass_in_data[864] (input port clocked by gclk)
  Endpoint: u_pass_bus.gen_group[6].stage1_data[96]$_DFF_P_
                        641.0  641.0   clock network delay (propagated)
                        470.0 1111.0 v input external delay
  (nine hold buffers and the port buffer, 428 ps)
                        571.8 1514.8   clock network delay (propagated)
                              -98.1   slack (VIOLATED)

Its hold slack at the fast corner is +82 ps after legalization, so the
repair overshot by about four buffers on this bit.

5. Open items
=============

The insertion delay of 600 ps at the slow corner comes from the clock pin on
the west edge (195 ps to the root buffer), the gate tree that the tree
builder balances against the ungated registers, and 45 delay buffers.
Because a partition's own tree takes 254 ps, its pin cannot be fed much
earlier than the top's registers less that, so the top's latency cannot
drop far below 350 ps. The clock gates arrive 150 to 200 ps before their
registers, which binds every gate enable.

The partition views were not the routed partition's, and the macro balance
must be run again on the final views.
