=====================================================
part-grt-11: crossbar first gates held in their slice
=====================================================

1. Run
======

As ``part-grt-10`` on a floorplan of aspect 1.10 with a 6 um east band,
once with only the P1 registers held (run A) and once with every gate fed
only by the P1 registers of one slice held beside them at the mean x of its
registers (run B: the 1,024 QN inverters and the 4,096 first AO gates).

2. What the tools reported
==========================

===============================  ===============  ===============
Figure                           Run A            Run B
===============================  ===============  ===============
Placed setup WNS (ps)            +136.8           +90.9
Overflow (two iterations)        23,224           52,170
M2 / M4 overflow                 9,348 / 9,907    18,984 / 23,531
===============================  ===============  ===============

3. Diagnosis
============

Held at their lanes, the first gates forced every OR tree to cross its
slice, and a column of horizontal overflow of about 1,200 a bin ran the
whole height of the band at x = 8 to 16 um. Only the registers are held in
the flow.
