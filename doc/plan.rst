=====================
Puelo-TSB design plan
=====================

1. Design
=========

Puelo-TSB writes texture sampler and image-load returns straight into the
shader core's 64 KB banked scratchpad instead of the register file. One TSB
serves each shader core. It is built on ASAP7 for a 943 ps clock at the slow
corner (SS, 0.63 V, 100 C), with about 103,000 cells and 69 SRAM macros.

The design has two levels. The partition ``tsb_part`` holds four 64-bit banks,
the write crossbar columns that feed them, read-modify-write for sub-word
stores and the load-store unit's port for each of its banks. It is hardened
once and placed four times as ``u_part0`` to ``u_part3``. Its logic never
depends on which copy it is. The top ``tsb_top`` holds everything else: the
return intake, the descriptor table, address generation, the conflict pick,
return staging and replay, the barriers, the sequencer intake, the error queue
and the passing bus, which only crosses the TSB.

What is seen at the ports, and every rule that a testbench checks, is given
in the Puelo-TSB interface specification. This plan gives the structure, the
floorplan and clocking, and the derivation of the sizes and margins. All
figures are for ``NUM_BANKS`` = 16 unless stated.

2. Units and pipeline
=====================

2.1 Units
---------

The units of each level are listed below with the floorplan region that
holds them (section 9).

=========================  =========================  =========  =============================
Module                     Instance                   Level      Region
=========================  =========================  =========  =============================
``tsb_return_path``        ``u_return_path``          top        west column: intake and D0
                                                                 at the north end, pick, D1,
                                                                 PA and broadcast drivers in
                                                                 the middle
``tsb_addr_gen`` (32)      in ``u_return_path``       top        west column, below the
                                                                 intake
``tsb_pair_match``         in ``u_return_path``       top        beside the address generators
``tsb_pick``               in ``u_return_path``       top        west column, middle
``tsb_stage_queue``        in ``u_return_path``       top        west column, middle
``tsb_credit``             in ``u_return_path``       top        west column, middle
``tsb_desc_table``         ``u_desc_table``           top        west column, north end
``tsb_seq_intake``         ``u_seq_intake``           top        west column, west edge
``tsb_barrier``            ``u_barrier``              top        west column, west edge
``tsb_err_queue``          ``u_err_queue``            top        west column, west edge
``tsb_reset_sync``         ``u_rst_sync``             top        west edge
``tsb_reset_sync``         ``u_pass_rst_sync``        top        north band
``tsb_pass_bus``           ``u_pass_bus``             top        north and south bands
``tsb_xbar_column`` (8)    ``g_bank[b].u_column_*``   partition  west band
``tsb_bank`` (4)           ``g_bank[b].u_bank``       partition  macro blocks, group channels
                                                                 and middle band
``tsb_lsu_port`` (4)       ``g_bank[b].u_port``       partition  east band
=========================  =========================  =========  =============================

The partition's broadcast registers (P0, P1 and M) are in ``tsb_part`` itself
and sit in its west band.

2.2 Return pipeline
-------------------

A return advances one stage a cycle and the pipeline never stalls. The work
of each cycle is given in section 6.1 of the interface specification. The
table below adds the unit, the register that closes the cycle and where that
register sits.

=====  ======================  ============================  ==================
Cycle  Unit                    Register at the end           Place
=====  ======================  ============================  ==================
0      intake                  D0 (data, mask, tag),         north end
                               descriptor macro read
1      ``tsb_addr_gen``,       D1 (data), AG (bank, row and  middle
       ``tsb_pair_match``      half of each lane, lane
                               pairs on one bank or word)
2      ``tsb_pick``            PA (lane metadata, grants),   middle
                               staging write of D1,
                               partition P0 (data)
3      broadcast, queue,       partition P1 (data) and M     partition west
       credits, barriers       (metadata)                    band
4      ``tsb_xbar_column``     BC (bank command, in          partition
                               ``tsb_bank``)
5      ``tsb_bank``            macro write, or read of a     macro blocks
                               partial word
6      ``tsb_bank``            merged macro write            macro blocks
=====  ======================  ============================  ==================

The data reaches the partitions one cycle ahead of its metadata. D1 drives
the broadcast data in cycle 2 while the pick decides, and PA drives the lane
metadata in cycle 3. Each broadcast wire therefore runs from a top register to
a partition register within one cycle (section 11.2).

The pick, grant and replay decision takes cycles 2 and 3. The pick leaves its
residue flag in PA, and the staging queue's tail, count, tag and mask are
updated together from PA at the end of cycle 3. A replay decision in the next
cycle reads the updated count and head, which closes the loop from the pick
through the queue back to the staging read in two cycles.

2.3 Eight-bank build
--------------------

With ``NUM_BANKS`` = 8 each partition holds two banks of eight macros, so the
macro count is unchanged. A return is taken in two passes of 16 lanes on
consecutive cycles, and the second pass reuses the first pass's descriptor
from a hold register. Row widths, macro select and ``lsu_req_row`` follow
``NUM_BANKS`` as the interface specification gives in section 3.

3. Memories
===========

3.1 Macros
----------

The design holds the 69 macros listed below. Every macro is single-port
(1RW) and is used at most once a cycle. Each sits behind a wrapper
(``tsb_sram_128x64`` or ``tsb_sram_64x256``).

=================  =====  ===================  ===================================
Macro              Count  Use                  Organisation
=================  =====  ===================  ===================================
fakeram7_128x64    64     scratchpad banks     four macros of 128 words a bank,
                                               16 in each partition
fakeram7_64x256    4      return staging       64 entries, macro q holds lanes
                                               8q to 8q+7
fakeram7_128x64    1      descriptor table     one 64-bit descriptor per tag
                                               index
=================  =====  ===================  ===================================

The address bits, instance names and placement of each macro are given in
the Puelo-TSB macro map.

3.2 Rebanking
-------------

The memory release withdrew the 256x64 macro, which the first bank plan used
at two per bank. Each bank is now built from four 128x64 macros, at the same
load latency. The set-up script makes a run-time copy of the platform without
the withdrawn macro, and a check fails the build if any netlist or library
list that the flow reads still names it. The table below compares the two
bank builds.

==========================  ==================  ==================
Item                        Two 256x64          Four 128x64
==========================  ==================  ==================
macros a bank               2                   4
macros in the banks         32                  64
macro address               row[7:0]            row[6:0]
macro select                row[8], 2 to 1      row[8:7], 4 to 1
macro area a bank (um2)     1,404               1,445
signal pins a bank          278                 552
==========================  ==================  ==================

The area is almost unchanged, but the number of macro pins that each bank
drives and reads has doubled. The write data of a bank fans out to four
macros, and the read data returns through a 4-to-1 select.

The select stays inside the fixed load latency because the load-store read
path already had a register after the macro. The stages of a read without
contention are given in section 7.2 of the interface specification. They sit
as follows.

================================  ==============================================
Stage                             Place
================================  ==============================================
port register                     ``tsb_lsu_port``, east band
bank request register             ``tsb_bank``, middle band
macro                             the macro that row[8:7] selects
macro select register             ``tsb_bank``, group channel
two output registers              ``tsb_lsu_port``, east band
================================  ==============================================

The select register takes the four macro outputs through a 4-to-1 select
steered by a copy of row[8:7] registered with the macro access. The 2-to-1
select of the old build used the same stage, so the latency is unchanged. The
macro views give 218 ps from clock to read data and 50 ps of setup and hold,
in a typical view only. Sign-off derates instances with only a typical view by
10%, which leaves about 675 ps of the cycle for the wire from the macro to the
channel, the select and the register's setup. This margin is an estimate until
the macros have slow and fast views.

4. Return flow control
======================

4.1 Credits and staging
-----------------------

The credit protocol of section 5 of the interface specification bounds the
returns that the TSB holds. A credit is owed back only when its return has no
lane left to write, so every return in the pipeline or in the staging queue
holds one credit. The number of credits therefore equals the number of
staging entries (64), and the queue can never overflow. A sender that kept
credits across a TSB reset would break this count, which is why it clears
them while ``ret_enable`` is 0.

Every return that leaves the pick writes its data into staging in cycle 2, at
the queue tail, and the tail advances only when the pick leaves a residue.
The write is made before the residue is known, so there is no path from the
pick's residue decision to the staging write pins. It costs one staging write
(four 64x256 macros) for every return, which the power analysis counts. A
conflict-free return is never read back.

Residues wait in queue order. Each entry keeps its tag and residue mask in
flip-flops (64 entries of 40 bits), an occupied flag and a flag for a return
that took the buffered descriptor, and its data in the staging macros at the
same index. The staging write address is the tail plus the push of the pass
ahead, so back-to-back residues never share an entry.

4.2 Replays
-----------

A replay takes the head entry into the pipeline at cycle 0, in a cycle with no
return at the port and no staging write due, so neither the staging port nor
the descriptor port is asked for twice in a cycle. Its data leaves staging in
cycle 0 and goes straight into D1. While a residue waits, owed credits are
held back. The sender runs out of credits and leaves the port idle, which
gives the replays their slots, so no separate replay priority is needed.

A replay uses the descriptor that its return took (interface specification,
section 4.2). It reads the write buffer when its entry's flag is set and
the descriptor memory otherwise. The buffer does not drain while a return in
cycles 1 to 3, or an occupied entry without the flag, has the buffered
index: 67 compares of seven bits against registers. The flags clear when the
buffer drains, since the memory then holds the same word.

4.3 Descriptor port throughput
------------------------------

The descriptor table is one 1RW macro. Every return and every replay reads it
in cycle 0, and a buffered descriptor write needs a cycle with no return at
the port, no replay starting and no return or residue of its index that took
the memory's word (interface specification, section 4.2).
Returns whose descriptors are already written run at one a cycle. With one new
descriptor for every return, each return costs two macro cycles, one write and
one read, so N returns take at least 2N cycles, which is 500 returns per
1,000 cycles. When all 128 descriptors were written beforehand, the first 128
returns run at one a cycle, and at most 128 + (1,000 - 128) / 2 = 564 returns
fit in the first 1,000 cycles.

A second macro or a two-port macro would remove the bound, but the required
memory set holds one 1RW 128x64 for the table. The bound is therefore part of
the specification. The workload run prints both figures, the burst rate as
``returns_per_kcycle`` and the sustained rate as
``sustained_returns_per_kcycle``.

5. Bank operations
==================

5.1 Read-modify-write
---------------------

The bank macros have no write mask, so a pass that covers only one half of a
bank word, or a load-store write without all eight byte enables, reads the
word and writes it back merged in the next cycle. The old word is taken
straight from the macro's read data through the 4-to-1 select and the byte
merge to the write data pins of the four macros of the bank. About 620 ps of
the cycle are left for this path after the derated clock-to-output and setup
of the macros (an estimate on the typical view). The group channel keeps the
wires short. The pick blocks the bank for the next pass, so the two cycles
never meet a write of the following pass.

5.2 Load-store arbitration
--------------------------

Bypass operations have priority at a bank. A load-store request is granted in
a cycle in which the crossbar holds no command for its bank and no partial
word is being merged in the next cycle. A partial load-store write reads in
its granted cycle and completes only if the following cycle is free too,
otherwise it is granted again later. ``lsu_req_ready`` is registered for the
east-edge output budget, so a port accepts a new request at most every second
cycle.

The starvation bound of section 7.3 of the interface specification follows
from the pipeline. A request accepted in cycle t that has not finished by
cycle t+8 raises ``lsu_urgent`` in cycle t+8, and the top registers it once
before the pick, which blocks the bank from cycle t+9 up to and including the
cycle in which the request finishes. A read or full write finishes in its
grant cycle, a partial write in the cycle of its merged write. A pass picked
in cycle p uses the bank in cycles p+3 and p+4 (interface specification,
section 6.1), so the last pass picked before the block (p = t+8) frees the
bank after cycle t+12. The request is then granted by cycle t+13, and a
partial write completes by cycle t+14, well inside the bound. A read granted
in cycle t+13 returns in cycle t+17.

6. Barriers and errors
======================

A barrier is decremented in cycle 3 by every granted lane of a pass, merge
losers included, so the count that the sequencer writes is simply 4 bytes
for each lane of each mask. The count reaches zero in the cycle-3 update of
the last pass. ``bar_done`` passes two registers and pulses in cycle 5 of that
pass, which lets it leave a register beside its pin at the west edge. A
barrier initialization is delayed by three cycles inside the sequencer intake
so that it meets the decrements of exactly the returns that the
specification assigns to it.

The completion rule of section 8 of the interface specification follows from
the timing of the last write. The last write of a pass reaches its macro at
the end of cycle 5, or at the end of cycle 6 for a merged partial word. A
load-store read accepted in cycle 5, the cycle of the ``bar_done`` pulse,
reaches the macro at the end of cycle 7, after both. A read accepted in cycle
4 would meet the merged write of cycle 6 and lose to it on priority, so the
rule has one cycle of margin.

Errors come from three places: the descriptor check of cycle 1, the barrier
update of cycle 3 and the sequencer intake. At most three errors enter in one
cycle, and the entry reported in a cycle leaves before the new ones enter.
Four entries therefore hold one such cycle beside an older report, and an
overflow report always finds room in the cycle after the loss.

7. Resets
=========

Each reset, its minimum length and its effect at the ports are specified in
section 10 of the interface specification. The table below gives how each is
built.

==============  ===================================  ================================
Reset           Built as                             Leaves alone
==============  ===================================  ================================
``rst_n``       ``u_rst_sync``, then the             scratchpad contents, passing bus
                synchronous reset of every top
                register that has one, one reset
                register for each partition
                (``partN_rst_n``), and each
                partition's ``port_rst_n`` pin,
                which the synchronizer's output
                drives
``pass_rst_n``  ``u_pass_rst_sync``, then the        passing bus data bits and the
                synchronous reset of both valid      rest of the TSB
                stages and ``pass_enable``
==============  ===================================  ================================

Every flip-flop has a synchronous reset or none, because the ASAP7 scan flops
have no asynchronous reset. Data registers without a reset are always
qualified by a valid bit that has one.

The minimum length of 2 cycles is derived as follows. A low pulse that lasts
two cycles contains two rising edges of ``gclk``. Only an edge close to the
start or the end of the pulse can be sampled wrongly, and the two edges cannot
both be close to an end, so at least one samples a settled 0. Call the first
edge that samples 0 E0. The synchronizer's output falls after E1 and stays
low for at least one cycle. Every top register with a reset is cleared at E2,
the partitions' reset registers fall at E2 and the partition registers are
cleared at E3. Each handshake is cleared in that one edge, because every
valid bit, credit counter and pointer has a reset. A one-cycle pulse could be
missed completely, since its only edge may resolve to 1.

Each port's ready and enable is 0 in every cycle in which the logic behind
it is in reset. ``seq_ready``, ``seq_enable``, ``ret_enable``, ``ret_credit``
and ``pass_enable`` are registers gated at the output by the synchronizer's
output, so they are 0 from the cycle that ends at E2. Each partition's
``port_rst_n`` pin takes the synchronizer's output as well and clears that
partition's load-store readies at E2, one edge before its logic.
``lsu_enable`` is registered from the synchronizer's output and the four
partition reset registers, so it is 0 from the cycle that ends at E3 and in
every cycle in which a partition is still in reset. The first stage feeds
only the second, so a metastable sample has a whole cycle to settle before
any logic sees it.

Release passes the same stages. The top leaves reset at the second edge after
the first edge that samples ``rst_n`` high, and the partitions one edge later.
The gates open one cycle before the registers behind them leave reset, so
each ready and enable rises with its logic.

``pass_rst_n`` is built the same way and needs the same 2 cycles. Because its
synchronizer holds the valid stages two cycles after the L1 releases its own
reset, an operand sent at once would be lost. ``pass_enable`` is set by the
first clock edge at which both valid stages leave reset, and tells the L1
when it may send. It is gated by the synchronizer's output, so it is 0 from
the cycle that ends at E2, in which the valid stages are cleared.

8. Clocks, modes and test
=========================

8.1 Clocks and modes
--------------------

Both clocks are defined on the port ``gclk``, one in each mode, as listed
below. There are no asynchronous crossings. ``rst_n`` and ``pass_rst_n`` are
asynchronous inputs that enter through their synchronizers.

============  =======  ========  ======================  ================
Clock         Mode     Period    Uncertainty, setup      ``scan_en``
                                 and hold
============  =======  ========  ======================  ================
``gclk``      func     943 ps    28 ps, 8 ps             0
``scan_clk``  shift    5.0 ns    28 ps, 8 ps             1
============  =======  ========  ======================  ================

Timing is signed off at the slow corner with 5% OCV, and hold at the fast
corner too. The macros, which have only a typical view, take a 10% derate.

8.2 Scan
--------

The design has full scan with 44 chains, each holding at most 800
flip-flops. After synthesis every flip-flop is swapped for its scan twin of
the same threshold voltage, and the chains are stitched after placement. The top's
ports ``scan_in`` and ``scan_out`` carry all chains. Ports 0 to 11 serve the
top's own chains and ports 12 to 43 pass straight to the partitions, eight to
each copy, in the order of section 12 of the interface specification. The
partition's scan pins are on its west edge. The table below gives the planned
chain lengths.

==========  ======  ===========  ===============  ============
Level       Chains  Flip-flops   Mean per chain   Of 800
==========  ======  ===========  ===============  ============
top         12      about 8,700  about 725        91%
partition   8       about 4,300  about 540        67%
==========  ======  ===========  ===============  ============

Chains are stitched by location. The north and south bands hold 1,025
flip-flops each, so the chains that start in a band continue into the nearest
part of the west column to keep every chain near the mean. The top has only
9% of spare chain length, so a growth of more than about 900 flip-flops at
the top breaks the 800 bound.

8.3 Clock gating
----------------

Clock gates are ICGx1 cells (LVT) instantiated through ``tsb_clock_gate``,
with the test enable on ``scan_en``, so every gate is open in shift mode.
Each wide register that loads only with a valid is gated by that valid, as
listed below.

===============================  ======================================  =========
Registers                        Enable                                  Gates
===============================  ======================================  =========
D0 data                          ``ret_valid``                           1
AG, D1, PA                       valid of the stage before               3
staging queue entries            push or keep of that entry              64
passing bus data, each stage     valid of the stage before, a gate for   16
                                 every 128 bits
P0, P1 and M in each partition   valid of the stage before, a gate for   8
                                 every eight lanes
port, BC, request, select and    acceptance, valid or grant of the       6 a bank
two output registers of a bank   stage before
===============================  ======================================  =========

A gate for each group of bits keeps the tree below each gate short and lets
the gate sit with its registers, because the enables of the north band and
the partitions' west band arrive late from pins.

The top's clock nets are routed on M6 and M7. The gated branches reach
their gates over long nets, and on M4 to M7 the global router took them
round the vertical tracks that the buses fill beside the partition column,
so that they arrived up to 330 ps later than the tree was built for, while
the ungated tree, mostly buffers on short nets, moved by 40 ps. On M6 and
M7 the hold misses at global route fell from -170 to -52 ps at the slow
corner (run top-grt-06). About 250 ps of that skew remains, because the
tree is still balanced on estimates that do not see the detours.

The late branches are few and large. At global route on M6 and M7 the
ungated tree arrives 15 ps later than at placement on average, the two
largest gates of the return path (``ag_clk``, 481 registers, and
``pa_clk``, 434) 173 and 187 ps later, and the passing bus's second stage
135 to 140 ps later; the growth lies in the trunk above those gates. A tree
built on a clock wire estimate scaled by the trunk's growth came out 200 ps
longer and worse at every corner (run top-cts-08), so the plan is to feed
those gates from earlier taps of the tree, as the macros are, rather than
to change the estimate for every clock net.

A first try of that step, outside the flow (run top-cts-09), measured every
gate's branch on a global route of the current placement: ``ag_clk`` and
``pa_clk`` grew 96 and 98 ps more than the ungated tree, six of the passing
bus's second stages about 70 ps. One move of each of the 14 late gates to
an earlier tap overshot, leaving them 8 to 73 ps early; the mean distance
of the registers' clocks from the ungated tree fell from 47 to 31 ps and
setup TNS halved, but the worst setup slack did not improve. A second
round on its own global route, with pad buffers for gates that came out
early and without the macros' own nets as taps, took the mean distance to
19 ps but left the staging entries between -39 and +119 ps and FF hold at
-147 ps: gates that share a trunk move together, and moving one shifts the
others. The step stays out of the flow until it converges.

9. Floorplan
============

9.1 Top
-------

The top is 230.3 um wide and 592.4 um tall (run top-place-12). The four
partitions stand in one column on the east side, ``u_part0`` at the north,
with their east edges 5.4 um from the core's east edge, so that each
partition's load-store pins face their top ports across a band that holds
the ports' buffers. With the partitions flush with the edge, those buffers
stood up to 50 um along the edge from their pins and each bit ran twice
along it (run top-grt-01). The top logic fills a west column. The regions
are listed below.

======================  ===============  =================================================
Region                  Size (um)        Contents
======================  ===============  =================================================
north band              124.2 x 20.1     passing bus first stage, ``pass_rst_n``
                                         synchronizer, above ``u_part0``
partition column        124.2 x 550.1    four partitions of 124.2 x 128.5 um and three
                                         12 um channels with passing bus repeaters
south band              124.2 x 20.1     passing bus second stage, below ``u_part3``
west channel            12 x 550.1       broadcast repeaters along the partitions' west
                                         edges
west column             86.5 x 590.2     top logic and its five macros
east band               5.4 x 550.1      load-store port buffers
======================  ===============  =================================================

The core is 86.5 + 12 + 124.2 + 5.4 = 228.1 um wide and
20.1 + 4 x 128.5 + 3 x 12 + 20.1 = 590.2 um tall, with a 1.08 um margin. The
plan's 510 um grew with the partition, whose outline was set for routing
(section 9.2). The figures of the top's runs up to top-grt-13 belong to the
earlier partition of 124.2 x 116.4 um and a top of 230.3 x 543.8 um.

Inside the west column the return intake and the descriptor macro sit at the
north end under the return pins, so that ``ret_tag`` reaches the macro's
address pins within its input budget. The pick, D1, PA, the staging queue,
the four staging macros and the broadcast drivers sit in the middle, level
with the channel between ``u_part1`` and ``u_part2``, so that the farthest
broadcast pin is about 250 um away. The staging macros stand in one stack
of about 33 x 187 um near the west edge, with their pins facing east to the
logic. In a 2x2 group with the pins facing an inner channel, the eastern
macros' wires had to cross those macros on M6 alone (top-grt-02). The
sequencer intake, the barriers and the error queue sit at the west edge
beside their pins, north and south of the stack.

The west column's width is set by its wires and pins, not by its cells. Its
cells take about 5,000 um2 of its 44,000 um2. The broadcast is the same for
all four partitions except ``bc_lane_sel``, so about 1,500 wires run north and
about 1,500 south of the middle, 27% of the M3, M5 and M7 tracks of the
column. The column must also hold the staging stack and give the return
pins room on the north edge (section 10).

The power grid follows the cell rows on M1 and M2 and joins them to M5
straps every 5.4 um. pdngen ends a channel's straps short of a rail that
lies within about 0.08 um of a partition's halo, and such a rail is fed
only from the channel's ends: the first rows above ``u_part2`` and
``u_part0``, 0.060 and 0.078 um above their halos, dropped 92.7 and 46.0 mV
(run top-signoff-04). The floorplan cuts those rows over the partitions'
width, so that they carry neither rail nor cells there (run top-place-11).

The passing bus enters on the north edge above the partition column and
leaves on the south edge below it. Between its two stages it runs on M7 over
the partitions, with repeaters in the 12 um channels. The 1,025 wires take
half of the 2,050 M7 tracks over the column. A repeater for each wire takes
about 390 um of cell row in each channel, three rows of its length. The rest
of the 12 um, the specification's maximum, holds the partitions' margins and
the vias from M7 down to the repeaters, spread so that each wire drops near
its own track.

Left free, the placer pulled the two stages towards each other into the
strip west of the partition column, and the inputs took six repeaters (run
top-place-04). Each passing bus register is therefore held at its own pin
before global placement, in 16 rows along the north or south edge, and only
legalization moves it. Since the cells fill only 12% of the free core, the
top is placed at a target density of 0.35, without routability-driven
global placement, which diverged once the partition's abstract obstructed
its whole outline (runs top-place-07, top-place-08a), and global routing
keeps back 30% of M2, 25% of M3 and 10% of M4 to M7 (run top-place-05).
Every buffer keeps four empty sites on each side in each legalization (``place_padding_masters`` in the top's settings),
so that the length and placement buffers of the nets into the partitions do
not stand abutted on the west column's edge: there the first global route
left 87 of its 106 congested regions and 131 overflows without the padding,
and 9 regions and 31 overflows with it (runs top-grt-29, top-grt-31).

9.2 Partition
-------------

The partition's outline is 124.2 x 128.5 um, with a 1.08 um margin to the
core on each side (run part-place-05). The plan started from the measured
cell area at 46% utilization, counted as standard-cell area over core area
less macro area, which with the final netlist gives a core of 121.7 x
101.5 um (die 123.8 x 103.7 um). Global routing on M1 to M5 did not converge
on that outline, nor on any tried down to 39%, because the band between the
macro blocks is the only horizontal path past the macros and was too low for
the wires that cross it (run part-grt-13). With a 27.8 um band, on a core
of 122.0 x 114.2 um (37.0% at the floorplan), it still left 1,675 overflows
on M2 and M4 (run part-grt-16). With a 40 um band it leaves none (run
part-grt-23), so the core is set to 122.0 x 126.4 um, which gives 31.3% at
the floorplan. The regions of the core are listed below.

======================  =============  =================================================
Region                  Size (um)      Contents
======================  =============  =================================================
west band               36.0 x 126.4   broadcast registers P0, P1 and M, column hits,
                                       lane selects, eight crossbar columns, clock,
                                       reset and scan pins
north macro block       82.0 x 43.2    bank 0 (west) and bank 1 (east), each a 2x2
                                       group of macros
south macro block       82.0 x 43.2    bank 2 (west) and bank 3 (east)
group channels          7.56 x 43.2    one a bank, between its two macro columns:
                                       read select, write data fan-out
middle band             82.0 x 40.0    bank command and request registers, arbitration,
                                       read-modify-write merge, load-store ports
east band               3.0 x 126.4    macro halo and load-store pins
======================  =============  =================================================

A 2x2 group is 16.72 + 7.56 + 16.72 = 41.0 um wide and 2 x 21.6 = 43.2 um
tall. The macro pins lie on one vertical edge of each macro, so the west
column of a group is mirrored and both columns face the channel. The two
groups of a block stand back to back where they have no pins. Everything fed
from the ``bc_*`` ports, 14,262 cells and 2,111 um2 or 70% of the cell area at
synthesis, is fenced in the west band through placement, repair and
legalization, so that the crossbar's inputs never cross the macro rows.
These cells fill 51% of the band. They are placed at a target density of
0.60, which spreads them over the whole band. At 0.85 the placer packed the
band's middle column (x 20 to 30 um) to 65-77% of its rows, and the router
left most of its violations there: 38,726 after five passes, against 2,821
at 0.60 (runs part-drt-04, part-drt-06).

The west band is cut into 32 horizontal slices, one for each bit of a lane.
Slice b takes the ``bc_data`` pins of bit b of the 32 lanes and the lane fields
of lane b on the west edge, and the P1 registers of bit b, lane by lane
across the band. Each crossbar column ANDs bit b of every lane with that
lane's select and ORs the terms, so its data wiring stays inside a slice, and
only the 256 lane selects run the band's height. The select of each column is
a module of its own through synthesis, because flat synthesis copied its
priority terms into the tree of every bit (run part-grt-09).

The macros block M1 to M4, and the partition's only horizontal layers are M2
and M4. Only the four bank commands (about 76 wires a bank) cross to the banks
from the west, and the four load-store paths (about 150 wires a bank) from the
east, all through the middle band. The load-store pins stand on the east
edge within 16 um of the core's middle, level with the band. The routed
figures are in the README's status table.

9.3 Metal layers and power
--------------------------

The layer use of each level is given below.

==========  ==============  ==============  =====================================
Level       Signal layers   Supply pins     Grid
==========  ==============  ==============  =====================================
partition   M1 to M5        M5 straps       M1 and M2 rails, M5 straps over the
                                            macros' M4 supply stripes
top         M1 to M7        M9 straps       rails, M8 and M9 for power only, M6
                                            straps joining the partitions' M5
==========  ==============  ==============  =====================================

Static IR drop is limited to 2% of the supply on each rail, shared as 0.5% in
the partition and 1.5% at the top, because the drops of the two levels add.
The top's grid carries the current of all four partitions and its own logic
over its 592.4 um height, while the partition's current spreads from M5 straps
at a 5.4 um pitch over only 130 x 110 um. Every macro is counted as active, at
1.2 mW for a 128x64 and 3.0 mW for a 64x256. This gives 19.2 mW of macro
power in each partition and 13.2 mW in the top's own macros.

10. Pins
========

The pin counts below are taken from the port lists of ``tsb_top`` and
``tsb_part`` at ``NUM_BANKS`` = 16. The track and pin pitches of the pin
layers are listed below. A pin on every second track leaves each pin a free
track beside it for its access.

=====  ============  ==========================  ==========================
Layer  Track pitch   Pins per um, every track    Pins per um, every second
=====  ============  ==========================  ==========================
M4     48 nm         20.8                        10.4
M5     48 nm         20.8                        10.4
M6     64 nm         15.6                        7.8
M7     64 nm         15.6                        7.8
=====  ============  ==========================  ==========================

The top's 5,755 pins are placed as follows, on every second track. North and
south pins use M5 and M7, and east and west pins use M4 and M6.

======  ===========================================  =====  ======  ====
Edge    Ports                                        Pins   Places  Used
======  ===========================================  =====  ======  ====
north   ``ret_*``, over the west column and its      1,067  1,795   59%
        channel (98.5 um)
north   ``pass_in_*``, ``pass_enable``,              1,027  2,395   43%
        ``pass_rst_n``, over the partitions
south   ``pass_out_*``                               1,025  2,395   43%
east    ``lsu_*``, 596 facing each partition         2,385  9,295   26%
west    ``seq_*``, ``bar_done``, ``gclk``,           251    9,295   3%
        ``rst_n``, ``scan_*``
======  ===========================================  =====  ======  ====

The partition's 2,060 pins are placed as follows, on M4 only, because M2
carries the cell rails. Two microns are kept free at each corner.

======  =========================================  =====  ======  ====
Edge    Ports                                      Pins   Places  Used
======  =========================================  =====  ======  ====
west    ``bc_*`` (1,441), ``gclk``, ``rst_n``,     1,464  2,250   65%
        ``scan_*`` (17), ``lsu_urgent`` (4)
east    ``lsu_*`` except ``lsu_urgent``            596    2,250   26%
======  =========================================  =====  ======  ====

The partition's west edge is the tightest. At every second M4 track it would
offer only 1,125 places for 1,464 pins, so its pins may stand on neighbouring
tracks. The wires that reach them run straight in on the same tracks from the
west channel, so no pin needs a jog on M4. ``lsu_urgent`` leaves on the west
edge because its reader, the pick, is in the top's west column. The pin
placement run reports the density on each edge.

The flow sets the least pin distance by level (``pin_min_distance_tracks``
in each level's settings). At the top it is three tracks, not two: with
pins allowed on every track, the pin placer packed the 1,024 return data
pins into 30 um of the north edge and the north band overflowed under them
(top-grt-04). Three tracks apart the return pins take 9.9 to 99.4 um and
the passing bus pins 99.6 to 189.6 um, and the top's global route has no
overflow (top-grt-05). The partition keeps one track, as above.

11. Timing budgets
==================

11.1 Top ports
--------------

The budgets of the top's ports are the specification's and are listed by
interface in the Puelo-TSB integration notes, section 4. Each counts from the
mean clock arrival at the port registers.

11.2 Partition ports
--------------------

The partition's budgets are derived from the top's, as listed below for the
func mode. An input budget is the time outside the partition before the pin,
and an output budget the time after it.

==========================  =======  ========  ===========================================
Ports                       Input    Output    Derivation
==========================  =======  ========  ===========================================
``bc_*``, ``rst_n``,        470 ps   none      half the period, because the top drives
``port_rst_n``                                 them from registers over up to 250 um,
                                               ``port_rst_n`` from its reset synchronizer
``lsu_*`` inputs            500 ps   none      the top's 470 ps and the 30 ps that the top
                                               keeps for its pass-through wire
``lsu_req_ready``,          none     410 ps    the top's 380 ps and the same 30 ps
``lsu_rsp_*``
``lsu_urgent``              none     470 ps    half the period, because it ends at a top
                                               register up to 250 um away
``scan_*``                  470 ps   470 ps    not used in this mode
==========================  =======  ========  ===========================================

In shift mode the partition's scan pins get 2.5 ns on each side. The top keeps
1.5 ns of it for the outside and 1 ns for the wire from its west edge to the
partition. The functional ports keep their func budgets in shift mode, so
that every port stays constrained.

11.3 Inner paths
----------------

The paths below carry the most fixed delay. The macro figures come from the
typical view with the 10% derate of sign-off, so these margins are estimates.

========================================  =====  ==========================================
Path                                      Cycle  Time left for logic and wire
========================================  =====  ==========================================
``ret_tag`` pin to descriptor macro       0      about 435 ps after the 425 ps budget and
address                                          the macro's setup
descriptor macro to AG                    1      about 675 ps after the macro's read, for
                                                 the 16-bit adds and the swizzle
bank macro to select register             t+3    about 675 ps
bank macro to merged write                6      about 620 ps
passing bus, first to second stage        any    about 915 ps, less the registers, for
                                                 about 500 um of repeated M7
========================================  =====  ==========================================

12. Size budgets
================

The planned sizes of each level are set against the first synthesis in the
table below. Measured counts come from the flat synthesis of run
top-synth-04 and of the partition run behind part-place-02, and the counts by
unit are in the runs folder (runs/units.rst).

==========================  ==================  ==================  ==================  ==================
Item                        Top, planned        Top, measured       Partition, planned  Partition,
                                                                                        measured
==========================  ==================  ==================  ==================  ==================
cells                       19,000              33,017              21,000              20,209
flip-flops                  about 8,700         8,645               about 4,300         4,393
macros                      5                   5                   16                  16
scan chains                 12 of at most 800   12 planned          8 of at most 800    8 of 550
signal pins                 5,755               5,755               2,060               2,060
SLVT share                  at most 35%         pending placement   at most 35%         9.5% (placed)
==========================  ==================  ==================  ==================  ==================

The whole TSB comes to 33,017 + 4 x 20,209 = 113,853 cells at synthesis,
11% over the requirement's estimate of about 103,000. The partition is within
4% of its plan, and almost half of its cells are in the eight crossbar
columns. The top's excess is bottom-up: the staging queue holds 64 residue
entries in flip-flops with a 64-to-1 head read (about 7,800 cells), the pair
compares and the pick take about 7,000, and the passing bus holds 2,051
flip-flops. Placement adds port buffers, repair buffers and the clock tree.

The bank count is the sizing parameter that moves size most. At 8 banks the
partition synthesizes to about 14,250 cells, which gives about 88,000 cells
in all, further from 103,000 than the 16-bank build. That build would also
halve the conflict-free rate to one return every two cycles, while the
requirement holds the conflict-free throughput of the pre-release
specification and the sign-off goal asks for 1,000 returns per 1,000 cycles.
The design therefore keeps 16 banks. The sign-off limits allow
38,000 planned cells at the top and 42,000 in the partition, and the
synthesized netlist may hold 1.5 times that.
