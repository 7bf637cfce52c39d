=========================================================================
top-drt-12: the padded top of 1a2878e routed in detail, filled and viewed
=========================================================================

1. Run
======

``make route-top`` on 14 threads, alone on the machine, then ``make
finish-top views-top`` on 14 threads (``top-finish-12``), in the worktree
at 6299745 and the build folder of ``top-grt-32``, whose global routes the
route reads; the finish merges the partition's GDS of ``part-finish-15``.
The flow is that of d41357a (buffer padding in the top's settings), the RTL
that of 1a2878e. The route bounds the router at twelve passes.

2. What the tools reported
==========================

::

  [INFO DRT-0267] cpu time = 27:06:25, elapsed time = 02:38:52, memory = 30120.18 (MB), peak = 42416.02 (MB)
  stage: 5_route 326 router violations
  stage: 6_final slow setup WNS -358.7 ps, TNS -152421.3 ps, hold WNS -51.5 ps
  stage: 6_final fast setup WNS 23.2 ps, TNS 0.0 ps, hold WNS -92.9 ps
  stage: 6_final 71446 cells, 11194.7 um2, utilization 17.4% of the free core

The router's count after each pass was 39,230, 15,183, 15,320, 3,591,
1,981, 1,420, 1,225, 1,058, 973, 885, 419 and 326; the first three passes
took 35, 43 and 23 minutes. Of the 326 left, 138 are end-of-line
keep-outs, 88 shorts, 48 metal spacing, 32 end-of-line spacing and 18 cut
spacing; 120 lie on M2, 79 on M3 and 63 on M4. 294 lie at x 84 to 97 um
and y 308 to 421 um, on the west column's edge beside the partitions (229
of them at x 88 to 92 um), and 32 at x 36 to 40 um. Finish took 7 minutes
and the three views 13.2.

The worst path in the flow's extraction is the return path's pick, from
``u_return_path.ag_bank[77]`` into ``bc_lane_sel[127]``, -358.7 ps at the
slow corner: its launch register is clocked at 806.0 ps and its capture
register at 611.7 ps. The next, -334.0 ps, is ``u_return_path.bc_valid``
(clocked at 912.4 ps) through six buffers into ``u_part3``.

==============================  ================  ================
Figure                          top-drt-11        top-drt-12
==============================  ================  ================
RTL                             7ae29d4, 4e38a27  1a2878e
global route                    top-grt-27        top-grt-32
overflows left to the router    466               298
router passes, violations left  12, 1,293         12, 326
router time / peak memory       192 min, 42.1 GB  159 min, 42.4 GB
flow extraction setup SS        -272.8 ps         -358.7 ps
flow extraction TNS SS          -150.7 ns         -152.4 ns
flow extraction hold SS / FF    -15.9 / -32.0     -51.5 / -92.9
fast corner setup               -59.8 ps          +23.2 ps
cells                           71,293            71,446
==============================  ================  ================

The SLVT share of the final netlist, by ``scripts/check_vt.py --max-slvt-pct
35`` on the finish stage's ``6_final.v``: 5,083 of 71,446 cells, 7.1%
(PASS). The check was run on that file directly, not through ``make
vt-top``, which reads the netlist that the sign-off run writes; no sign-off
run has been made on this layout.

3. Diagnosis
============

The padding cut the router's violations from 1,293 to 326, and 294 of them
still lie on the west column's edge, where the global route left its
congested regions. Timing is worse than on the layout of 4e38a27, and both
worst paths start at registers of the return path that are clocked late:
``ag_bank[77]`` 194 ps after its capture register, and ``bc_valid`` at
912.4 ps, 288 ps after the tree stage's mean register arrival of 624.9 ps
(``top-cts-28``); at global route the same pick's launch was 216 ps late
(``top-grt-32``). The repair after global routing ran on placement
estimates, on which those endpoints were not the worst, and nothing
repairs after the detailed route. Hold at FF is -92.9 ps, against -90.1
ps at global route.

4. Not checked
==============

No sign-off run has been made on this layout, so its routing, DRC, LVS,
timing, clock, drop and crossing figures are not known. Why the return
path's registers are clocked so late on the routed tree was not traced.
