==========================================================
part-signoff-01: first whole sign-off run of the partition
==========================================================

1. Run
======

``make finish-part`` (fill, final database, extraction, GDS) and
``make views-part`` (LEF, netlist, SPEF and Liberty, one session a corner)
on the routed database of ``part-drt-02``, then ``signoff run
signoff/tsb_part.toml -j 6 --out build/signoff/tsb_part``, whole, in both
modes. The flow files were those of commit 48ed28e. A second, identical
run with ``--record`` on 10 threads wrote ``runs/signoff.csv`` and gave the
same verdict, with ``record`` then not applicable.

The finish stage printed, on extracted parasitics::

  stage: 6_final slow setup WNS -571.4 ps, TNS -54382.7 ps, hold WNS -101.7 ps
  stage: 6_final fast setup WNS -34.9 ps, TNS -180.9 ps, hold WNS -82.1 ps

2. What sign-off reported
=========================

::

  SIGNOFF FAIL tsb_part (not signed off): 13 passed; failed: gatesim, equiv,
  rtl, structure, crossings, power, ir, parasitics, clocks, electrical,
  record; open: routing, drc, lvs, slack; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults

Passed: lock, placement, size, grid, design, corners, bench, coverage,
macros, exceptions, constrained, sdc, mutants.

==============  ===============================================================
Check           Figure
==============  ===============================================================
gatesim, equiv, yosys refuses the routed netlist: ``scan_port_scan_in_0_`` is
rtl, structure, both a cell (the scan port buffer) and a net
crossings,
power, ir
parasitics      8 of 28,010 nets without full parasitics: the scan port nets
electrical      slew over 0.32 ns at 907 pins (SS), worst 0.811 ns; one pin at
                47.8 fF against 46.1 fF
clocks          port skew 55.6 ps (SS) against 47.15 ps
slack           SS setup -571.4 ps, 315 of 9,986 endpoints; FF setup -39.5 ps;
                hold -97.2 ps (SS) and -78.3 ps (FF), from ``scan_in[4]``
lvs             230 shorts, VDD to VSS among them
drc             9 of 12 items, e.g. M4.S.2 921 and V4.S.1-2-3 244 markers in
                36 of 156 windows
routing         26 of 30 rule items, e.g. Lef58CutSpacingTable/V3 1,206
record          first run only: no row in runs/signoff.csv (written by the second)
==============  ===============================================================

3. Diagnosis
============

- One flow fault stops seven checks: ``scan_stitch.tcl`` names each scan
  port buffer ``scan_port_<port>``, the same name that the buffer's output
  net gets, and yosys will not read a netlist in which a cell and a wire
  share a name. The buffers need names of their own (for example a
  ``_buf`` suffix), which takes the partition back through placement.
- The slack, slew and hold misses come from a route that was never
  repaired: global routing handed 5,418 overflows to the detailed router,
  so the route stage skipped repair, and the clock's detours and the
  router's leftover violations stand in the extracted figures.
- The shorts and DRC markers are the router's 28,540 leftover violations.

4. Clock-pin slew
=================

``make clock-slew-part`` on the run's netlist and SPEF (one per corner)
found 58 tree pins over the SDC's 60 ps limit at the typical corner in
each mode, worst 193.6 ps at ``clkbuf_leaf_8_gclk_regs/A``; the slow and
fast corners carry no limit (worst 199.9 and 198.0 ps). It failed as well
on the SPEF's warnings for the scan port nets (``pin scan_port_scan_in_0_:162
not found``), the same name clash as above. Flat timing across both levels
was not run, since the top is not routed.
