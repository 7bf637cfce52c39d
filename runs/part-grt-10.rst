===========================================================
part-grt-10: lane select kept as a module through synthesis
===========================================================

1. Run
======

``tsb_xbar_select`` (the one-hot select of a column) was split out of
``tsb_xbar_column`` and marked ``keep_hierarchy``, so that synthesis maps
it apart from the AND-OR trees. The partition was synthesized again, placed
with the slices of ``part-grt-09`` and judged by global routing with two
and with twenty extra iterations.

2. What the tools reported
==========================

Synthesis: 3,015 um2 of cells against 3,309 um2 before, and the cone of the
broadcast ports fell from 17,576 cells (2,431 um2) to 14,262 cells
(2,111 um2). Placed at +117.2 ps.

Two extra iterations::

  M2              170780        106806           62.54%             7 /  1 / 11187
  M3              239932        145063           60.46%             2 /  7 / 2152
  M4              187204        138222           73.83%             6 /  2 / 16591
  M5              174538         79895           45.78%             1 /  5 / 868
  Total           772454        469986           60.84%            16 / 15 / 30798
  [INFO GRT-0018] Total wirelength: 329035 um

Twenty extra iterations::

  Total           772454        632435           81.87%            27 / 29 / 86242

3. Diagnosis
============

The west band's vertical overflow nearly vanished (3,035 in the congestion
report, from 60,774). What remained lay at the mouths of the bank channels
and over the macro rows, and the router's later iterations made it worse by
pushing wires over the macros, where M2 to M4 have no tracks. The
following runs looked for its cause (``part-grt-12``).

4. Not checked
==============

No clock tree and no timing repair; placement only.
