==================================================================
top-signoff-05: the top's sign-off in pieces on top-finish-05
==================================================================

1. Run
======

``signoff run signoff/tsb_top.toml --only ...`` in seven pieces, each with
its own ``--out``, on the layout of ``top-finish-05`` (route of
``top-drt-05`` merged with the GDS of ``part-drt-07``) and the partition's
whole run of ``part-signoff-05``. Power and IR ran as a piece of their own
beside the timing piece, which took the timing piece from 101 minutes in
``top-signoff-04`` down to 65.

=========  ==============================================  ========  ==========
Piece      Checks                                          Time      Peak
=========  ==============================================  ========  ==========
logic      lock, design, bench, coverage, equiv, gatesim,  6 min     4.1 GB
           rtl, structure, crossings, size, placement,
           grid, antenna
power      power, ir                                       15 min    5.4 GB
timing     macros, corners, parasitics, slack, clocks,     65 min    5.9 GB
           electrical, levels, sdc, constrained,
           exceptions
routing    routing                                         35 min    17.3 GB
drc        drc (8 threads)                                 32 min    7.4 GB
lvs        lvs                                             9 min     16.3 GB
mutants    mutants                                         4 min     2.4 GB
=========  ==============================================  ========  ==========

A first power piece started while the partition's whole run was still
writing its report. Its totals hold no power for the partitions
(57.3 mW in all, of which 28.4 mW in macros, against 355.2 mW) and found a drop of 1.39%, which its ``pending`` check
then failed as a row with nothing under it. That piece is void; the piece
in the table ran after the partition's run had ended. The pieces do not
run ``record``, ``frozen``, ``rebuilt``, ``goals`` or ``faults``, which a
whole run would add; the configuration names no frozen table, rebuilt
view, goal or fault.

2. What the tools reported
==========================

::

  PASS  lock design bench coverage equiv gatesim rtl structure crossings size placement grid mutants
  N/A   antenna      the kit has no antenna rules
  PASS  power corners macros parasitics
  OPEN  ir           0 of 2 items passed, 925 s
          fail drop/VDD: 7.2906 % (at most 1.5), 51 mV at u_part3 (165.436, 79.355)
          fail drop/VSS: 7.447 % (at most 1.5), 52.1 mV at u_part3 (165.275, 79.35)
  OPEN  slack        24 of 36 items passed, 1344 s
          fail setup/func/SS: -0.37601 ns (at least 0), u_return_path.ag_tiled$_DFF_P_/QN to u_return_path.bc_lane_sel[115]$_SDFF_PN0_/D; 1571 of 25764 endpoints miss
          fail setup/func/TT: -0.23653 ns (at least 0), ret_valid to u_return_path.u_stage_queue.g_macro[0].u_sram.u_macro/ce_in; 361 of 25764 endpoints miss
          fail hold/func/FF: -0.14121 ns (at least 0), u_seq_intake.init_pipe_words[25]$_DFF_P_/QN to u_return_path.ag_half[1]$_DFF_P_/SI; 1805 of 25762 endpoints miss
  OPEN  electrical   1 of 13 items passed, 1343 s
          fail slew/func/SS: 2252 pins over; worst place38363/A 1.024 ns (at most 0.32)
          fail capacitance/func/SS: 84 pins over; worst place36905/Y 120.1 fF (at most 92.16)
  OPEN  routing      4 of 45 items passed, 2115 s
  OPEN  lvs          6 of 7 items passed, 534 s
          fail shorts: 2109 shorts: VDD to VSS to _00012_ to _00188_, ...
  OPEN  drc          3 of 23 items passed, 1904 s
          fail rule/M4.AUX.3: 938 of 'M4 may not bend' ...
  OPEN  clocks       5 of 10 items passed, 3876 s
          fail port_skew/func/SS/gclk: 0.099191 ns (at most 0.04715), lsu_enable$_DFF_P_/CLK at 0.623, mean 0.7222; 1341 of 3645 port registers over
          fail slew/func/TT: 146.16 ps (at most 60), u_pass_bus.out_valid$_SDFF_PN0_/CLK; 20 of 8716 pins over
  PASS  exceptions constrained sdc
  OPEN  levels       0 of 1 items passed, 0 s
          fail tsb_part: build/signoff/tsb_part/report.json says OPEN

=========================  ========================  ========================
Figure                     top-signoff-04            top-signoff-05
=========================  ========================  ========================
layout                     top-finish-04             top-finish-05
router violations          44,469 (1 pass)           37,105 (1 pass)
routing by sign-off        34,067, 7,804 shorts      28,225, 6,514 shorts,
                                                     no opens
LVS shorts                 2,153                     2,109
DRC markers                4,875                     3,625
SS setup WNS               -503.8 ps                 -376.0 ps
FF hold WNS                -218.7 ps                 -141.2 ps
SS hold WNS                -156.0 ps                 -94.0 ps
slew misses (SS)           2,677                     2,252
gclk port skew (SS)        142.5 ps                  99.2 ps
clock-pin slew (TT)        165.6 ps, 36 pins         146.2 ps, 20 pins
static drop VDD / VSS      13.25% / 7.45%            7.29% / 7.45%
power                      355.9 mW                  355.2 mW
=========================  ========================  ========================

Of the DRC markers of the three M4 rules (2,386), 1,622 lie in the west
column at x 50 to 100 um, most between y 200 and 400 um, and 454 in the
north band above y 500 um.

3. Diagnosis
============

The row cut of ``top-place-11`` removed the channel row that dropped
92.7 mV: the worst cell rows now drop 23.1 mV on VDD and 33.1 mV on VSS,
at the east band's edge beside ``u_part3``, and the figure of each rail is
set by the single node at which the solver enters each partition's whole
current (44 to 52 mV). Setup and hold improved on the new tree of
``top-cts-07`` and the router's pass; both still come from the gated
branches that arrive late once routed (``top-cts-08``) and from no repair
after global routing (``top-grt-08``). The TT and FF setup misses from
``ret_valid`` to a staging macro's chip enable are new in this run.
