==============================================================
eco-04: repair of the routed partition with a whole new route
==============================================================

1. Run
======

A scratch version of ``flow/scripts/eco.tcl`` (not committed) on the
routed partition of ``part-drt-10`` (flow of commit 075b30b), 12 threads.
It repaired as ``eco-03`` did, on the extracted parasitics (hold margin
10 ps, setup on 20% of the failing endpoints, ``scan_en`` held low for
setup), legalized only the new and resized cells, then removed the wires
and guides of every signal net and routed the whole partition globally
again, with the layers and adjustments of ``route.tcl``. The detailed
route was to follow; the run was stopped before it.

2. What the tools reported
==========================

::

  stage: 5_2_before_eco fast setup WNS 62.6 ps, TNS 0.0 ps, hold WNS -64.3 ps
  [INFO RSZ-0032] Inserted 2303 hold buffers.
  stage: 5_2_repaired slow setup WNS 1.1 ps, TNS 0.0 ps, hold WNS 10.1 ps
  stage: 5_2_repaired fast setup WNS 108.4 ps, TNS 0.0 ps, hold WNS 10.0 ps
  eco: 4305 cells new, resized or moved
  eco: wires of 28035 nets removed
  Total          1120345        578191           51.61%             5 /  2 / 102
  stage: 5_2_global_route slow setup WNS -217.0 ps, TNS -5220.3 ps, hold WNS -44.1 ps
  stage: 5_2_global_route fast setup WNS 58.2 ps, TNS 0.0 ps, hold WNS -59.0 ps

The resource count is again the flow's (1,120,345 against 1,120,343),
so removing the wires cured the half resource of ``eco-03``.

3. Diagnosis
============

The repair reached +10 ps of hold at both corners on the routed layout,
and the new global route took it back to -44.1 ps SS and -59.0 ps FF, and
setup from -127.5 ps to -217.0 ps SS. The first global route of this
layout had read -42.9 and -76.3 ps of hold (``part-drt-10``), so a new
route moves hold by as much as the repair mends: the clock nets take other
paths at each route, as the whole second route after repair showed at
global route (``part-grt-23``, a leaf 156 ps late). A repair is therefore
kept only with the routes it was sized against. The detailed route (about
100 minutes) was not started, and ``eco.tcl`` stays out of the flow with
its header as before.

4. Not checked
==============

Which clock nets moved between the two routes was not traced.
