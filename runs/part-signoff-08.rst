==================================================================
part-signoff-08: whole sign-off of the partition with a 40 um band
==================================================================

1. Run
======

``make signoff-part THREADS=12`` on the layout and views of
``part-drt-10`` (flow of commit 075b30b), in 8 minutes 48 s, followed by
the own checks ``make clock-slew-part`` on that run's netlist and
parasitics (clock-slew-12) and ``make scan-sim-part``.

2. What the tools reported
==========================

::

  OPEN  routing      4 of 17 items passed, 402 s
  OPEN  drc          3 of 6 items passed, 407 s
  OPEN  ir           0 of 2 items passed, 439 s
  OPEN  clocks       6 of 10 items passed, 520 s
  OPEN  lvs          6 of 7 items passed, 131 s
          fail shorts: 18 shorts: VDD to net4359, _03041_ to net4315, _05682_ to net4489, _05823_ to net3960, _12119_ to net4223 and 13 more
  OPEN  slack        28 of 36 items passed, 94 s
          fail setup/func/SS: -0.12748 ns (at least 0), g_bank[3].high_hit_q[30]$_SDFF_PN0_/QN to g_bank[3].u_bank.bc_data_q[38]$_DFF_P_/D; 132 of 9986 endpoints miss
          fail hold/func/FF: -0.064274 ns (at least 0), g_bank[1].u_port.age_q[0]$_SDFFE_PN0P_/QN to g_input[3].p0_group_q[47]$_DFF_P_/SI; 676 of 9986 endpoints miss
  SIGNOFF OPEN tsb_part (not signed off): 20 passed; open: routing, ir, drc, lvs, slack, clocks, electrical
  CLOCK_SLEW FAIL, 42 findings
  SCAN_SIM PASS tsb_part

The table compares the run with ``part-signoff-07`` (27.8 um band).

=============================== ================ ================
Figure                          part-signoff-07  part-signoff-08
=============================== ================ ================
routing violations / shorts     298 / 65         200 / 19
DRC markers (sampled windows)   2                19
LVS shorts                      8 (VDD to VSS)   18
setup SS / TT                   -145.1 / -15.4   -127.5 / -8.3
hold SS / FF                    -7.4 / -17.0     -38.5 / -64.3
port skew SS                    met              55.3 ps
clock-pin slew, TT              158.7 ps, 3      64.5 ps, 1
slew misses, SS                 452              106
static drop VDD / VSS           0.547 / 0.514%   0.557 / 0.554%
power                           74.5 mW          74.4 mW
own clock-slew check            54, 161.4 ps     42, 269.5 ps
=============================== ================ ================

3. Diagnosis
============

The routing, DRC and LVS misses lie where the router left its
violations, 185 of the 200 in the west band between x 10 and 40 um, and
every DRC marker and every named short between x 19 and 28 um; 2 are left
at the east macro column. Setup, register clock-pin slew and signal slew improve. Hold is
worse by 47 ps at FF, as at global route (``part-drt-10``), and with no
repair after global routing nothing mends it; the worst is a scan path.
The clock tree's own buffers see slews up to 269.5 ps at their inputs,
which sign-off does not judge but the project's check does: the leaves
behind long wires from the upper tree levels, seen at global route in
``part-grt-23``.

4. Not checked
==============

The deck ran on 36 of the die's 169 windows. Flat timing was not run,
since the top has no routed layout on this partition.
