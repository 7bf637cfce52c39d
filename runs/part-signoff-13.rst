=====================================================================
part-signoff-13: whole sign-off run of the partition from this RTL
=====================================================================

1. Run
======

``signoff run signoff/tsb_part.toml -j 8 --record --out
build/signoff/tsb_part`` from the main checkout, with its build link
pointed for the run at the build folder of ``part-drt-16`` and
``part-finish-15`` (the layout from the RTL of 7ae29d4, made with its
flow in an empty build folder). The run took 21 minutes, both modes,
every corner. ``make vt-part`` read the run's netlist after it. The
clock-slew check of this layout was started after it and is not reported.

2. What the tools reported
==========================

::

  OPEN  routing      4 of 23 items passed, 1109 s
  OPEN  drc          3 of 8 items passed, 1183 s
          fail rule/M4.AUX.3: 6 of 'M4 may not bend' at (22.93, 79.37) in tsb_part, ...
  OPEN  lvs          6 of 7 items passed, 202 s
          fail shorts: 22 shorts: VDD to _06064_ to _07083_ to _12122_, ...
  OPEN  electrical   7 of 13 items passed, 172 s
          fail slew/func/SS: 164 pins over; worst _24731_/A1 0.6442 ns (at most 0.32)
  OPEN  slack        33 of 36 items passed, 174 s
          fail setup/func/SS: -0.08377 ns (at least 0), g_bank[1].low_hit_q[31]$_SDFF_PN0_/QN
            to g_bank[1].u_bank.bc_data_q[26]$_DFF_P_/D; 102 of 9986 endpoints miss, by 1.836 ns in all
          fail hold/func/FF: -0.005497 ns (at least 0), g_input[0].p1_group_q[27]$_DFF_P_/QN
            to g_input[3].row_group_q[27]$_DFF_P_/SI; 5 of 9986 endpoints miss, by 0.01543 ns in all
  OPEN  clocks       7 of 10 items passed, 1003 s
          fail port_skew/func/SS/gclk: 0.059816 ns (at most 0.04715), g_input[3].p0_group_q[44]$_DFF_P_/CLK
            at 0.3926, mean 0.3328; 38 of 2227 port registers over
  OPEN  ir           0 of 2 items passed, 1246 s
          fail drop/VDD: 0.58257 % (at most 0.5), 4.08 mV at place4330 (56.187, 105.57)
          fail drop/VSS: 0.57943 % (at most 0.5), 4.06 mV at clkbuf_macro_04586 (56.511, 105.84)
  PASS  gatesim      2 of 2 items passed, 1110 s
  PASS  power        3 of 3 items passed, 1161 s
  SIGNOFF OPEN tsb_part (not signed off): 20 passed; open: routing, ir, drc, lvs, slack,
    clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

  PASS SLVT 13.9% of 28466 cells, limit 35%      (make vt-part)

Power is 74.6 mW.

3. Figures
==========

The table compares the run with the one on the layout from the RTL of
da6d736.

==============================  ================  ================
Figure                          part-signoff-12   part-signoff-13
==============================  ================  ================
RTL                             da6d736           7ae29d4
checks passed                   20                20
setup SS                        -94.2 ps, 152     -83.8 ps, 102
hold FF                         met               -5.5 ps, 5
slew misses (SS)                151, 0.50 ns      164, 0.64 ns
LVS shorts                      31                22
routing violations (router)     400               261
DRC markers in the windows      33                22
port skew SS                    72.4 ps, 114      59.8 ps, 38
clock-pin slew (TT)             61.1 ps, 1 pin    within 60 ps
static drop VDD / VSS           0.674 / 0.574%    0.583 / 0.579%
SLVT share                      not measured      13.9%
==============================  ================  ================

4. Diagnosis
============

The layout was made once from the mended RTL with the flow's settings
unchanged. The global route ended with setup -67.4 ps SS and hold -13.2 ps
FF after its repair (part-grt-33), and the misses that remain after
extraction are the crossbar's select paths into the bank registers, as
before, and a few hold misses on scan inputs of the input group registers.
The router's violations, shorts and DRC markers stay in the strip of the
west band.

5. Not checked
==============

No ECO ran. The IR map, the DRC windows and the slew pins were not looked
at beyond the lines above.
