==================================================================
top-grt-08: repair after global routing with 80 overflows
==================================================================

1. Run
======

``make grt-top`` in the main build folder with the flow files of commit
6045c58, on 4 threads, from the tree of ``top-cts-07``. The stage was
allowed to repair with up to 200 overflows (``GRT_REPAIR_OVERFLOW_LIMIT``).

2. What the tools reported
==========================

::

  route: global route overflow 80 (limit 40000)
  stage: 5_1_before_repair slow setup WNS -438.2 ps, TNS -114537.0 ps, hold WNS -55.8 ps
  stage: 5_1_before_repair fast setup WNS -208.6 ps, TNS -616.5 ps, hold WNS -109.0 ps
  route: repair with 80 overflows (limit 200)
      final |      10 |    1973 |      210 |     33 |   175 |    +0.1% | -367.504 |  -104189.7 |   -44014.8 |    957 | u_pass_bus.gen_group\[5\].u_stage2_gate.u_icg/SE
  [WARNING RSZ-0062] Unable to repair all setup violations.
  [INFO RSZ-0046] Found 3953 endpoints with hold violations.
        890 |       0 |      19 |            0 |    +0.2% | -64.160 | -7163.021 | u_return_path.ag_half[2]$_DFF_P_/SI

Setup repair ran from about 14:33 to 15:15 and left 957 of 1,169
violating endpoints. Hold repair then inserted no buffer and only resized;
it was stopped at 15:51 after 890 iterations.

3. Diagnosis
============

The worst setup endpoint is a clock gate's test enable, fed by
``scan_en``, which the flow leaves free so that shift paths get repaired;
sign-off holds it constant in both modes, so that figure is the flow's
alone. The tree stage had already inserted 14,137 hold buffers, more than
the share that ``repair_timing -hold -max_buffer_percent 10`` allows here,
so hold repair could only resize, one endpoint at a time. The stage would
not have ended within the session, and the top's repair limit went back to
none (commit 9c1a4bd). Two causes stand in the way: the gated branches
that arrive late at global route (``top-cts-08``), and the scan enable's
paths to the clock gates in the flow's own constraints.
