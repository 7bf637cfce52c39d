===========================================================================
top-grt-29: the top of 1a2878e placed, given its tree and routed globally
===========================================================================

1. Run
======

``make place-top`` (8 threads), then ``make cts-top grt-top`` (8 threads)
in a worktree at d89c5e4, whose build link pointed at the build folder of
``part-finish-15``. The partition's stages were not run again: its RTL and
flow files are those of ``part-cts-11``. The top's synthesis, floorplan,
placement (``top-place-18``), tree (``top-cts-26``) and global route with
its one repair round (``top-grt-29``) ran from the RTL of 1a2878e and the
flow of 7ae29d4. No flow file changed between ``top-grt-27`` and this run.

2. What the tools reported
==========================

::

  report: func setup WNS -154.8 ps, TNS -64309.2 ps, hold WNS 11.8 ps
  report: 54254 cells, 8466.5 um2, utilization 13.2% of the free core, SLVT 4.4%
  [INFO RSZ-0038] Inserted 7763 buffers in 5184 nets.
  [INFO RSZ-0046] Found 4115 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5022 hold buffers.
  stage: 4_cts slow setup WNS -151.6 ps, TNS -32285.1 ps, hold WNS 7.7 ps
  stage: 4_cts fast setup WNS 73.9 ps, TNS 0.0 ps, hold WNS -2.0 ps
  route: global route overflow 131 (router total 337, limit 40000)
  stage: 5_1_before_repair slow setup WNS -337.0 ps, TNS -106484.1 ps, hold WNS -65.8 ps
  stage: 5_1_before_repair fast setup WNS 2.2 ps, TNS 0.0 ps, hold WNS -91.1 ps
  [INFO RSZ-0094] Found 837 endpoints with setup violations.
  [INFO RSZ-0046] Found 2044 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2044 hold buffers.
  route: global route after repair round 1, overflow 339 (router total, limit 40000)
  stage: 5_1_global_route slow setup WNS -337.0 ps, TNS -65641.8 ps, hold WNS -39.6 ps
  stage: 5_1_global_route fast setup WNS 1.7 ps, TNS 0.0 ps, hold WNS -73.8 ps
  stage: 5_1_global_route 71353 cells, 11181.2 um2, utilization 17.4% of the free core

Placement took 12 minutes, the tree 35 and the global route 77 (the first
route 32). The first route's overflow by layer: M2 43, M3 2, M4 46, M5 4,
M6 125, M7 117. Of its 106 congested regions, 87 lie at x 88 to 96 um,
the west column's edge beside the partitions, as in ``top-grt-27``.

The worst setup path at global route runs from ``u_return_path.bc_valid``,
clocked at 870.6 ps at SS against a mean register arrival of 624.9 ps,
through an INVx4 that drives 65.3 fF (230 ps slew) to ``u_part3``'s
``bc_valid`` pin: -337.0 ps. The next are the same register into u_part2
(-218.3 ps) and the return path's pick (``ag_bank`` into ``bc_lane_sel``,
-241.6 ps). Read again on the saved database with the global route's
parasitics, the launch clock reaches 728.3 ps at ``clkbuf_4_12_0_gclk_regs``
(14 loads, 60.3 fF) and then spends 132.5 ps in the leaf buffer
``clkbuf_leaf_138_gclk_regs`` (BUFx8, 17.0 fF), which stands at x 81.5 um
in the congested strip. Its leaf net has global route guides on M1 to M3
only; 519 of the top's 540 leaf clock nets have guides on M1 to M5 and none
on M6 or M7.

==============================  ================  ================
Figure                          top-grt-27        top-grt-29
==============================  ================  ================
RTL                             4e38a27           1a2878e
placement func setup            -129.0 ps         -154.8 ps
hold buffers at the tree        69                5,022
tree setup SS / hold FF         -80.1 / -2.3 ps   -151.6 / -2.0 ps
overflow, first route           173               131
overflow after the repair       466               339
hold buffers of the repair      1,339             2,044
global route setup SS           -205.0 ps         -337.0 ps
global route hold FF            -21.0 ps          -73.8 ps
cells                           71,293            71,353
==============================  ================  ================

3. Diagnosis
============

The layout of 1a2878e ends its global route with fewer overflows than that
of 4e38a27, in the same strip, and with worse timing: one register,
``bc_valid``, is clocked 246 ps after the mean, and the repair's hold round
inserted one buffer at each of its 2,044 endpoints and left -73.8 ps at FF.
In the tree stage the hold round of this run inserted 5,022 buffers. An
earlier reading of ``top-cts-25``'s log gave it 69 for 5,225 failing
endpoints; that figure counts only the last two of the messages that
report inserted hold buffers. Its progress table reaches 4,617 buffers in
the first pass, and its database holds 5,847 cells named ``hold``, so the
two tree stages insert hold buffers in like numbers. In the padded tree
database of ``top-cts-28`` (4,988 hold cells), 2,371 of them drive scan
inputs in ``u_return_path`` and 1,207 inputs of ``u_pass_bus`` registers
(921 data inputs from the ``pass_in_data`` ports, 286 scan inputs); the
shift paths sampled there run between staging entries whose clock gates
stand about 50 ps apart in the tree at FF.

The cells of the strip next to the partitions' west edge were counted on
the filled layout of ``top-drt-11``: x 92 to 96 um holds 5,324 cells
and x 96 to 99 um 4,068, against about 2,500 in each 4 um strip to the west
of it, most of them the length repair's buffers (4,845 ``wire`` cells) and
the placement's buffers (2,249 ``place`` cells) on the nets into the
partitions. The router's violations of ``top-drt-11`` lie at x 87 to 95 um.
In this run's global route database the strip x 96 to 98.5 um holds 3,370
of the tree stage's length buffers (``wire`` cells) and x 92 to 96 um 1,957
placement buffers (``place``) and 1,486 length buffers, against about 350
``place`` cells and no more than 150 ``wire`` cells in each 4 um strip from
x 80 to 92 um.

4. Not checked
==============

The detailed route of this global route was not started: it ended at
17:45, and a detailed route of the length of ``top-drt-11`` (192 min,
alone on the machine) with the finish after it would have ended after the
commit that records this run. The
hold path of -73.8 ps at FF was not read.
