=========================================================
part-grt-09: broadcast pins and P1 registers by bit slice
=========================================================

1. Run
======

Global routing judged with two extra iterations on a scratch placement of
the ``tsb_part`` netlist of ``part-place-03``, with the west edge's
broadcast pins placed in 32 slices of the core's height (slice b holds
``bc_data`` bit b of every lane, then the lane fields of lane b) and the
1,024 P1 registers held in their slice, lane by lane across the west band,
during global placement. The floorplan was that of ``part-place-03``.

2. What the tools reported
==========================

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              191045        151841           79.48%             9 /  2 / 26514
  M3              262638        239078           91.03%             2 / 20 / 56311
  M4              205125        162093           79.02%             8 /  3 / 20915
  M5              192097        115654           60.21%             1 /  8 / 10992
  Total           850905        668666           78.58%            20 / 33 / 114732
  [INFO GRT-0018] Total wirelength: 468189 um

3. Diagnosis
============

In ``part-place-03`` the placer had scattered the broadcast: bit 0 of the
32 lanes lay between y = 4.6 and 101 um, and the pins of one lane spread
over 52 um of the edge. With the slices, the wire fell by 17% and M2 and M4
came under 80%, but M3 stayed at 91%, in the middle of the west band.

Of the nets that span more than 30 um of height inside the band there were
1,837 (95,000 um of height together), all between x = 10 and 22 um. They
were not the 256 lane selects that the crossbar needs but the priority
terms of the columns, which flat synthesis had merged into the AND-OR trees
of every bit, so that each bit of each column had its own copy of the
select logic. The next run keeps the select as a module of its own
(``part-grt-10``).

=============================  ===============  ===============
Figure                         part-place-03    part-grt-09
=============================  ===============  ===============
Overflow (two iterations)      137,880          114,732
Wirelength (um)                566,701          468,189
=============================  ===============  ===============

4. Not checked
==============

No clock tree and no timing repair; placement only.
