==================================================================
part-grt-20: hold repair after the second global route
==================================================================

1. Run
======

A scratch OpenROAD script on 4 threads, outside the build folder and with
the partition flow of commit b03c149, read the database of
``part-grt-19`` (setup and slew repair on the first route, then a whole
second route with 1,596 overflows). It estimated parasitics on that
route, opened an incremental global route, ran the flow's hold repair
(margin 10 ps, at most 10% buffers) and meant to close the incremental
route after legalization. It asks whether the hold that the second route
lost can be won back without a third whole route.

2. What the tools reported
==========================

::

  stage: trial_before_hold slow setup WNS -92.1 ps, TNS -408.2 ps, hold WNS -94.1 ps
  stage: trial_before_hold fast setup WNS 174.4 ps, TNS 0.0 ps, hold WNS -129.1 ps
  [INFO RSZ-0046] Found 2621 endpoints with hold violations.
        0 |  0 |   0 | 0 | +0.0% | -129.078 | -27506.525 | g_bank[2].u_port.first_valid_q$_SDFF_PN0_/SI
      280 |  4 |  12 | 0 | +0.9% | -103.985 |  -5426.980 | g_bank[2].u_port.first_valid_q$_SDFF_PN0_/SI
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

3. Diagnosis
============

The repair updates the incremental route after each change, and the
global router stopped the session with GRT-0232 after about 280
iterations and some 900 hold buffers, with the route's 1,596 overflows
still open. Up to then the worst endpoint did not move from -104.0 ps,
since its capture clock is the detoured leaf of ``part-grt-19``, while
the total fell from -27,506 to -5,427 ps. So an incremental route, which
did not end after repair in ``part-grt-17``, cannot carry a hold repair
either while the partition overflows. Both repairs after global routing
wait for a global route without overflow, which needs the floorplan
change named under routing in signoff/pending. Nothing was written and
the flow is unchanged.
