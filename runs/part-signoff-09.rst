=====================================================================
part-signoff-09: whole sign-off of the repaired partition
=====================================================================

1. Run
======

``signoff run signoff/tsb_part.toml -j 8 --record --out
build/signoff/tsb_part``, the command of ``make signoff-part``, on the
layout and views of ``part-drt-11`` (flow files of 6a56b1c), in 8 minutes
39 s. The sign-off files name ``build/``, so the run started in a
checkout of commit 4797871 whose ``build/`` linked to the second build
folder; ``signoff/`` and every source it reads are the same at 4797871
and 6a56b1c. Then ``make scan-sim-part`` and ``make clock-slew-part``
(clock-slew-13) on that run's netlist and parasitics.

2. What the tools reported
==========================

::

  OPEN  routing      4 of 25 items passed, 474 s
  OPEN  drc          3 of 7 items passed
  OPEN  ir           0 of 2 items passed
          fail drop/VDD: 0.53657 % (at most 0.5), 3.76 mV at clkbuf_macro_24773 (56.511, 127.17)
  OPEN  lvs          6 of 7 items passed
          fail shorts: 60 shorts: VDD to _02426_ to _05530_ to _05694_, VSS to _02756_ to _06064_ to _06071_, _02427_ to net4261, _02919_ to _06026_, _05801_ to net4716 to net4718 and 55 more
  OPEN  slack        29 of 36 items passed
          fail setup/func/SS: -0.11067 ns (at least 0), g_bank[0].u_bank.bc_valid_q$_SDFF_PN0_/QN to g_bank[0].u_bank.g_macro[2].u_sram.u_macro/wd_in[14]; 161 of 9986 endpoints miss
          fail hold/func/FF: -0.019755 ns (at least 0), g_bank[1].low_hit_q[19]$_SDFF_PN0_/QN to g_input[1].p0_group_q[150]$_DFF_P_/SI; 20 of 9986 endpoints miss
  OPEN  clocks       5 of 10 items passed
  OPEN  electrical   7 of 13 items passed
  SIGNOFF OPEN tsb_part (not signed off): 19 passed; open: routing, ir, drc, lvs, slack, clocks, electrical
  SCAN_SIM PASS tsb_part
  CLOCK_SLEW FAIL func/typical: clkbuf_0_gclk/A (BUFx12_ASAP7_75t_L, tree) slew 143.5 ps over 60.0 ps
  CLOCK_SLEW FAIL, 42 findings

=============================== ================ ================
Figure                          part-signoff-08  part-signoff-09
=============================== ================ ================
repair after global route       none             part-repair-02
router violations               200              779
LVS shorts                      18               60
DRC markers (36 windows)        19               71
setup SS / TT                   -127.5 / -8.3    -110.7 / met
hold SS / TT / FF               -38.5 / -57.2    -10.6 / -16.6
                                / -64.3          / -19.8
hold endpoints missed, FF       676              20
port skew SS                    55.3 ps          56.6 ps
clock-pin slew, TT              64.5 ps, 1       65.9 ps, 1
slew misses, SS                 106              65
static drop VDD / VSS           0.557 / 0.554%   0.537 / 0.519%
power                           74.4 mW          74.7 mW
own clock-slew check, typical   42 findings,     67 pins, 42
                                269.5 ps         findings, 143.5 ps
=============================== ================ ================

The run has 19 checks passed against 20 in ``part-signoff-08``: from the
second checkout's place the ``lock`` check found no locked limits to
compare and said N/A; ``signoff lock`` in the main checkout passes.

3. Diagnosis
============

The repair after global routing mends timing where sign-off reads it: hold
misses fall from 676 to 20 endpoints at FF and TT setup is met, slew misses
fall by a third, and the static drop falls a little. The layout is worse:
router violations, LVS shorts and DRC markers grow threefold or more, all
in the west band at x 20 to 28 um, where the repaired nets were routed
without the other nets' demand (``part-drt-11``). The partition's clock
root input sees 143.5 ps of slew in the own check.

4. Not checked
==============

The deck ran on 36 of the die's 169 windows. Flat timing was not run on
this partition: the top's views and run used ``part-signoff-08``
(``flat-timing-07``).
