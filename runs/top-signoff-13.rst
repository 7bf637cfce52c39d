=====================================================================
top-signoff-13: whole sign-off run of the top from this RTL
=====================================================================

1. Run
======

``signoff run signoff/tsb_top.toml -j 6 --record --out
build/signoff/tsb_top`` from the main checkout at 2ebd55b, started at
08:15, with its build link pointed at the build folder of ``top-drt-11``,
``top-finish-11`` and ``part-signoff-13``. The run had not ended when this
record was written (10:20): routing, ir, clocks and levels were still
running, so it has no verdict here and ``runs/signoff.csv`` has no row from
it.

``top-crossings-01`` ran ``signoff run signoff/tsb_top.toml --only
crossings -j 2`` in a scratch worktree holding the files of 1a2878e, with
the database of ``make floorplan-top`` linked where the run reads the final
database. That input is a stand-in, so the run shows only that the
structure of the new reset path passes the rule.

2. What the tools reported
==========================

::

  FAIL  crossings    2 of 3 items passed, 648 s
          fail reset/rst_n: pass_rst_n to u_pass_rst_sync.rst_early_n: stage 1 of 2
            (u_pass_rst_sync.rst_early_n) must feed one flip-flop of its own clock and
            nothing else, and feeds u_pass_bus.enable, u_pass_rst_sync.rst_out_n, rst_n to
            u_rst_sync.rst_early_n: stage 1 of 2 (u_rst_sync.rst_early_n) must feed one
            flip-flop of its own clock and nothing else, and feeds part0_port_rst_n, ...
  OPEN  lvs          6 of 7 items passed, 4379 s
          fail shorts: 157 shorts: VDD to _26247_ to bc_data[614] to bc_data[856], ...
  OPEN  electrical   7 of 13 items passed, 4673 s
          fail slew/func/SS: 997 pins over; worst u_part1/bc_lane_row[100] 0.9823 ns
  OPEN  slack        26 of 36 items passed, 4675 s
          fail setup/func/SS: -0.27278 ns, u_return_path.ag_bank[40] to
            u_return_path.pa_residue_any; 1564 of 26036 endpoints miss, by 112.8 ns in all
          fail hold/func/FF: -0.056311 ns, pass_in_valid to u_pass_bus.stage1_valid;
            1216 of 26034 endpoints miss, by 18.09 ns in all
  OPEN  drc          3 of 13 items passed, 7057 s
          fail rule/M4.S.2: 56 of 'Min. horizontal spacing between M4 : 40nm' at (91.81, 314.03)

  top-crossings-01 (files of 1a2878e, floorplan database):
  PASS  crossings    3 of 3 items passed, 55 s

Passed before this record: lock, size, design, structure, equiv, bench
(15 of 15), coverage, gatesim (24 of 24), rtl, mutants, grid, placement,
parasitics, corners, power and macros; antenna is not applicable.

3. Figures
==========

The table compares the run with top-signoff-11 and top-signoff-12 on the top's earlier layouts.

==============================  ================  ================
Figure                          earlier layouts   top-signoff-13
==============================  ================  ================
layout                          top-finish-09/10  top-finish-11
setup SS                        -440.5 ps, 2,843  -272.8 ps, 1,564
hold FF                         -66.6 ps, 1,097   -56.3 ps, 1,216
slew misses (SS)                1,396             997
LVS shorts                      9                 157
crossings                       passed            failed
==============================  ================  ================

4. Diagnosis
============

Crossings fails on the mend of 7ae29d4, which cleared the port readies and
enables from the synchronizers' first stages: a metastable first stage
could reach those registers, and the four partition copies could resolve
differently from the second stage. 1a2878e gates the top's readies and
enables with the synchronized reset and drives the partitions'
``port_rst_n`` pins from it, so each first stage feeds only its second,
with the same cycles at the ports (``test=reset_edges`` passes). The LVS
shorts and DRC markers lie in the strip where the router left its 1,293
violations.

5. Not checked
==============

Routing, ir, clocks, power and levels had not reported, so the run's
verdict, the top's static drop and port skew on this layout are not known
here. ``make vt-top``, flat timing and the clock slew check read this run's
netlist and were not run. The top has not been laid out from 1a2878e.
