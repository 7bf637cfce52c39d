=====================================================================
top-signoff-09: whole sign-off of the top on the taller partition
=====================================================================

1. Run
======

``signoff run signoff/tsb_top.toml -j 4 --record --out
build/signoff/tsb_top``, the command of ``make signoff-top``, on the
layout and views of ``top-finish-08`` (flow files of 075b30b, partition of
``part-drt-10``) and the partition's run ``part-signoff-08``. A first start
of the same command from a scratch checkout whose ``build/`` did not exist
ended in 3 minutes with every layout check unable to read its files; it
counts as no run. The whole run took 119.6 minutes at up to 20.9 GB.

2. What the tools reported
==========================

::

  FAIL  lvs          7 of 8 items passed, 1883 s
          fail pending/*: nothing fails under the pending row tsb_top:lvs: remove the row
  OPEN  ir           0 of 2 items passed, 2989 s
          fail drop/VDD: 7.4584 % (at most 1.5), 52.2 mV at u_part1 (165.436, 366.468)
  OPEN  electrical   1 of 13 items passed, 3363 s
          fail slew/func/SS: 2801 pins over; worst place39579/A 0.9763 ns (at most 0.32)
  OPEN  slack        18 of 36 items passed, 3363 s
          fail setup/func/SS: -0.62379 ns (at least 0), u_pass_bus.gen_group[2].stage1_data[8]$_DFF_P_/QN to u_pass_bus.gen_group[2].stage2_data[8]$_DFF_P_/D; 2860 of 25764 endpoints miss
          fail hold/func/FF: -0.24952 ns (at least 0), u_return_path.bc_lane_sel[19]$_SDFF_PN0_/QN to u_pass_bus.gen_group[7].stage1_data[126]$_DFF_P_/SI; 2845 of 25762 endpoints miss
  FAIL  drc          3 of 4 items passed, 5783 s
          fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (121.69, 392.08) in tsb_top
  OPEN  clocks       2 of 10 items passed, 6279 s
          fail port_skew/func/SS/gclk: 0.26936 ns (at most 0.04715), u_pass_bus.gen_group[4].stage1_data[71]$_DFF_P_/CLK at 1.055, mean 0.7853
  OPEN  routing      5 of 6 items passed, 7164 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF FAIL tsb_top (not signed off): 21 passed; failed: drc, lvs; open: routing, ir, slack, clocks, electrical, levels

=============================== ================ ================
Figure                          top-signoff-08   top-signoff-09
=============================== ================ ================
outline                         earlier          taller partition
routing violations / shorts     3 / 0            3 / 0
LVS shorts                      1                0
DRC markers (sampled windows)   0                1
setup SS / TT / FF              -421.1 / -149.0  -623.8 / -356.1
                                / -60.5          / -195.1
hold SS / FF                    -95.9 / -152.3   -187.9 / -249.5
port skew SS                    137.6 ps         269.4 ps
clock-pin slew TT               146.7 ps, 4      191.7 ps, 7
slew misses SS                  2,261            2,801
static drop VDD / VSS           7.29 / 7.45%     7.46 / 7.02%
power                           354.2 mW         355.2 mW
=============================== ================ ================

3. Diagnosis
============

The run fails on two rows, not on the layout's worst misses: the LVS short
of the earlier partition is gone, so its pending row had to go, and the
one DRC marker has no row. That marker lies in ``u_part1`` at about x 22
um of the partition, in the west band where the partition's router left
its violations. Timing is worse than on the earlier outline because no
stage repaired it: the global route's 11 overflows make the stage skip its
repair (``top-grt-15``). The worst setup path is the passing bus between
its north and south stages, the die's height of wire with no buffer; the worst port
skew is at the north band's stage-1 registers, 270 ps late.

4. Not checked
==============

The DRC deck ran on 288 of the 1,440 windows. Flat timing of this layout
is ``flat-timing-07``.
