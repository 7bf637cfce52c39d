=====================================================================
flat-timing-07: flat timing and clock-pin slew of the taller top
=====================================================================

1. Run
======

``make flat-timing-routed`` (flat-timing-07) and ``make clock-slew`` with
the same netlists and parasitics (clock-slew-14), on the extracted top of
``top-signoff-09`` and the partition's whole run ``part-signoff-08``: both
netlists, each partition copy annotated from the partition's SPEF, the
slow and fast corners (typical for clock slew), both modes. 4.7 minutes.

2. What the tools reported
==========================

::

  FLAT_TIMING FAIL setup func/slow: WNS -623.8 ps, TNS -458872.0 ps, 3635 failing endpoints
  FLAT_TIMING FAIL hold func/slow: WNS -187.9 ps, TNS -128116.0 ps, 1557 failing endpoints
  FLAT_TIMING FAIL setup func/fast: WNS -195.1 ps, TNS -19203.9 ps, 365 failing endpoints
  FLAT_TIMING FAIL hold func/fast: WNS -249.5 ps, TNS -392922.1 ps, 7403 failing endpoints
  FLAT_TIMING FAIL setup func/slow: across the boundary -340.9 ps from u_return_path.bc_lane_row[124]$_DFF_P_/QN to u_part3/g_input[1].row_group_q[52]$_DFF_P_/D
  FLAT_TIMING FAIL hold func/fast: across the boundary -123.2 ps from u_return_path.bc_lane_row[286]$_DFF_P_/QN to u_part1/g_input[3].row_group_q[70]$_DFF_P_/D
  FLAT_TIMING FAIL func/slow: 90 unannotated and 0 partially annotated drivers (annotation.rpt)
  FLAT_TIMING FAIL, 70 findings
  CLOCK_SLEW FAIL func/typical: u_part1/clkbuf_0_gclk/A (BUFx12_ASAP7_75t_L, tree) slew 718.1 ps over 60.0 ps
  CLOCK_SLEW FAIL func/typical: 368 more pins over 60.0 ps
  CLOCK_SLEW FAIL, 48 findings

The check lists 18 clock pins and 368 more over 60 ps at the typical
corner, 386 in all (286 on the earlier outline, clock-slew-10).

3. Diagnosis
============

The flat figures equal the top's own run where the worst paths lie inside
the top (setup -623.8 ps SS, hold -249.5 ps FF). Across the boundary the
broadcast registers of ``u_return_path`` miss setup into the partitions
by up to 340.9 ps at SS (-582.3 ps on the earlier outline) and hold by up
to 123.2 ps at FF (-44.9 ps). The worst clock slew is at each partition's
clock root, driven by the top's unrepaired clock wire. None of it was
repaired, since the top's global route skipped its repair.

4. Not checked
==============

The partition in this run is that of ``part-drt-10``, not the repaired one
of ``part-drt-11``, since the top's views and sign-off run were made with
it. The 90 unannotated drivers were not traced beyond the count; on the
earlier outline 86 were inputs that no packet reads and descriptor macro
outputs that drive no load (flat-timing-06).
