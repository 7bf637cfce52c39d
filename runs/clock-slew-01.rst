=====================================================
clock-slew-01: clock-pin slew of both routed levels
=====================================================

1. Run
======

``make clock-slew-routed TIMING_JOBS=1`` at commit 785d13b, on the same
netlists and SPEF as ``flat-timing-01`` (the top of ``top-signoff-01`` and
the partition of ``part-signoff-01``), in both modes at the three corners,
against the typical-corner limit of 60 ps that the SDC sets. The target's
second step, the partition alone, did not run because the first failed;
the partition alone was checked in ``part-signoff-01``.

2. What the check reported
==========================

::

  mode     corner     limit   sinks    tree  worst_sink  worst_tree   over  worst pin
  func     slow           -   26569   12845       512.7       712.0      0  u_part1/clkbuf_0_gclk/A
  func     fast           -   26569   12845       466.1       698.1      0  u_part1/clkbuf_0_gclk/A
  func     typical     60.0   26569   12845       482.5       701.2    580  u_part1/clkbuf_0_gclk/A
  shift    typical     60.0   26569   12845       482.5       701.2    580  u_part1/clkbuf_0_gclk/A
  CLOCK_SLEW FAIL, 114 findings

3. Diagnosis
============

580 tree and sink pins are over 60 ps at the typical corner. The worst is
the root buffer of ``u_part1``'s tree (701 ps), fed by a top clock net
routed through the congested first pass of ``top-drt-02``. The passing
bus's clock gates are among the worst sinks (274 ps). The SPEF warnings
and unannotated drivers are those of ``flat-timing-01``.
