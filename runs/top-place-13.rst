========================================================================
top-place-13: passing bus repeaters in the channels, staging stack gap
========================================================================

1. Run
======

``make place-top`` on 5 threads in the main build folder, with the flow
files of commit 480997c: the channel repeaters of ``place.tcl``
(``band_repeater_master`` BUFx4_ASAP7_75t_R, ``band_repeater_rows`` 8) and
the staging macros ``staging_gap`` (2.16 um) apart. Then ``make cts-top``
(``top-cts-16``) on 5 threads, on the partition's clock tree views of
``part-cts-07``.

2. What the tools reported
==========================

::

  place: 2051 registers held at their pins' edges
  place: 1024 band nets repeated in 3 channels (1024 through a single-input cell held beside its north register), 1 south band registers fed otherwise
  place: 9 macros legal
  check_withdrawn: PASS, 26 files name no 256x64

``3_place.json``: 51,348 cells, 11.24% placed utilization, SLVT 6.63%,
func mode setup WNS -84.6 ps (TNS -11,316.0 ps), hold +11.8 ps; flow
constraints (``scan_en`` free) -252.1 ps. The stage took 6 min 21 s at
3.2 GB. The tree stage (``top-cts-16``, 14 min 54 s at 2.0 GB)::

  cts: slow mean register arrival 727.6 ps, partition clock tree path 278.6 ps
  cts: round 1 moved 21 clock gates
  stage: 4_cts slow setup WNS -180.6 ps, TNS -63808.2 ps, hold WNS -5.0 ps
  stage: 4_cts fast setup WNS 30.0 ps, TNS 0.0 ps, hold WNS -9.3 ps
  stage: 4_cts 61909 cells, 8450.6 um2, utilization 13.2% of the free core

==============================  ================  ================
Figure                          top-place-12      top-place-13
==============================  ================  ================
passing bus repeaters           none              3,072 in 3 channels
func setup at placement         -65.9 ps          -84.6 ps
flow setup at placement         -318.2 ps         -252.1 ps
tree stage setup SS (flow)      -145.1 ps         -180.6 ps
tree stage hold SS / FF         +2.1 / -7.4 ps    -5.0 / -9.3 ps
==============================  ================  ================

3. Diagnosis
============

Every data net between the passing bus stages now has a repeater in each
of the three channels between the partitions, as the plan places them,
and the inverter that the QN-only scan flop needs stands beside its
first-stage register. The bus no longer heads the placed or tree-stage
path lists: the worst func path at placement is
``u_return_path.dec_barrier[3]`` to ``u_err_queue.err_tag[2]``, and the
worst flow path at the tree stage is ``scan_en`` to a passing bus clock
gate's test enable, which only the flow's own constraints time (sign-off
holds ``scan_en`` constant in both modes). The output valid register is
fed through its reset gate and is left to repair.

4. Not checked
==============

The repeaters' positions after legalization, and whether any later repair
removed or moved one, were not counted; the extracted bus timing is read
at sign-off.
