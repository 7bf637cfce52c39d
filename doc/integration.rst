===========================
Puelo-TSB integration notes
===========================

1. Design
=========

Puelo-TSB is placed once in each shader core. It is delivered as one hard
block, ``tsb_top``, 230.3 um wide and 592.4 um tall, which contains four
copies of the hardened partition ``tsb_part``. The ports, packets and
behaviour are specified in the Puelo-TSB interface specification, and the
floorplan and clocking in the Puelo-TSB design plan. These notes give what the
neighbours and the chip floorplan must provide.

2. Clocks and resets
====================

The block has one clock port, ``gclk``, and two asynchronous resets, as
listed below. There are no clock-domain crossings inside the block.

================  ===================================================================
Port              Use
================  ===================================================================
``gclk``          943 ps in function mode, 5.0 ns in scan shift mode
``rst_n``         TSB reset, active low, synchronized inside, held low for at least
                  2 cycles
``pass_rst_n``    passing bus reset, active low, synchronized inside, held low for
                  at least 2 cycles
``scan_en``       0 in function mode and 1 in shift mode, static within a mode
================  ===================================================================

Either reset may be asserted alone, at any time and for any length from the
minimum up. ``rst_n`` never touches the passing bus, and ``pass_rst_n``
touches nothing else. The scratchpad keeps its contents through a TSB reset,
except words that a write in flight was changing.

3. Reset rules for the neighbours
=================================

The block lowers an enable output for every interface, with its readies,
before the logic behind it enters reset (interface specification, section
10). Each neighbour must follow the rule listed below for its enable.

====================  =================  ==================================================
Neighbour             Enable             Rule
====================  =================  ==================================================
texture pipeline      ``ret_enable``     When it falls, discard every bypass request whose
                                         return has not been sent, including requests
                                         still in the sampler, and never send their
                                         returns. While it is 0, clear the credit count
                                         and hold ``ret_valid`` at 0. After it rises,
                                         send only on the credits that the block issues.
sequencer             ``seq_enable``     While it is 0, treat every descriptor, swizzle
                                         mode and barrier as lost. After it rises,
                                         write them again before the returns that use
                                         them.
load-store unit       ``lsu_enable``     While it is 0, drop every outstanding read,
                                         because its response is lost. Treat a write
                                         accepted in the last 17 cycles before it falls
                                         as lost, because a request waits up to 16
                                         cycles for its grant and a partial write takes
                                         one more, and the reset clears a request that
                                         has not reached its bank. The port gives no
                                         sign of which were lost.
L1 (passing bus)      ``pass_enable``    Hold ``pass_in_valid`` at 0 while it is 0. An
                                         operand may be sent in the first cycle in which
                                         it is 1.
====================  =================  ==================================================

The tensor cores need no rule, because ``pass_out_valid`` marks only operands
that leave the bus whole. A barrier that a TSB reset clears never pulses
``bar_done``.

4. Port budgets
===============

The port budgets of the function mode are listed below by interface. Each is
the time outside the block, counted from the mean clock arrival at the port
registers, with a minimum of 0 ps. Every input is driven by a
BUFx4_ASAP7_75t_R and every output drives 5 fF.

====================  ==================================  ======  ========  =========
Interface             Ports                               Edge    Input     Output
====================  ==================================  ======  ========  =========
texture return        ``ret_valid``, ``ret_data``,        north   425 ps    425 ps
                      ``ret_mask``, ``ret_tag``,
                      ``ret_credit``, ``ret_enable``
passing bus in        ``pass_in_valid``,                  north   470 ps    none
                      ``pass_in_data``
passing bus enable    ``pass_enable``                     north   none      470 ps
passing bus out       ``pass_out_valid``,                 south   none      470 ps
                      ``pass_out_data``
load-store            ``lsu_*``                           east    470 ps    380 ps
sequencer             ``seq_*``                           west    380 ps    380 ps
barrier completion    ``bar_done``                        west    none      420 ps
====================  ==================================  ======  ========  =========

``pass_enable`` has no budget of its own in the specification. It leaves a
register and takes the passing bus output budget. ``rst_n`` and
``pass_rst_n`` are asynchronous. Each feeds only its own synchronizer beside
its pin, within 400 ps, and has no hold check. In shift mode the scan ports
leave 1.5 ns of the 5 ns period to the outside on each side.

5. Pins
=======

The block's 5,755 signal pins are placed by interface on its four edges, as
listed below. The partitions stand in a column on the east side, so the
load-store pins of each bank lie beside the partition that holds the bank,
``u_part0`` (banks 0 to 3) at the north.

======  ============================================  =====  =================
Edge    Ports                                         Pins   Layers
======  ============================================  =====  =================
north   ``ret_*`` over the west 98.5 um,              2,094  M5, M7
        ``pass_in_*``, ``pass_enable`` and
        ``pass_rst_n`` over the east 131.5 um
south   ``pass_out_*`` over the east 131.5 um         1,025  M5, M7
east    ``lsu_*``                                     2,385  M4, M6
west    ``seq_*``, ``bar_done``, ``gclk``,            251    M4, M6
        ``rst_n``, ``scan_en``, ``scan_in``,
        ``scan_out``
======  ============================================  =====  =================

The passing bus crosses the block from north to south, so the L1 belongs on
the north side and the tensor cores on the south side. The texture pipeline
belongs to the north-west, the sequencer and the warp scheduler to the west,
and the load-store unit to the east.

6. Power
========

The block's supply pins are VDD and VSS straps on M9. M8 and M9 carry power
only, and signals are routed on M1 to M7, so no chip wiring may cross the
block. Static IR drop inside the block is limited to 2% of the supply on each
rail, shared as 0.5% in the partitions and 1.5% at the top. The drop of the
chip grid above the M9 pins is not part of it.

The analysis counts every macro as active. The macro power used is listed
below.

=================  =====  ============  ==========
Macro              Count  Power each    Total
=================  =====  ============  ==========
fakeram7_128x64    65     1.2 mW        78.0 mW
fakeram7_64x256    4      3.0 mW        12.0 mW
=================  =====  ============  ==========

The logic power comes from the activity of the sustained workload run.

7. Hand-off views
=================

The views listed below will be built by ``make`` from a clean checkout, for
both levels. The Liberty views are written one corner at a time, from a
constraint set without the clock port's driving cell, so that each corner's
arcs stay its own.

The partition's LEF abstract obstructs the implant layers and M1 to M5 over
its whole outline, so that the abstract of the placed partition, which the
top is placed and routed against, and that of the routed partition, which
the top is signed off against, are the same. The top routes over a
partition on M6 and M7 only.

=====================  ===========================  ==================================
View                   Levels and corners           Status
=====================  ===========================  ==================================
GDS                    ``tsb_part``                 built, with the router's
                                                    violations (part-finish-15,
                                                    again in part-finish-16)
                                                    and 25 M3 gaps under 18 nm
                                                    (metal-space-01)
GDS                    ``tsb_top``                  built, with the router's
                                                    violations (top-finish-12)
LEF abstract           ``tsb_part``                 built (part-finish-15)
LEF abstract           ``tsb_top``                  built (top-finish-12)
Liberty                ``tsb_part``, SS, TT, FF     built (part-finish-15)
Liberty                ``tsb_top``, SS, TT, FF      built (top-finish-12)
gate netlist           ``tsb_part``                 built (part-finish-15)
gate netlist           ``tsb_top``                  built (top-finish-12)
SPEF                   ``tsb_part``, each corner    built (part-finish-15)
SPEF                   ``tsb_top``, each corner     built (top-finish-12)
SDC                    both levels, func and shift  written
=====================  ===========================  ==================================

The views are built by ``make views-part`` and ``make views-top``. None is
signed off: each comes from a layout that still holds router violations.
The partition's router violations leave 25 places in its GDS where two M3
edges stand closer than 18 nm (M3.S.1), in the west band's strip; sign-off's
drc does not show them, and ``make metal-space-part`` measures them.
The partition's views (part-finish-15) come from the RTL of 7ae29d4, which
is the partition's RTL now. The top's views (top-finish-12) come from the
RTL of 1a2878e, which is the top's RTL now, and have been through a whole
sign-off run (top-signoff-14), which ends SIGNOFF OPEN. The top's view
stage writes its LEF abstract, its SPEF and its Liberty view at each
corner.

8. Scan
=======

The block has 44 scan chains of at most 800 flip-flops, on ``scan_in`` and
``scan_out``. Chains 0 to 11 are the top's own, and chain 12 + 8p + j is chain
j of partition ``u_part<p>``. Shift runs at 5 ns with ``scan_en`` at 1, which
also holds every clock gate open.
