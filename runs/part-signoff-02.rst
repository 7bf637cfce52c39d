==============================================================
part-signoff-02: partition sign-off with the scan port names fixed
==============================================================

1. Run
======

Commit 3eb0c90 names each scan port buffer ``<net>_buf``. Placing and
routing the partition again with it was started in a second build folder
(place, clock tree, global route), and its detailed route repeated
``part-drt-02`` pass for pass (63,637, 46,566, 48,419, 41,447 and 38,726
violations after passes 0 to 4) before it was stopped: at 28 minutes a
pass it would not have ended in this session. The routed database of
``part-signoff-01`` was then given the new names by a scratch odb script
outside the repository (``dbInst rename`` on the eight buffers whose name
equals a net's, ``scan_port_scan_in_0_`` to ``scan_port_scan_in_0__buf``
and so on), written over ``build/flow/tsb_part/final/tsb_part.odb``, and
signed off whole in both modes: ``signoff run signoff/tsb_part.toml -j 8``,
first with ``--out build/signoff/tsb_part_renamed`` and then, with the
pending rows brought up to date, with ``--record --out
build/signoff/tsb_part``. The GDS is that of ``part-signoff-01``, since the
names do not reach it. A clean ``make signoff`` builds the same names from
the flow itself.

2. What sign-off reported
=========================

::

  SIGNOFF FAIL tsb_part (not signed off): 13 passed; failed: gatesim, equiv,
  rtl, structure, crossings, power, parasitics, record; open: routing, ir,
  drc, lvs, slack, clocks, electrical

The second run, with those rows gone, ended::

  SIGNOFF OPEN tsb_part (not signed off): 20 passed; open: routing, ir, drc,
  lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

It rewrote ``runs/signoff.csv``. In the first run the seven checks that had
stopped on the names ran and passed, and each failed only on its pending
row:

::

  FAIL  equiv        6 of 7 items passed, 53 s
          fail pending/*: nothing fails under the pending row tsb_part:equiv: remove the row
  FAIL  gatesim      2 of 3 items passed, 411 s
          fail pending/*: nothing fails under the pending row tsb_part:gatesim: remove the row

====================  ==============================  ==============================
Check                 part-signoff-01                 part-signoff-02
====================  ==============================  ==============================
gatesim, equiv, rtl,  yosys refuses the netlist       pass
structure, crossings
parasitics            8 scan port nets missing        pass
power                 yosys refuses the netlist       pass, 74.6 mW (67.1 mW macros)
ir                    yosys refuses the netlist       0.535% VDD, 0.539% VSS (0.5%)
hold, worst           -97.2 ps SS at ``scan_in[4]``   -42.7 ps FF, inside the input
                                                      groups (``p1_group_q``)
setup, worst          -571.4 ps SS                    -571.4 ps SS
====================  ==============================  ==============================

The other open checks read as in ``part-signoff-01``: 28,773 routing
violations by sign-off's count, DRC (1,528 markers), 230 LVS shorts, slew
at 907 pins, port skew 55.6 ps.

3. Diagnosis
============

- The name fix is right: no check is stopped by the netlist any more.
- The hold miss at ``scan_in[4]`` was an artefact of the unannotated scan
  port nets. The hold left is between input group registers on the scan
  path (``g_input[2].p1_group_q[140]`` to ``g_input[3].p1_group_q[12]/SI``),
  which repair after routing has not touched.
- The static drop is 0.04 points over its 0.5% share, worst at a macro
  clock buffer and a hold buffer. It was not looked into further.
- This run stands on a database renamed outside the flow. The flow's own
  rerun with commit 3eb0c90 is the next step, together with a route that
  converges.
