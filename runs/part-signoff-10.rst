=============================================================================
part-signoff-10: whole sign-off of the partition routed with counted demand
=============================================================================

1. Run
======

``signoff run signoff/tsb_part.toml -j 8 --record --out
build/signoff/tsb_part``, the command of ``make signoff-part``, from the
main checkout, on the layout and views of ``part-drt-12`` and
``part-finish-12`` (flow files of a4fbe9e), in 8 minutes 21 s at 6.3 GB.
Then ``make clock-slew-part`` on that run's netlist and parasitics
(clock-slew-15) and ``make scan-sim-part`` on the placed database of
``part-place-06``.

2. What the tools reported
==========================

::

  OPEN  electrical   1 of 13 items passed, 66 s
          fail slew/func/SS: 196 pins over; worst output2042/A 0.98 ns (at most 0.32), _14992_/Y 0.7666 ns (at most 0.32)
  OPEN  slack        28 of 36 items passed, 67 s
          fail setup/func/SS: -0.18023 ns (at least 0), g_bank[3].high_hit_q[30]$_SDFF_PN0_/QN to g_bank[3].u_bank.bc_data_q[42]$_DFF_P_/D; 166 of 9986 endpoints miss, by 5.715 ns in all
          fail output_setup/func/SS: -0.15984 ns (at least 0), g_bank[2].u_port.lsu_urgent$_SDFF_PN0_/QN to lsu_urgent[2]; 1 of 276 endpoints miss, by 0.1598 ns in all
          fail hold/func/FF: -0.019704 ns (at least 0), g_input[2].p0_group_q[150]$_DFF_P_/QN to g_bank[1].high_hit_q[20]$_SDFF_PN0_/SI; 40 of 9986 endpoints miss, by 0.2908 ns in all
  OPEN  lvs          6 of 7 items passed, 82 s
          fail shorts: 19 shorts: VDD to _02077_ to _08378_ to _12723_, _03465_ to net4476, g_bank[3].u_column_low.select[24] to net3935, _05973_ to _07094_ to net4340, _02885_ to _03305_ to net4035 to net4388 and 14 more
  OPEN  ir           0 of 2 items passed, 391 s
          fail drop/VDD: 0.50257 % (at most 0.5), 3.52 mV at clkbuf_macro_04771 (56.511, 105.57)
  OPEN  routing      4 of 22 items passed, 396 s
  OPEN  drc          3 of 8 items passed, 407 s
  OPEN  clocks       5 of 10 items passed, 495 s
          fail port_skew/func/SS/gclk: 0.060436 ns (at most 0.04715), g_input[3].p0_group_q[156]$_DFF_P_/CLK at 0.3882, mean 0.3278; 27 of 2228 port registers over
  SIGNOFF OPEN tsb_part (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  CLOCK_SLEW FAIL func/typical: clkbuf_leaf_33_gclk_regs/A (BUFx8_ASAP7_75t_L, tree) slew 224.0 ps over 60.0 ps
  CLOCK_SLEW FAIL, 42 findings
  SCAN_SIM PASS tsb_part

=============================== ================ ================
Figure                          part-signoff-09  part-signoff-10
=============================== ================ ================
repair after global route       own stage        first route's
                                                 session
router violations               779              185
routing rule items failed       21 of 25         18 of 22
routing shorts (sign-off)       not noted        34
LVS shorts                      60               19
DRC markers (36 windows)        71               19
setup SS                        -110.7 ps        -180.2 ps
setup endpoints missed, SS      161              166
hold SS / TT / FF               -10.6 / -16.6    -7.0 / -8.2
                                / -19.8          / -19.7
hold endpoints missed, FF       20               40
port skew SS                    56.6 ps          60.4 ps
clock-pin slew, TT              65.9 ps, 1       62.0 ps, 1
slew misses, SS                 65               196
static drop VDD / VSS           0.537 / 0.519%   0.503 / 0.519%
power                           74.7 mW          74.7 mW
own clock-slew check, typical   67 pins, 143.5   59 pins, 224.0
                                ps               ps
=============================== ================ ================

3. Diagnosis
============

The layout is much cleaner: router violations, LVS shorts and DRC markers
fall to a quarter or a third, and what is left lies in one strip of the
west band at x 20 to 26 um, where the crossbar's many-pin cells stand.
Timing is worse on setup and slew, and the causes are in the report: the
output ``lsu_urgent[2]`` is driven by an INVx1 over a 46.9 fF wire (0.98
ns of slew at the port buffer), and the worst internal paths run from the
lane-hit registers through the broadcast merge into the bank's data
registers. Both were lengthened by the closing reroute of
``part-grt-27``, after which no repair runs. The own clock-slew check
finds the worst tree pin at a leaf buffer's input (224.0 ps at TT), where
``part-signoff-09`` had the clock root (143.5 ps).

4. Not checked
==============

The deck ran on 36 of the die's 169 windows. Flat timing across the
hierarchy was not run on this partition: the top's run of this session
did not reach sign-off before the records were written (see
``top-drt-09``).
