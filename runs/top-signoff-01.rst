===========================================================
top-signoff-01: first sign-off of the routed top, stopped
===========================================================

1. Run
======

``make finish-top`` (fill, extraction, GDS merge with the partition's GDS
of ``part-signoff-01``) and ``make views-top`` on the routed database of
``top-drt-02``, with the flow files of commit 0fc8505, then ``signoff run
signoff/tsb_top.toml -j 6 --out build/signoff/tsb_top``, whole. The finish
stage placed 1,632,113 filler cells and printed, on extracted parasitics::

  stage: 6_final slow setup WNS -1232.1 ps, TNS -730476.8 ps, hold WNS -463.9 ps
  stage: 6_final fast setup WNS -935.0 ps, TNS -90552.9 ps, hold WNS -481.7 ps

The whole run was ended by the kernel 49 minutes in, while the routing and
DRC checks ran::

  Out of memory: Killed process 19845 (python3) total-vm:52029588kB, anon-rss:47296612kB

A second run, ``--only`` the layout-free timing and macro checks
(``--out build/signoff/tsb_top_timing``, -j 2), was stopped after 74
minutes by the scratch memory watchdog, when the top's next detailed route
and the partition's shared the machine with it. No run wrote a verdict or
``report.json``. The figures below are the checks' own lines.

2. What sign-off reported
=========================

Passed: lock, size, design, bench, coverage, mutants, placement, grid,
corners. Not applicable: frozen, rebuilt, antenna.

==============  ===============================================================
Check           Figure
==============  ===============================================================
gatesim, equiv, yosys refuses the routed netlist: ``scan_port_scan_in_0_`` is
rtl, structure, both a cell (the scan port buffer) and a net
crossings,
power, ir
parasitics      12 of 73,297 loaded nets without full parasitics: the scan
                port nets
electrical      slew over 0.32 ns at 3,896 pins (SS), worst 1.295 ns at
                ``_31619_/A``; capacitance over the limit at 364 pins, worst
                151.9 fF against 92.16 fF
slack           func setup -1,195.9 ps SS, -1,002.2 ps TT, -912.7 ps FF
                (``bc_data`` to ``u_part0``); hold -451.7 ps SS, -468.4 ps TT,
                -481.7 ps FF (``bc_lane_sel`` to a scan input); output setup
                -208.6 ps SS at ``pass_out_valid``
macros          the partition's LEF in the layout (its placed abstract)
                differs from its final view in 11 obstruction layers
routing, drc,   not reached: the whole run was killed for memory
lvs
clocks, sdc,    not reached: both runs were stopped first
constrained,
exceptions,
levels, goals,
faults, record
==============  ===============================================================

3. Diagnosis
============

- The yosys refusals are the scan port buffer names of ``part-signoff-01``,
  fixed in commit 3eb0c90 and not yet run at the top.
- The slack and slew follow from the route: 167,558 router violations
  left by one bounded pass over 36,573 global-route overflows, and no
  repair after global routing. ``pass_out_valid`` misses because its
  register stood 526 um from its pin. ``top-place-06`` to ``top-drt-03``
  take up both (the register is now held at its pin), but none of them
  has been extracted or signed off yet.
- The top was placed and routed against the partition's placed abstract,
  and sign-off compares its LEF with the final view. The top's finish
  stage must read the final abstract, or both views must agree.
- Sign-off's own process held 47 GB on a layout with 1.6 million filler
  cells and 167,558 router violations. Whether it fits on the cleaner route
  of ``top-grt-03`` was not tried.
