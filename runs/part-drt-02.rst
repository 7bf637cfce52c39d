==================================================
part-drt-02: the partition's bounded detailed route
==================================================

1. Run
======

``make route-part`` on 11 threads, from the global routes of
``part-grt-14`` (5,418 overflows), with the router bounded to eleven passes
(``PART_DRT_END_ITER`` 10). The run started at commit d3b02c7. During it,
``place.tcl`` gained the top's band-register block and ``route.tcl`` the
per-level layer adjustments and iteration count (commit 105bcb6). Neither
is entered with the partition's settings (no ``band_pin``, no
``GRT_ADJUSTMENTS``, ``GRT_ITERATIONS`` defaulting to the 30 that
``part-grt-14`` ran), so the partition's stages were not rerun; their
stamps in the build folder were moved to the new content keys by hand.

2. What the tools reported
==========================

========  ===========  ===========
Pass      part-drt-01  part-drt-02
========  ===========  ===========
0         57,880       63,637
1         46,284       46,566
2         48,239       48,419
3                      41,447
4         38,715       38,726
5                      36,686
6                      35,300
7                      34,253
8                      33,090
9         31,452       31,492
10                     28,540
========  ===========  ===========

A pass took 7.5 to 10 minutes alone; passes 9 and 10 took about 40 and 60
minutes beside CI and the top's router. The stage wrote its database at
19:43, 4 h 50 min after it started, and printed::

  stage: 5_route 25554 router violations
  stage: 5_route slow setup WNS -533.4 ps, TNS -35737.4 ps, hold WNS -33.1 ps
  stage: 5_route fast setup WNS -70.8 ps, TNS -428.8 ps, hold WNS -48.1 ps

(slack on global-route estimates, before extraction). The stage's count
read the router's marker report, which holds at most 10,000 markers of
each type. The router itself printed 28,540, which the table gives
(``top-drt-02`` found the cap). After its last
command the tool then stopped with ``invalid command name
"-drc_report_iter_step"``: ``route.tcl`` had been edited during the run
(commit 105bcb6), and OpenROAD went on reading the new file at the old
offset. Every command of the stage had run and the database was written,
so the stage's stamp was set by hand rather than routing again.

3. Diagnosis
============

The count fell by 3 to 5% a pass from pass 4 to pass 9 and by 19% in the
last, so eleven passes leave the partition far from clean; the overflow that global routing hands over lies at
the macro blocks' edges (``part-grt-14``). The routed database goes on to
fill, GDS, views and the whole sign-off run with these violations, which
sign-off counts in its own DRC.
