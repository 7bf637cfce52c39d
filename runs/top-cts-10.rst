==================================================================
top-cts-10: hold repair with delay cells alone (stopped)
==================================================================

1. Run
======

``make cts-top`` (8 threads) in the main build folder with the flow of
commit 4777117, from the placement of ``top-place-11``. The tree is
built as in ``top-cts-07``; the hold repair after it may now use the
HB1xp67 to HB4xp67 delay cells, which the platform's list of barred
cells otherwise holds back. The pipeline was stopped once the stage had
ended and its global route had started.

2. What the tools reported
==========================

::

  [INFO RSZ-0046] Found 5317 endpoints with hold violations.
          0 | 0 |   0 | 0 | +0.0% | -130.144 | -111996.789 | u_pass_bus.stage1_valid$_SDFF_PN0_/SI
      final | 0 | 100 | 0 | +0.9% |  -56.392 |    -103.678 | u_seq_intake.error_pipe_type[3]$_DFF_P_/D
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  stage: 4_cts slow setup WNS -113.4 ps, TNS -11986.2 ps, hold WNS -52.2 ps
  stage: 4_cts fast setup WNS 103.5 ps, TNS 0.0 ps, hold WNS -39.5 ps
  stage: 4_cts 57907 cells, 8009.1 um2, utilization 13.5% of the free core

RSZ-0032 counts only the last pass's buffers (100); the stage's cell
count fell by 7,890 against ``top-cts-07``.

3. Diagnosis
============

The hold repair picks one cell, the one with the most delay for its area
at every corner, and here that is HB4xp67 (RVT). It inserts that cell
only where the endpoint's setup slack exceeds the cell's delay, so a few
endpoints with little setup slack, such as
``u_seq_intake.error_pipe_type[3]``, kept their misses, while
``top-cts-07`` had mended them with BUFx2. The flow now runs a second
hold repair with the delay cells barred again (commit ca964f2), which is
``top-cts-11``.
