==================================================================
top-signoff-08: make signoff over the build folder
==================================================================

1. Run
======

``make signoff`` in the main build folder with the flow of commit
ca964f2 and the Makefile of commit 8ec7ee9 (whole runs record their
figures, the top's run on four cores). Every flow stage was up to date
by its content key, so the target built nothing: the partition's layout
is that of ``part-drt-08`` and the top's that of ``top-drt-07`` and
``top-finish-07``. It then ran its steps in order: the partition's whole
``signoff run`` (``part-signoff-07``), its floorplan check and scan
simulation, the top's whole ``signoff run`` (``top-signoff-08``), its
floorplan check and scan simulation, the four-state reset simulation,
the withdrawn-macro check, coverage, flat timing and clock-pin slew
(``flat-timing-06``, ``clock-slew-10``, ``clock-slew-11``). The
partition trial of ``part-grt-21`` ran beside it for its first 11
minutes. Used memory stayed at or under 23.3 GB.

This is the first whole ``signoff run`` of the top that ended: 109
minutes on four cores (6,538 s), against the stopped run of
``top-signoff-07`` on two.

2. What the tools reported
==========================

::

  SIGNOFF OPEN tsb_part (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical
  SCAN_SIM PASS tsb_part
  OPEN  lvs          6 of 7 items passed, 793 s
          fail shorts: 1 shorts: VDD to VSS to net3787 to net3972
  OPEN  slack        22 of 36 items passed, 2712 s
          fail setup/func/SS: -0.42107 ns (at least 0), u_return_path.ag_bank[7]$_DFF_P_/QN to u_return_path.pa_partial[8]$_SDFF_PN0_/D
          fail hold/func/FF: -0.15233 ns (at least 0), u_return_path.d0_tag[6]$_DFFE_PP_/QN to u_return_path.ag_tag[6]$_DFF_P_/D
  FAIL  drc          3 of 4 items passed, 4231 s
          fail pending/*: nothing fails under the pending row tsb_top:drc: remove the row
  OPEN  clocks       5 of 10 items passed, 5773 s
          fail port_skew/func/SS/gclk: 0.13763 ns (at most 0.04715), u_pass_bus.stage1_valid$_SDFF_PN0_/CLK at 0.8642, mean 0.7265
  OPEN  routing      5 of 6 items passed, 6538 s
          fail rules/Metal_Spacing/M4: 3 in .../routing/violations.txt
  SIGNOFF FAIL tsb_top (not signed off): 21 passed; failed: drc; open: routing, ir, lvs, slack, clocks, electrical, levels
  SCAN_SIM PASS tsb_top
  RESET_SIM PASS
  check_withdrawn: PASS, 30 files name no 256x64
  COVERAGE PASS lines 100.0% branches 99.2% (threshold 90%)
  FLAT_TIMING FAIL setup func/slow: WNS -582.3 ps, TNS -294308.1 ps, 2852 failing endpoints
  FLAT_TIMING FAIL setup func/slow: across the boundary -582.3 ps from u_return_path.bc_lane_bank[50]$_DFF_P_/QN to u_part0/g_bank[0].low_hit_q[25]$_SDFF_PN0_/D
  FLAT_TIMING FAIL hold func/fast: WNS -152.3 ps, TNS -72987.5 ps, 3332 failing endpoints
  FLAT_TIMING FAIL hold func/fast: across the boundary -44.9 ps from lsu_req_wdata[365] to u_part1/g_bank[1].u_port.bank_req_wdata[45]$_DFF_P_/D
  FLAT_TIMING FAIL, 70 findings
  CLOCK_SLEW FAIL func/typical: u_part1/clkbuf_0_gclk/A (BUFx12_ASAP7_75t_L, tree) slew 493.4 ps over 60.0 ps
  CLOCK_SLEW FAIL func/typical: 266 more pins over 60.0 ps
  CLOCK_SLEW FAIL, 48 findings
  signoff: failed: signoff-top flat-timing-routed clock-slew-routed

The step ``clock-slew-routed`` called make once for both of its checks,
so when the check across both levels failed, the partition's own check
did not start. The Makefile now runs both and fails if either does. The
partition's check was then run by hand on the same inputs
(``clock-slew-11``): 54 pins over 60 ps, worst 161.4 ps at
``clkbuf_macro_134554/A``, the same as ``clock-slew-08``.

The partition's figures equal those of ``part-signoff-06``, and
``runs/signoff.csv`` did not change for it. The table sets the top's
sign-off figures against ``top-signoff-06``.

=================================  ================  ================
Figure                             top-signoff-06    top-signoff-08
=================================  ================  ================
routing violations                 1,137             3
routing shorts                     251               0
LVS shorts                         115               1
DRC markers (sampled windows)      180               0
slew misses, SS                    2,317             2,261
capacitance misses                 81                98
setup, SS / TT / FF                -369.4 / -225.6   -421.1 / -149.0
                                   / -161.5 ps       / -60.5 ps
hold, SS / FF                      -82.6 / -131.3    -95.9 / -152.3
port skew, SS                      96.5 ps           137.6 ps
clock-pin slew, TT                 146.3 ps, 21      146.7 ps, 4
static drop, VDD / VSS             7.29 / 7.45%      7.29 / 7.45%
power                              355.2 mW          354.2 mW
placed cells                       65,797            57,919
flat setup, SS (flat-timing)       -516.2 ps         -582.3 ps
flat hold across the boundary, FF  -58.7 ps          -44.9 ps
clock pins over 60 ps, top         314, 529.6 ps     286, 493.4 ps
=================================  ================  ================

3. Diagnosis
============

The layout side is nearly clean: 3 routing violations, no routing
shorts, no DRC marker in the windows that the deck ran on, and one LVS
short. The three violations are the lower pins of the stacked staging
macros (``top-drt-07``). The LVS short joins VDD, VSS and the nets of
``lsu_rsp_rdata[46]`` of ``u_part0`` and ``u_part1``, whose pins stand on
the partitions' east edge at x 223.7 um; the partition's own GDS has 8
shorts with VDD to VSS among them, and the top does not trace inside it,
so the short was not followed further.

The run ends FAIL, not OPEN, on one item only: the pending row of the
top's drc, which this layout no longer breaks. The row is removed with
this record. The run was not repeated within the session, so a whole
top run without that row is still to come.

Timing is worse than before. Setup at SS is set by ``ag_bank`` into
``pa_partial``, and hold by the ``ag`` registers, whose gated clock
arrives at 929 ps SS against a mean of 727 ps: the ``u_ag_gate`` and
``u_pa_gate`` clock pins hang on ``clkbuf_leaf_20_gclk``, 190 um south of
them, through three buffers that repair added on that wire. Port skew is
set by the passing bus's gated registers, 138 ps after the mean. Both
are the late gated branches under clocks in signoff/pending; the
delay-cell change moved cells but left the tree as it was built.
