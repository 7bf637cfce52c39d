==============================================
flat-timing-01: flat timing of both routed levels
==============================================

1. Run
======

``make flat-timing-routed TIMING_JOBS=1`` at commit 785d13b. It reads the
extracted netlists and per-corner SPEF of the top's stopped sign-off run
(``top-signoff-01``, flow of commit 0fc8505) and of the partition's
(``part-signoff-01``), each partition copy by instance, in both modes at
the slow and fast corners. It took about nine minutes.

2. What the check reported
==========================

::

  mode     corner    setup_wns  setup_tns setup_fail   hold_wns   hold_tns  hold_fail  cross_setup   cross_hold  unannotated
  func     slow        -1596.6 -1177456.5       6073     -451.6  -205172.0       2509      -1596.6       -103.2         2553
  shift    slow          322.2        0.0          0     -451.6  -205167.5       2509       2460.4       -103.2         2553
  func     fast        -1288.4  -185542.5        997     -481.7  -350157.8       6935      -1288.4       -117.6         2553
  shift    fast          360.7        0.0          0     -481.7  -350157.8       6935       2768.6       -117.6         2553

  worst setup across the boundary, func/slow: -1596.6 ps, u_return_path.bc_data[84]$_DFF_P_/QN to u_part0/g_input[0].p0_group_q[84]$_DFF_P_/D
  worst hold across the boundary, func/slow: -103.2 ps, scan_in[40] to u_part3/g_input[3].p1_group_q[0]$_DFF_P_/SI
  FLAT_TIMING FAIL func/slow: 2553 unannotated and 44 partially annotated drivers (annotation.rpt)
  FLAT_TIMING FAIL, 114 findings

3. Diagnosis
============

- The check runs end to end on routed data and fails, as it must on this
  layout. The worst setup path is the broadcast from the top's return path
  into ``u_part0``, 400 ps worse than the top's own sign-off puts it at the
  partition pin (-1,195.9 ps), because the flat run also counts the wire
  inside the partition.
- The hold misses across the boundary come from the scan inputs of the
  partition copies (``scan_in[40]``).
- 2,553 drivers had no parasitics and 44 had part of them. Of the 2,641
  pins that the check's annotation report lists, 2,467 are the outputs of
  the clock tree's dummy loads (``clkload*``), which drive no net. 44 are
  the scan port buffers, whose nets shared their names (fixed in commit
  3eb0c90). 78 are ``seq_data`` input bits and 8 are descriptor macro
  outputs, and 44 are single pins behind ``wire*`` repeaters and partition
  flops' scan inputs. The check counts all of them as misses, although a
  dummy load's output has no net to annotate. That is a weakness of the
  check, left as it is in this pass. Whether the
  ``seq_data`` bits are unread by design was not traced in this pass.
