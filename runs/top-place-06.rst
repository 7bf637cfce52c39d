==============================================================
top-place-06: staging stack at the west edge, bus valid in the bands
==============================================================

1. Run
======

``make place-top`` with the flow files of commit 3eb0c90, on 4 threads, in
a second build folder beside the main one. Three changes against
``top-place-05``:

- The four staging macros stand in one stack at x 5.7 um, y 178.3 to
  365.5 um, mirrored so that every pin faces east, in place of the 2x2
  group whose eastern pair faced west.
- The passing bus's ``stage1_valid`` and ``enable`` registers are held
  under the north pins, ``out_valid`` over the south pins.
- Each scan port buffer is named apart from its output net.

2. What the tools reported
==========================

::

  macros: u_return_path.u_stage_queue.g_macro\[0\].u_sram.u_macro at 5.724 178.290 MY
  macros: u_return_path.u_stage_queue.g_macro\[3\].u_sram.u_macro at 5.724 318.690 MY
  place: 2051 registers held at their pins' edges
  scan_stitch: 8716 flops in 12 chains of up to 727
  report: flow setup WNS -223.6 ps, TNS -38884.2 ps, hold WNS 8.8 ps
  report: 49746 cells, 6991.0 um2, utilization 11.8% of the free core, SLVT 6.8%

======================  ==============  ==============
Figure                  top-place-05    top-place-06
======================  ==============  ==============
setup WNS (flow)        -291.5 ps       -223.6 ps
setup TNS (flow)        -8,769.0 ps     -38,884.2 ps
hold WNS                7.5 ps          8.8 ps
cells                   50,624          49,746
registers held in band  2,048           2,051
======================  ==============  ==============

3. Diagnosis
============

The worst path is still the return path's barrier decrement to the error
queue (``dec_barrier`` to ``u_err_queue.overflow``), 35 ps shorter. The
total grew fourfold. The stack now takes the west edge from y 178 to
365 um, where the sequencer intake, barriers and error queue had sat by
their pins; where each of them went, and whether that explains the total,
was not checked in this pass. The placed
database was not judged by a separate global route; the clock tree stage
followed at once (``top-cts-03``), and its global route is the judge.
