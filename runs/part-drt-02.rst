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
10                     ..PASS10..
========  ===========  ===========

A pass took 7.5 to 10 minutes; the whole stage took ..TIME...

3. Diagnosis
============

The count falls by 3 to 4% a pass at the end, so the router alone will not
clear the partition; the overflow that global routing hands over lies at
the macro blocks' edges (``part-grt-14``). The routed database goes on to
fill, GDS, views and the whole sign-off run with these violations, which
sign-off counts in its own DRC.
