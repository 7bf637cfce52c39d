===============================================================
top-place-05: passing bus in its bands, load-store band, spread
===============================================================

1. Run
======

``make place-top`` at commit 105bcb6 on 4 threads, with four changes against
``top-place-04``, each from a cause read in ``top-grt-01`` or ``top-
place-04``:

- The partition column stands 5.4 um west of the core's east edge
  (``partition_east_band``), so the 2,384 load-store port buffers have a band
  beside their pins.
- Each passing bus register is held at its pin before global placement
  (``band_pin`` in the top's settings, the band-register block of
  ``place.tcl``): the first stage in 16 rows under the north pins, the second
  over the south pins.
- The target density fell from 0.60 to 0.35, since the cells fill 12% of the
  free core and the overflow came from wiring packed at 60% in the middle of
  the west column.
- Global placement is routability-driven.

The stage took about 26 minutes with the floorplan, most of it in 26
routability iterations of global placement.

2. What the tools reported
==========================

::

  macros: u_part0 at 99.576 406.260
  place: 2048 registers held at their pins' edges
  [INFO GPL-0041] Total routing overflow: 2217.9123     (routability iteration 26)
  scan_stitch: 8716 flops in 12 chains of up to 727
  report: func setup WNS -291.5 ps, TNS -8769.0 ps, hold WNS 7.5 ps
  report: 50624 cells, 7072.1 um2, utilization 12.0% of the free core, SLVT 6.7%

The passing bus inputs now pass (``pass_in_data[71]`` +7.5 ps, against
-88.7 ps in ``top-place-04``). The worst paths run from
``u_return_path.dec_barrier[1]`` to ``u_err_queue.cand[*]``: 1,170 ps, of
which about 430 ps is placement buffers on wires, since the spread placed
the error queue further from the return path. Placement runs
``repair_design`` only; the paths are left to the repair after the clock
tree.

3. Global route judged on the placed database
=============================================

The placed database was routed globally in a scratch session (the flow's
layers M2 to M7, clock rules dropped, congestion allowed). Overflow:

==========  ===============  =================  =================
Layer       top-grt-01 [1]_  0.25 all, 2 iter.  adjusted, 10 iter.
==========  ===============  =================  =================
M2          21,361           7,418              2,966
M3          186,850          90,483             2,742
M4          36,624           17,817             10,985
M5          143,775          64,769             3,915
M6          36,309           12,634             4,948
M7          143,031          43,908             2,245
Total       567,950          237,029            27,801
==========  ===============  =================  =================

.. [1] the clock tree database of the earlier placement, for reference.

"Adjusted" keeps back 30% of M2, 25% of M3 and 10% of M4 to M7, against 25%
on every layer. On the placed database with 0.25 everywhere, the nets in the
congested gcells over ``u_part1`` were the broadcast's buffered nets, each
reaching three partitions' west-edge pins, and the passing bus repeater
chains over the partitions on M7. After adjustment, most of the overflow
left lies at y = 280 to 320 um, x = 40 to 99 um, round the staging macros'
north end, and is horizontal (M4).

A trial with the core 36 um wider (264.2 um) was placed in a scratch folder
but its global route was not judged, so it decided nothing.

4. Decision
===========

The top's back end takes this placement, with the adjusted layers and ten
global-route iterations (``flow/backend_top.mk``).
