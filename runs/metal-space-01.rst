=====================================================================
metal-space-01: M3 gaps under 18 nm in the partition's GDS
=====================================================================

1. Run
======

The partition was built again in an empty build folder, from synthesis
to GDS and views, on the main checkout:

- ``make grt-part NUM_CORES=12`` at 95c2df8 (``part-grt-34``): synthesis,
  placement, tree and global route repeated ``part-place-09``,
  ``part-cts-11`` and ``part-grt-33`` figure for figure.
- ``make views-part NUM_CORES=12`` with the router's stock 64 passes
  (``part-drt-17``). Its first twenty passes gave the counts of
  ``part-drt-16`` one by one, down to 261; passes 11 to 20 took 5 to 12.5
  minutes each. It was stopped in its twenty-first pass after 127
  minutes, and wrote no database.
- ``make route-part NUM_CORES=14`` with twenty passes again (1487d84,
  ``part-drt-18``, 98 minutes, 16.5 GB), and ``make views-part
  NUM_CORES=12`` (``part-finish-16``, 3 minutes).
- ``make metal-space-part`` on ``build/flow/tsb_part/final/tsb_part.gds``
  of ``part-finish-16``, and ``scripts/check_metal_space.py`` by hand with
  ``--layer 20/0 --name M2.S.1`` on the same file.
- ``signoff run signoff/tsb_part.toml --only drc --seed 1 -j 3 --out
  build/signoff/part_drc_seed1`` (``part-drc-01``), and the whole run
  ``make signoff-part THREADS=6`` (``part-signoff-15``), both on
  ``part-finish-16``.

A trial ECO (``part-fix-01``) ran between the route and the fill, from a
scratch script that is not committed: it gave each of the 383 standard
cells within 0.3 um of one of the route's 261 violations three empty
sites on each side, legalized within 5 um (741 cells moved; within 3 um
the legalizer failed on 18 cells), removed the wires of the 1,608 nets of
the moved cells and of the violations, and ran the detailed router on the
database's global-route guides. Its first pass counted 26,215
violations, as the first pass of a whole route does (26,432): the router
routed every net again, not only the 1,608. It was stopped there, since
its five passes would have ended near the fifth pass of a whole route
(4,330 in ``part-drt-18``), and the stage was not added to the flow.

2. What the tools reported
==========================

::

  stage: 5_route 261 router violations
  stage: 6_final slow setup WNS -83.8 ps, TNS -1930.1 ps, hold WNS 10.6 ps
  stage: 6_final fast setup WNS 169.5 ps, TNS 0.0 ps, hold WNS -5.5 ps
  FAIL M3.S.1: 25 places with a gap under 18 nm (25 edge pairs); 476269 shapes
    of layer 30/0 in tsb_part of build/flow/tsb_part/final/tsb_part.gds,
    124.15 x 127.97 um, read whole
  FAIL M2.S.1: 6 places with a gap under 18 nm (6 edge pairs); 477493 shapes
    of layer 20/0 in tsb_part of the same file

The 25 M3 places, gap and the lengths of the facing edge parts in nm:

=====================  =====  ===========  ======================
Place (um)             Gap    Edge parts   Count at this x
=====================  =====  ===========  ======================
(6.833, 49.140)        15     34, 54       1
(22.005, 80.289)       8      18, 18       1
(22.977, 55.644)       14     18, 40.5     1
(23.032, y)            15     11, 11 or    12, at y 51.824 to
                              34, 54       84.797
(23.157, 46.734)       14     18, 40.5     1
(23.193, 84.534)       14     40.5, 18     1
(23.218, y)            3      34, 69.5     3, at y 55.890, 78.030
                                           and 85.590
(24.165, 83.259)       8      18, 18       1
(28.433, y)            15     11, 11 or    3, at y 50.220, 62.084
                              34, 54       and 63.720
(28.619, 76.410)       3      69.5, 34     1
=====================  =====  ===========  ======================

The seven places given for this layout, (22.977, 55.644), (6.832,
49.140), (23.157, 46.734), (22.005, 80.289), (23.032, 69.136), (23.193,
84.534) and (24.165, 83.259), are among them. Each of the 25 lies in the
box of one of the route's 25 M3 metal-spacing markers
(``5_route.drc.rpt``), and each such marker holds one of them. All but
(6.833, 49.140) lie at x 22 to 29 um, y 46 to 86 um, the strip of the west
band where the router left its violations. The M2 places lie at x 19 to
25 um, y 48 to 84 um; four are 8 nm line end to line end.

3. Diagnosis
============

The gaps are router violations that twenty passes leave: each is one of
the route's own M3 spacing markers, and sign-off's routing check lists
the same 25 as ``rules/Metal_Spacing/M3`` (``part-signoff-15``, 11
minutes, SIGNOFF OPEN with the figures of ``part-signoff-14``). Its drc
check does not show them. It reads 36 of the die's 169 windows of 10 um, and the flow's
KLayout deck that it runs drops an M3.S.1 marker that touches any M3 edge
under 36 nm long, so a gap at a line end, a via landing or a short jog is
not measured. At every one of the 25 places at least one of the two edge
parts that face each other is under 36 nm long; the whole edges' lengths
were not measured. With ``--seed 1`` (``part-drc-01``) the deck's judged
markers lie at x 20 to 24 um, y 44 to 85 um, among the M3 places, and
none is of M3.S.1: its items are M4.AUX.3, M4.S.1, M4.S.2, M5.S.2 and
V4.S.1-2-3, the rules of ``part-signoff-14``. The design rule manual's
rules for short edges (M3.S.2 to M3.S.5) ask for 25 to 31 nm there, more
than 18, so 18 nm is a floor at those places, not the whole rule. The
deck's M2.S.1 rule has the same filter.

More router passes were not a way out: the pass-by-pass counts of
``part-drt-17`` equal ``part-drt-16``'s, and the later passes took up to
12.5 minutes each for a few hundred violations. Moving the cells beside
the violations apart and routing their nets again did not stay
incremental (``part-fix-01``). The M3 gaps stay open with the router's
violations in the west band's strip.

4. Not checked
==============

The M3 check was not run on the top's GDS (``top-finish-12``), which
merges the partition's GDS of ``part-finish-15``, whose route had the same
counts pass by pass. Which windows the deck read with ``--seed 1`` was
not traced place by place. M2 was measured once, by
hand, and is not a make target. M4 and M5, whose spacing rules in the
deck are of another form (projection, by direction), were not measured
against the manual. The trial ECO's later passes were not run.
