==================================================================
part-signoff-05: the partition after twenty router passes
==================================================================

1. Run
======

``signoff run signoff/tsb_part.toml --record -j 4``, whole, in both modes,
on the layout of ``part-drt-07`` (finish, GDS and views of the flow of
commit 9c1a4bd, whose partition stages are those of 0787b4b). It took
13 min 21 s and peaked at 6.0 GB.

2. What the tools reported
==========================

::

  OPEN  lvs          6 of 7 items passed, 105 s
          fail shorts: 8 shorts: VDD to VSS to _00051_ to _00647_, _02881_ to _05725_ to _05766_, ...
  OPEN  electrical   7 of 13 items passed, 134 s
          fail slew/func/SS: 452 pins over; worst g_bank[2].u_bank.ls_wdata_q[62]$_DFF_P_/D 0.7539 ns (at most 0.32), ...
  OPEN  slack        27 of 36 items passed, 135 s
          fail setup/func/SS: -0.14512 ns (at least 0), lsu_req_valid[0] to g_bank[0].u_port.u_cg_port.u_icg/ENA; 137 of 9986 endpoints miss, ...
          fail hold/func/FF: -0.016968 ns (at least 0), g_bank[2].u_port.age_q[4]$_SDFFE_PP0P_/QN to g_input[3].p0_group_q[237]$_DFF_P_/SI; 122 of 9986 endpoints miss, ...
  OPEN  clocks       8 of 10 items passed, 624 s
          fail slew/func/TT: 158.7 ps (at most 60), g_bank[3].u_bank.read_select_q[0]$_DFF_P_/CLK; 3 of 4393 pins over
  OPEN  routing      4 of 17 items passed, 678 s
          fail rules/Short/M4: 235 in .../routing/violations.txt: VDD and _00649_ at 109.788 87.036 um, ...
  OPEN  ir           0 of 2 items passed, 720 s
          fail drop/VDD: 0.54743 % (at most 0.5), 3.83 mV at place4009 (56.187, 93.15)
  OPEN  drc          3 of 4 items passed, 795 s
          fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (38.17, 95.23) in tsb_part, (38.17, 95.26) in tsb_part
  SIGNOFF OPEN tsb_part (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; ...

=========================  ========================  ========================
Figure                     part-signoff-04           part-signoff-05
=========================  ========================  ========================
router passes              5                         20
router's own count         2,821                     211
routing by sign-off        2,913, 669 shorts         298, 65 shorts, no opens
LVS shorts                 186                       8
DRC markers                71 (5 of 8 items)         2 (1 of 4 items)
SS setup                   -145.0 ps                 -145.1 ps
FF hold                    -15.5 ps                  -17.0 ps
slew pins (SS)             448                       452
clock-pin slew (TT)        159.15 ps                 158.7 ps
static drop VDD / VSS      0.547% / 0.514%           0.547% / 0.514%
power                      74.5 mW                   74.5 mW
=========================  ========================  ========================

3. Diagnosis
============

Fifteen more router passes took the routing, LVS and DRC misses down by a
factor of ten to forty. Of the 298 routing violations, 235 are M4 shorts,
206 of them at x 100 to 120 um, and
109 with VDD or VSS on one side; most of the others lie in the west band's
middle column (x 21 to 25 um).
Timing, slew, clock-pin slew and drop are those of the same placement,
tree and global route as before, since no repair ran after global
routing.
