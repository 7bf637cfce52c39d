=====================================================================
top-signoff-14: whole sign-off run of the top of top-finish-12
=====================================================================

1. Run
======

``signoff run signoff/tsb_top.toml -j 6 --record --out
build/signoff/tsb_top`` in a worktree at 14a76dd, started at 04:37, with
its build link pointed at the build folder of ``top-grt-32``,
``top-drt-12`` and ``top-finish-12`` (RTL of 1a2878e, flow of d41357a) and
its ``build/signoff/tsb_part`` at the output of ``part-signoff-14``. It
ended at 08:24 (3 h 48 min) and wrote its figures to
``runs/signoff.csv``. The worktree lay outside the project's parent
folder, so its lock check had no locked limits to compare;
``signoff run signoff/tsb_top.toml --only lock`` from the main checkout at
the same commit, with its own output folder, passed 2 of 2.

In the same worktree, on this run's netlists and parasitics and those of
``part-signoff-14``: ``make vt-top``, ``make flat-timing-routed
TIMING_JOBS=4`` (``flat-timing-12``, 04:49 to 04:54) and ``make
clock-slew-routed TIMING_JOBS=4`` (``clock-slew-22``, ended 05:03).

2. What the tools reported
==========================

::

  PASS  lock         2 of 2 items passed   (--only lock, main checkout)
  PASS  bench        15 of 15 items passed, 235 s
  PASS  gatesim      24 of 24 items passed, 439 s
  PASS  crossings    3 of 3 items passed, 1599 s
  PASS  power        3 of 3 items passed, 3730 s
  OPEN  electrical   7 of 13 items passed, 3078 s
          fail slew/func/SS: 931 pins over; worst place29845/A 1.031 ns (at most 0.32)
  OPEN  slack        23 of 36 items passed, 3085 s
          fail setup/func/SS: -0.35868 ns, u_return_path.ag_bank[77] to
            u_return_path.bc_lane_sel[127]; 1692 of 26028 endpoints miss, by 156 ns in all
          fail setup/func/TT: -0.083493 ns, u_return_path.ag_candidate[11] to
            u_return_path.bc_lane_sel[124]; 120 of 26028 endpoints miss
          fail output_setup/func/SS: -0.012649 ns, ... to scan_out[10]; 3 of 2160 endpoints
          fail hold/func/SS: -0.051545 ns, u_barrier.count[1][44] to
            u_return_path.ag_half[1]/SI; 237 of 26026 endpoints miss
          fail hold/func/TT: -0.090971 ns, u_return_path.bc_lane_sel[33] to
            u_part1/bc_lane_sel[1]; 949 of 26026 endpoints miss
          fail hold/func/FF: -0.11113 ns, u_return_path.bc_lane_sel[33] to
            u_part1/bc_lane_sel[1]; 1726 of 26026 endpoints miss, by 52.22 ns in all
          fail output_hold/func/FF: -0.014695 ns, u_barrier.bar_done[9] to bar_done[9];
            16 of 2160 endpoints miss (TT -0.003575 ns, 14)
          pass setup/func/FF: 0.003627 ns, ret_valid to a staging SRAM's ce_in
  OPEN  lvs          6 of 7 items passed, 7069 s
          fail shorts: 59 shorts: VDD to bc_lane_bank[21] to net30980 to net39966, ...
  OPEN  drc          3 of 10 items passed, 8303 s
          fail rule/M4.AUX.3: 4, M4.S.1: 18, M4.S.2: 14, M5.S.2: 4, V4.S.1-2-3: 7,
            V5.S.1-2-3: 1, V6.S.1-2-3: 1
  OPEN  clocks       5 of 10 items passed, 10397 s
          fail port_skew/func/SS/gclk: 0.15247 ns (at most 0.04715),
            u_pass_bus.stage1_valid at 0.8954, mean 0.743; 1148 of 3710 port registers over
          fail slew/func/TT: 90.26 ps (at most 60), u_return_path.bc_lane_sel[65];
            2 of 8846 pins over
  OPEN  ir           0 of 2 items passed, 11195 s
          fail drop/VDD: 7.4837 % (at most 1.5), 52.4 mV at u_part1
          fail drop/VSS: 7.0411 % (at most 1.5), 49.3 mV at u_part0
  OPEN  routing      4 of 29 items passed, 13685 s
          fail shorts: 85 shorts: net30081 to net31481 on M2 at 86.193 393.237 um, ...
          (25 of 29 items fail, 24 rule items and shorts; 328 violations listed, 294 of them at x 84 to 97 um)
  OPEN  levels       0 of 1 items passed, 1 s
          fail tsb_part: build/signoff/tsb_part/report.json says OPEN
  SIGNOFF OPEN tsb_top (not signed off): 20 passed; open: routing, ir, drc,
    lvs, slack, clocks, electrical, levels; not applicable: lock, frozen,
    antenna, rebuilt, faults, record

  make vt-top:        PASS SLVT 7.1% of 71446 cells, limit 35%
  flat-timing-12:     FLAT_TIMING FAIL, 56 findings
  clock-slew-22:      CLOCK_SLEW FAIL, 42 findings

Passed: size, design, structure, equiv, bench (15 of 15), coverage,
gatesim (24 of 24), rtl, mutants, placement, grid, crossings, parasitics,
corners, power, macros, exceptions, constrained, sdc and goals, and lock
from the main checkout; antenna is not applicable. Every open item has its
row in ``signoff/pending``. Levels is open because the partition's whole
run (``part-signoff-14``) says OPEN.

Flat timing (``flat-timing-12``), across both levels at the slow and fast
corners: func setup -358.7 ps SS at 2,078 endpoints (TNS -170.1 ns) and
-19.2 ps FF at 7; across the boundary -352.6 ps SS from
``u_return_path.bc_valid`` into the enable of u_part3's input clock gate;
hold -71.5 ps SS at 482 endpoints and -123.8 ps FF at 2,024 (TNS -64.1
ns), worst across the boundary from ``u_return_path.bc_lane_sel[33]`` into
u_part1's hit register ``g_bank[0].high_hit_q[1]``; no unannotated driver
(94 drive no load). Clock slew (``clock-slew-22``) at the typical corner:
398 clock pins of the top and its partitions over 60 ps, worst 322.2 ps at
the tree pin ``wire36424/A`` and 90.3 ps at a sink (99.9 ps SS, 86.6 ps
FF), and 69 tree pins of the partition alone, worst 190.2 ps at
``clkbuf_leaf_10_gclk_regs/A``, its sinks within the limit (43.9 ps).

3. Figures
==========

The table compares the run with top-signoff-13 on the layout of 4e38a27.

==============================  ================  ================
Figure                          top-signoff-13    top-signoff-14
==============================  ================  ================
layout                          top-finish-11     top-finish-12
setup SS                        -272.8 ps, 1,564  -358.7 ps, 1,692
setup TT                        -86.5 ps          -83.5 ps, 120
setup FF                        -31.0 ps          +3.6 ps
hold FF                         -56.3 ps, 1,216   -111.1 ps, 1,726
hold SS                         -15.9 ps          -51.5 ps, 237
slew misses (SS)                997               931
routing violations listed       1,291             328
LVS shorts                      157               59
port skew SS                    194.3 ps          152.5 ps
clock-pin slew TT               136.1 ps, 25      90.3 ps, 2
static drop VDD / VSS           7.49% / 7.04%     7.48% / 7.04%
crossings                       failed            passed
==============================  ================  ================

4. Diagnosis
============

The worst setup and hold paths were read with ``report_checks -format
full_clock_expanded`` in an OpenSTA session set up by the project's flat
timing loader (``scripts/flat_load.tcl``) on this run's netlists and
parasitics, at the slow corner for setup and the fast corner for hold (a
scratch script outside the repository)::

  report_checks -path_delay max -through [get_pins {u_part3/g_input[3].u_cg_p0.u_icg/ENA}]
  report_checks -path_delay min -through [get_pins {u_part1/g_bank[0].high_hit_q[1]$_SDFF_PN0_/D}]

In each, the clock arrivals set the miss:

- Worst setup (-358.7 ps SS): ``u_return_path.ag_bank[77]`` sits behind
  the clock gate ``u_return_path.u_ag_gate``; its clock passes two pairs of
  delay buffers and a long net (``wire36409``) before the gate, reaches the
  gate at 624.7 ps and the register at 806.0 ps. The capture register
  ``bc_lane_sel[127]`` is clocked at 611.7 ps through the register trunk.
  The launch is 194 ps later than the capture; the data path's last net is
  an AND2x2 driving 40.4 fF at 338.5 ps slew.
- Across the boundary (-352.6 ps SS): ``u_return_path.bc_valid`` is clocked
  at 912.4 ps, after the trunk's seven delay buffers and a leaf net of 146
  ps, and its data runs 844 ps through buffered wires to u_part3's input
  clock gate, whose clock pin sits at 516.8 ps, near the root of the
  partition's tree.
- Worst hold (-123.8 ps FF): ``u_return_path.bc_lane_sel[33]`` is clocked at
  394.5 ps and u_part1's hit register at 604.0 ps; the top's net from
  ``clkbuf_macro_6`` to ``clkbuf_macro_pin_6`` (133 um) takes 125.2 ps and
  the partition's delay buffers and leaf stage 89.6 ps.

The top's tree is balanced at its clock tree stage against the partition's
views of its own clock tree stage, on placement estimates; the routed clock
wires of both levels and the routed partition's insertion delay are not
what it balanced for. The top's longest clock nets (``clkbuf_macro_5`` to
``wire36424``, 144 um, 322 ps slew at TT) feed the partitions' clock pins.
The LVS shorts and the routing rule items lie where the router left its
violations (top-drt-12): 294 of the 328 listed at x 84 to 97 um on the west
column's edge, 33 at x 38 to 41 um by the pins of the fourth staging SRAM,
and one at x 99.6 um. Of the 49 judged DRC markers, 22 lie on that edge at
x 87 to 92 um, 5 at x 39 um by the same SRAM, and 22 inside the
partitions' outlines at x 120 to 124 um, the west band where the
partition's own run finds its markers (part-signoff-13).

5. Not checked
==============

No ECO ran on this layout. The probe above read one worst path each for
setup across the design, setup across the boundary and hold across the
boundary; the other failing endpoints were not traced.
