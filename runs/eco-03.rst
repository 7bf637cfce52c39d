==================================================================
eco-03: repair of the routed partition with an incremental reroute
==================================================================

1. Run
======

``flow/scripts/eco.tcl`` of commit 4797871, copied to a scratch folder
with two changes (setup repair under ``set_case_analysis 0`` on
``scan_en``, and ``-allow_congestion`` on the incremental global route,
since that route had stopped on GRT-0232 in ``part-grt-23``), run by hand
on 6 threads on the routed partition of ``part-drt-10`` (flow of commit
075b30b). Hold margin 10 ps, setup repair on 20% of the failing endpoints,
router bounded at ten passes.

2. What the tools reported
==========================

::

  stage: 5_2_before_eco slow setup WNS -127.5 ps, TNS -4967.9 ps, hold WNS -47.2 ps
  stage: 5_2_before_eco fast setup WNS 62.6 ps, TNS 0.0 ps, hold WNS -64.3 ps
  stage: 5_2_before_eco 106 slew and 0 capacitance violations
  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  [INFO RSZ-0038] Inserted 6 buffers in 19 nets.
  [INFO RSZ-0094] Found 128 endpoints with setup violations.
  [INFO RSZ-0051] Resized 64 instances: 32 up, 0 up match, 0 down, 32 VT
  [INFO RSZ-0046] Found 3310 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2303 hold buffers.
  eco: 4305 cells new, resized or moved; 8217 nets rerouted
  Total           555969        123818           22.27%            15 / 10 / 5624
  [INFO GRT-0014] Routed nets: 32302
  [INFO DRT-0195] Start 0th optimization iteration.
      Completing 30% with 689781 violations.
      Completing 100% with 1820321 violations.

The extracted figures before the round equal sign-off's (``part-signoff-08``:
-127.5 ps setup SS, -64.3 ps hold FF, 106 slew pins). Hold repair reached
its 10 ps margin with 2,303 buffers (+3.3% area). The run was stopped by
hand after the router's first pass, 21 minutes in, at 17.1 GB.

3. Diagnosis
============

The flow's global route of the same layout reads 1,120,343 units of
resource and 533,690 of demand with no overflow; the incremental route of
this session read 555,969 and 123,818 and left 5,624 overflows. It took the
kept wires for obstructions, not for routes, and the detailed router then
laid new wires over them: its first pass counted 1,820,321 violations,
against 23,555 for the whole route of ``part-drt-10`` and 5,178 at the
same 30% point. The same pattern stopped ``eco-01`` and ``eco-02``. So
``eco.tcl`` now removes every signal wire after the repair and routes the
whole partition again, globally and in detail (``eco-04``).

4. Not checked
==============

That the detailed router lays wires over kept ones was read from the
counts, not from the markers, which the stopped run did not write.
