# Puelo-TSB

Puelo-TSB is the texture-to-shared-memory bypass unit of a GPU shader core. It
takes sampler and image-load returns (32 lanes of 32 bits, a lane mask and a
tag, under credit flow control) and writes them straight into the core's 64 KB
banked scratchpad, with per-lane address generation for linear and 2D-tiled
layouts, an XOR bank swizzle, conflict pick and replay through a staging
queue, 16 completion barriers and one load-store port per bank. It is built on
ASAP7 after the memory release that withdrew the 256x64 macro: each of the 16
banks is now four 128x64 macros at the same load latency. The design has two
levels, the partition `tsb_part` (four banks, their crossbar columns and
load-store ports, placed four times) and the top `tsb_top`, with 69 SRAMs in
all, at 943 ps (1.06 GHz) at SS 0.63 V 100 C.

![tsb_part from the RTL of 7ae29d4, routed in twenty passes (261 router violations left, 247 of them in the west band's strip) and filled (part-drt-16, part-finish-15)](runs/img/tsb_part_route.png)

![tsb_top from the RTL of 1a2878e with padded buffers, routed in twelve passes (326 router violations left, 294 of them on the west column's edge) and filled with the partition of part-finish-15 (top-drt-12, top-finish-12)](runs/img/tsb_top_route.png)

![tsb_top placed from the RTL of 1a2878e with padded buffers, with BUFx12f passing bus repeaters in the three channels and under the north band (top-place-20)](runs/img/tsb_top_place.png)

![tsb_part placed from the RTL of 7ae29d4 (part-place-09)](runs/img/tsb_part_place.png)

## Status

The design is not signed off. Both levels are synthesized at full size, the
testbench and its mutants pass at both levels, and line and branch coverage
is measured in CI.

Three faults were mended after the layouts of the previous revision, and
the design was laid out again from synthesis in an empty build folder, once
and with no other change:

- A replay read its descriptor by index when it started, so a write of the
  same index with the other generation, accepted after the return, sent the
  return's replays to the new request's words and barrier, and the old
  barrier never completed. The descriptor write buffer now waits while a
  return in cycles 1 to 3 or a waiting residue of its index took the
  memory's word, and each residue records whether its return took the
  buffer (4e38a27). `test=rewrite` fails on de42545 and passes now, at 16
  and 8 banks.
- The port readies and enables fell one edge after the logic behind them
  entered reset, so a packet, a load-store write or an operand could be
  taken at the edge that cleared it. They are now 0 from the cycle before
  that edge. `test=reset_edges` fails on de42545 and passes now, at 16 and 8
  banks. The mend laid out in this revision (7ae29d4) took them from the
  reset synchronizers' first stages, which the top's whole sign-off run
  failed as a reset crossing (top-signoff-13). Since 1a2878e each first
  stage feeds only its second, the top's readies and enables are gated by
  the synchronized reset, and each partition's `port_rst_n` pin takes the
  synchronized reset and clears its load-store readies one edge ahead of its
  logic. The top of 1a2878e is routed and filled (top-finish-12) but not
  signed off; the partition's RTL is
  unchanged by it.
- Every flow stage but the top's tree estimated clock wires at M5, so the
  top's one repair after global routing timed its M6 and M7 tree at M5.
  load.tcl and load_corners.tcl now estimate each level's clock wires on its
  `CLOCK_WIRE_LAYER` (M5 for the partition, M6 for the top; 7ae29d4).
  top-grt-27 and top-grt-28 compare the repair with both estimates on one
  tree.

The partition from this RTL is placed (part-place-09, +109.2 ps, 21,316
cells), given its tree (part-cts-11, +46.4 ps SS, hold met) and globally
routed (part-grt-33). Its two repair rounds leave setup at -67.4 ps SS on
the crossbar's select paths into the bank registers, hold at -13.2 ps FF,
and 14 overflows in the west band's strip (0 before them). It was routed in
detail as it stood, since the layout is made once. The router left 261
violations after twenty passes, 247 of them in the strip of the west band at
x 15 to 30 um (part-drt-16; 400 in part-drt-15). The flow's extraction after
fill reads -83.8 ps SS and -5.5 ps FF hold (part-finish-15). The whole
`signoff run` of this layout (part-signoff-13) ends SIGNOFF OPEN with 20
checks passed, lock among them; every miss is in `signoff/pending`: setup
-83.8 ps SS at 102 endpoints on the crossbar's select paths into the bank
registers, hold -5.5 ps FF at 5 scan inputs, slew at 164 pins (up to 0.64
ns), 249 routing violations, 22 DRC markers and 22 LVS shorts in the west
band's strip, port skew 59.8 ps against 47.15 at 38 registers, and a static
drop of 0.583% / 0.579% against 0.5%; clock-pin slew now passes. The SLVT
share of its final netlist is 13.9% of 28,466 cells (vt-part).

The top from this RTL is placed (top-place-17, -129.0 ps in func mode),
given its tree (top-cts-25, -80.1 ps SS, hold -2.3 ps FF) and globally
routed (top-grt-27): -205.0 ps SS on ret_valid into a staging SRAM's
enable, hold -21.0 ps FF after 1,339 hold buffers, 466 overflows after the
repair. The same repair with the tree estimated at M5, as before 7ae29d4,
inserted 1,504 hold buffers and ended at -186.5 ps SS and -19.6 ps FF hold
(top-grt-28). It was routed in detail as it stood, alone on the machine:
the router left 1,293 violations after twelve passes in 192 minutes, all at
x 80 to 100 um and y 250 to 450 um on the west column's edge beside the
partitions (top-drt-11; 76 on the earlier RTL in top-drt-10). Its whole
`signoff run` (top-signoff-13, 6 jobs, 3 h 48 min) ends SIGNOFF FAIL with
20 checks passed (bench, gatesim, equiv, coverage, mutants, grid,
placement, power, macros, exceptions and sdc among them); crossings and
routing failed, and ir, drc, lvs, slack, clocks, electrical and levels are
open. Routing fails, not open, because the run started before the top's
routing row was added to `signoff/pending`. Crossings fails because the RTL that was laid out
takes the port readies from the reset synchronizers' first stages, which
1a2878e mends (its crossing items pass on top-finish-12, top-crossings-02). The open figures: setup -272.8 ps SS at 1,564
endpoints on the return path's pick (TNS -112.8 ns), -86.5 ps TT and -31.0
ps FF on ret_valid into a staging SRAM's enable; hold -56.3 ps FF at 1,216
endpoints, worst pass_in_valid into the passing bus; slew at 997 pins (up
to 0.98 ns); 157 LVS shorts; DRC markers of M4 and M5 spacing at x 91 to
94 um, where the router left its violations; port skew 194.3 ps SS against
47.15; a static drop of 7.49% / 7.04% against 1.5%. The SLVT share of the
top's final netlist is 7.0% of 71,293 cells (vt-top). Flat timing across
both levels (flat-timing-11) reads -272.8 ps SS, -234.6 ps SS across the
boundary into u_part3's row registers and -55.0 ps FF hold, and the clock
slew check (clock-slew-21) finds 407 of the top's clock pins and 69 of the
partition's tree pins over 60 ps at the typical corner.

The top from the RTL of 1a2878e is placed (top-place-18, -154.8 ps in func
mode), given its tree (top-cts-26, -151.6 ps SS, hold -2.0 ps FF, 5,022
hold buffers) and globally routed (top-grt-29): 131 overflows after the
first route, 87 of its 106 congested regions again at x 88 to 96 um on the
west column's edge, and 339 after the repair; setup -337.0 ps SS from
`u_return_path.bc_valid`, whose clock arrives 246 ps after the mean, into
u_part3; hold -73.8 ps FF after 2,044 hold buffers. That layout, without
the buffer padding below, was not routed in detail. A trial that cut the
rows for 6.48 um west of the
partitions, so that the strip there held no cells, rails or via stacks,
moved the congestion to the corners of the channels between the partitions
and raised it to 229 overflows, with setup -378.1 ps SS before the repair
(top-grt-30); it is not taken, and its patch is kept with its record.
Since d41357a every buffer of the top keeps four empty sites on each side
in each legalization, which spreads the length and placement buffers on
that edge: the first global route of the same RTL leaves 31 overflows
instead of 131, 20 of them on M2 to M5 instead of 95, and 9 congested
regions on the edge instead of 95, with setup -288.0 ps SS and hold -102.5
ps FF before the repair (top-place-20, top-cts-28, top-grt-31). Its repair
round, run to its end in top-grt-32, leaves 298 overflows (38 on M2 to M5,
260 on M6 and M7; 339 in top-grt-29), setup -220.4 ps SS on the return
path's pick, whose launch register is clocked 216 ps after its capture
register, and hold -90.1 ps FF after 2,106 hold buffers. That layout was
routed in detail alone on the machine (top-drt-12): the router left 326
violations after twelve passes in 159 minutes (1,293 on the layout of
4e38a27), 294 of them at x 84 to 97 um on the west column's edge. It was
filled and merged with the partition's GDS (top-finish-12): the flow's
extraction reads -358.7 ps SS (TNS -152.4 ns) on the return path's pick,
whose launch register is clocked 194 ps after its capture register, +23.2
ps FF, and hold -51.5 ps SS and -92.9 ps FF. Its SLVT share is 7.1% of
71,446 cells, by `scripts/check_vt.py` on the finish stage's netlist. No
sign-off run has been made on it. The partition's
whole run was made again at ef4cb43 (part-signoff-14), with the
same figures as part-signoff-13, so that the top's levels check reads a
run of the current files.

RTL freeze was declared at da6d736. The RTL changed after it at 7ae29d4 and
4e38a27, for the two faults above, each shown by a bench test that fails
before the change and passes after it, and at 1a2878e, for the reset
crossing that the top's whole run found. The partition's layout comes
from 7ae29d4 (its files are unchanged since), the top's last signed-off
layout from 4e38a27 and its routed layout from 1a2878e (top-finish-12).
`signoff run --only crossings` on that routed layout passes its three
crossing items (top-crossings-02), so the pending row for crossings is
removed; 1a2878e was also checked by the bench, mutants, reset simulation
and coverage. CI runs
the coverage check, and an RTL change needs its reason from a report or a
failing test in its commit message.

Known weaknesses: the 8-bank build fails its `lsu` run, as it did before
these changes (returns_on_one_word plans returns one a cycle, which the
8-bank sender never does), and no run list includes it. The protocol model
checks the replay rule with only index 0 written over while in flight, and
steps a pass at once, so it does not model the buffer's hold for a return
in cycles 1 to 3 (models document, section 2.4). The sign-off bench allows
12 runs, so the two new tests run inside `conflicts` and `reset` there, and
by name (`test=rewrite`, `test=reset_edges`) in the 8-bank set. `eco.tcl`,
the repair after routing, stays in the tree outside the flow and CI; it
last ran at 075b30b (eco-03, eco-04) and, like every stage since 7ae29d4,
needs `CLOCK_WIRE_LAYER` in its environment.

The figures below come from the runs that each row names; the commit
column of `runs/runs.csv` gives the flow each run used. The partition's
layout of this revision (part-place-09 to part-signoff-13) used the flow of
7ae29d4, whose partition files are this commit's, and the top's placement,
tree and global routes (top-place-17 to top-grt-28) the flow and RTL of
4e38a27; the commits after 4e38a27 change the bench, the models and
documents, the SLVT check, run records, `signoff/pending` and this README.
The top's route, finish and views (top-drt-11, top-finish-11) and its
whole sign-off run (top-signoff-13) used the flow and RTL of 4e38a27,
from a checkout of 2ebd55b; flat-timing-11 and clock-slew-21 ran on those
layouts from a checkout of d89c5e4. The top's placement, tree and global
route of 1a2878e (top-place-18 to top-grt-29) and the trial top-grt-30 ran
from a checkout of d89c5e4 (flow of 7ae29d4, RTL of 1a2878e), top-place-20
to top-grt-31 from fe7e73e with the buffer padding of d41357a,
top-grt-32 (the same stage run to its end), top-drt-12, top-finish-12 and
top-crossings-02 from 6299745, and
part-signoff-14 from ef4cb43. Those marked CI were made by
`.ci/run` on a clean clone of commit 17999c1 with an empty HOME (16
passed, 0 failed, 35 min); the last commit that changed the flow is
d41357a (buffer padding in the top's settings), the last that changed the
RTL 1a2878e, and the commits after 17999c1 change only this README.
Timing is at SS 0.63 V 100 C with 5% OCV (10% on the typical-only SRAM
views). Placed figures have an ideal clock and estimated wires, so they
are estimates until the layout is extracted.

| target | specification | measured | source |
|---|---|---|---|
| conflict-free returns per 1,000 cycles | at least 1,000 | 1,000 | bench, CI |
| load-store read latency | 6 cycles | 6 | bench, CI |
| returns per 1,000 cycles, a new descriptor each | reported | 472 | bench, CI |
| bench runs | all pass | 12 of 12 in sign-off; 7 of 7 in the 8-bank set (its `lsu` run fails and is in no set) | CI |
| mutants caught, top | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | CI |
| line and branch coverage | at least 90% | 100.0% lines (418/418), 99.3% branches (137/138) | coverage, CI |
| partition WNS at placement | within -47 ps | +109.2 ps, TNS 0 | part-place-09, CI |
| top WNS at placement | within -47 ps | func mode -154.8 ps, TNS -64,309.2 ps (flow constraints -226.2 ps) | top-place-18, open |
| partition utilization at floorplan | 46% to start | 31.2% (outline sized for routing); 33.2% after placement, 40.1% after global route | part-place-09, CI; part-grt-33 |
| partition outline | near-square, up to 1:1.2 | 124.2 x 128.5 um (1.035) | part-place-09, CI |
| top outline | about 230 x 510 um | 230.3 x 592.4 um, partitions 5.4 um from the east edge | top-place-12, top-place-13 |
| cells at synthesis, top and 4 partitions | about 103,000 | 35,690 + 4 x 19,067 = 111,958 | synthesis of 1a2878e in the build of part-place-09 and top-place-18 |
| scan chains | 8 and 12, at most 800 flops | 8 of up to 550; 12 of up to 727 | CI; top-place-10 |
| SLVT share | at most 35% | partition 13.9% of 28,466 cells of its final netlist (RTL of 7ae29d4, the partition's current RTL); top 7.1% of 71,446 cells of the final netlist of top-finish-12 (RTL of 1a2878e; check_vt.py on the finish stage's netlist, not through a sign-off run); 7.0% of 71,293 on top-finish-11 (RTL of 4e38a27) | part-signoff-13 (vt-part); top-finish-12; top-signoff-13 (vt-top) |
| withdrawn 256x64 in any flow list or netlist | none | none | check-withdrawn, CI |
| partition setup and hold after the clock tree | met at SS and FF | SS +46.4 ps; hold +5.6 ps SS, +2.7 ps FF; 262 buffers on nets over 80 um, 3,361 hold buffers | part-cts-11 |
| partition global route | no overflow | 0 overflows after the first route; 14 after the two repair rounds, in the west band's strip; setup -67.4 ps SS (TNS -311.6 ps) on the crossbar's select paths, hold +10.0 ps SS and -13.2 ps FF on the routes | part-grt-33, open |
| partition detailed route | clean | 261 router violations after twenty passes, 247 of them in the west band's strip at x 15 to 30 um, 32 shorts (400 from the RTL of da6d736, part-drt-15) | part-drt-16, open |
| partition extracted timing | met at SS and FF | SS setup -83.8 ps (102 endpoints, TNS -1.84 ns) on the crossbar's select paths into the bank registers; FF hold -5.5 ps at 5 scan inputs of the input group registers; port skew 59.8 ps SS against 47.15 at 38 port registers; clock-pin slew within 60 ps | part-signoff-13, open |
| partition GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS and views SS, TT, FF from the RTL of 7ae29d4; SIGNOFF OPEN with 20 checks passed, lock among them; every miss is in `signoff/pending` | part-finish-15, part-signoff-13, open |
| partition power and static IR drop | per limits | 74.6 mW; 0.583% VDD, 0.579% VSS against 0.5% | part-signoff-13, open |
| top clock tree | met at SS and FF | SS -151.6 ps (TNS -32.3 ns), FF +73.9 ps; hold +7.7 ps SS, -2.0 ps FF; estimated at M6; mean register arrival 624.9 ps SS; 7,763 buffers on nets over 100 um, 5,022 hold buffers | top-cts-26, open |
| top global route | no overflow | with padded buffers, 31 overflows after the first route, setup -288.0 ps SS and hold -102.5 ps FF before the repair (top-grt-31); after it 298 overflows, 260 of them on M6 and M7, setup -220.4 ps SS on the return path's pick (TNS -84.9 ns), hold -24.5 ps SS, -90.1 ps FF after 2,106 hold buffers (top-grt-32); without, 131 overflows after the first route, 339 after the repair, on the west column's edge; setup -337.0 ps SS from u_return_path.bc_valid into u_part3 (TNS -65.6 ns), +1.7 ps FF; hold -39.6 ps SS, -73.8 ps FF after 2,044 hold buffers (on 4e38a27: 466 overflows, -205.0 ps SS, -21.0 ps FF, top-grt-27) | top-grt-32, open |
| top detailed route | clean | from 1a2878e with padded buffers: 326 router violations after twelve passes (88 shorts), 294 at x 84 to 97 um, y 308 to 421 um on the west column's edge and 32 at x 36 to 40 um; from 4e38a27: 1,293 (358 shorts), all at x 80 to 100 um | top-drt-12, open |
| top extracted timing | met at SS and FF | from 1a2878e, the flow's extraction only (no sign-off run): setup -358.7 ps SS (TNS -152.4 ns) on the return path's pick, +23.2 ps FF; hold -51.5 ps SS, -92.9 ps FF (top-finish-12); from 4e38a27, sign-off: setup -272.8 ps SS (1,564 endpoints, TNS -112.8 ns) on the return path's pick, -86.5 ps TT, -31.0 ps FF; hold -56.3 ps FF (1,216 endpoints) from pass_in_valid, -15.9 ps SS; slew at 997 pins up to 0.98 ns | top-signoff-13, open |
| top static IR drop | 1.5% | 7.49% VDD and 7.04% VSS, at the single feed node of u_part1 and u_part0 | top-signoff-13, open |
| top GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS and views of top-finish-11 (RTL of 4e38a27); SIGNOFF FAIL with 20 checks passed: crossings failed (mended in 1a2878e; `--only crossings` passes its crossing items on top-finish-12, top-crossings-02), routing failed (1,291 violations); ir, drc, lvs, slack, clocks, electrical and levels open | top-finish-11, top-signoff-13, open |
| flat timing and clock-pin slew, routed | met | on top-finish-11 and part-finish-15: func setup -272.8 ps SS at 1,801 endpoints, -234.6 ps SS across the boundary, hold -55.0 ps FF at 1,410 endpoints (-53.7 ps across the boundary); 407 clock pins of the top over 60 ps at the typical corner (worst 235.8 ps at a tree pin, 136.1 ps at a sink) and 69 tree pins of the partition's (worst 190.2 ps) | flat-timing-11, clock-slew-21, open |

Closed: the specification and interface, review table, macro map, both
Murphi models (`make model`), the reference model, full-size RTL of every
unit and all 69 macros, the testbench and its coverage, constraints of both
modes, the flow of both levels to GDS and views, run end to end on the
partition from this RTL (part-drt-16, part-finish-15, part-signoff-13) and
on the top from the RTL before da6d736 (top-drt-09, top-finish-09, routed
clean), the passing bus repeaters in the channels (top-place-13), the whole
`signoff run` of the top from the RTL before da6d736 (top-signoff-11), the
gate-level runs of the top from every random start (da6d736), the three
faults of this revision (a replay's descriptor, the ports in reset, and the
clock wire estimate of every stage, with `test=rewrite`, `test=reset_edges`
and top-grt-27), and the project's own checks: four-state reset simulation,
scan shift through all 44 chains, floorplan, SLVT share and withdrawn-macro
checks, coverage, flat timing across the hierarchy and clock-pin slew, each
shown failing on a bad input in CI with the message that it must print.

Open:

- the partition's routing: 261 router violations after twenty passes, 247 of
  them in the strip of the west band at x 15 to 30 um (part-drt-16), and by
  sign-off's count 249 violations and 19 of 23 rule items, 22 LVS shorts and
  22 DRC markers there (part-signoff-13); no ECO ran on them;
- the partition's extracted timing (part-signoff-13): setup -83.8 ps SS at
  102 endpoints on the crossbar's select paths into the bank registers, hold
  -5.5 ps FF at 5 scan inputs, slew at 164 pins; port skew 59.8 ps at 38
  port registers;
- the partition's static drop of 0.583% / 0.579% against 0.5%
  (part-signoff-13), by the bank channels at x 56.2 um;
- the top's layout from 1a2878e: routed with padded buffers and filled
  (top-drt-12, top-finish-12): 326 router violations, 294 of them on the
  west column's edge; the flow's extraction reads -358.7 ps SS on the
  return path's pick, whose launch registers are clocked about 200 ps after
  their capture registers on the routed tree, and -92.9 ps FF hold; no
  sign-off run has been made on it, and the last whole run of the top
  (top-signoff-13) is of the layout of 4e38a27, which fails crossings,
  while the crossing items pass on top-finish-12 (top-crossings-02);
- the top's routing and timing on its last signed-off layout, of 4e38a27
  (top-drt-11, top-signoff-13): 1,293 router violations on the west column's edge, 157
  LVS shorts and DRC markers there, setup -272.8 ps SS on the return path's
  pick, hold -56.3 ps FF at 1,216 endpoints, slew at 997 pins; no ECO ran;
- the rest of top-signoff-13: port skew 194.3 ps SS against 47.15 and
  clock-pin slew 136.1 ps TT at 25 pins; the static drop of 7.49% / 7.04%
  against 1.5%, set by the one node at which each partition's whole current
  enters the top's grid; flat timing (flat-timing-11) and clock slew
  (clock-slew-21) across both levels;
- the top's core size is a fixed setting (228.1 x 590.2 um), not derived
  from the partition's outline;
- the levels check of the top, which needs the partition's run to say PASS;
- `make signoff` itself, which has not been run as one command from an empty
  build folder: this revision's layouts were made by their make targets in
  an empty build folder, the partition's through its whole run and the top's
  through its finish and views;
- the repair of a routed layout: `eco.tcl` is not part of the flow, since
  neither an incremental reroute (eco-03) nor a whole new route (eco-04)
  kept its repair;
- the partition's tree stage does not move registers off inner clock nets,
  which the global router routes on the signal layers (one such register in
  part-cts-09); the top's tree stage does, and part-cts-11 was not searched
  for them.

## Tools

The project needs the machine's EDA set: the `signoff` command (the project's
sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in
`$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, Python 3 with pytest, and rumur for `make model`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: `make ci` after installing what it uses |
| `make ci` | lock, design and testbench checks at both levels, coverage, the reference model's tests, the script self-tests, the partition flow through global placement with its floorplan check and scan simulation, and early sign-off of both levels |
| `make signoff` | both levels from a clean checkout to GDS and views, the whole `signoff run` of each, and every own check; each step runs even if one before it fails |
| `make signoff-part`, `make signoff-top` | the whole `signoff run` of one level on its views, which writes its figures to `runs/signoff.csv`; the top's runs on four cores (`SIGNOFF_TOP_JOBS`) |
| `make place-part`, `make place-top` | synthesis, scan-flop swap, floorplan, grid, global placement |
| `make cts-part`, `make grt-part`, `make route-part`, `make finish-part`, `make views-part` | the partition's clock tree, global routing with the repair in rounds inside incremental routes of the same session, detailed routing, fill and GDS, and hand-off views (each input pin with the kit's slew limit) |
| `make cts-views-part` | views of the partition's clock tree database, which the top's back end is timed against |
| `make cts-top` ... `make views-top` | the same for the top |
| `make model` | the two Murphi models (outside CI, about 5 minutes) |
| `make reset-sim`, `make scan-sim-part`, `make scan-sim-top` | the four-state reset simulation and the scan shift simulations |
| `make vt-part`, `make vt-top` | the SLVT share of each level's final netlist from its whole sign-off run, against 35% |
| `make coverage`, `make flat-timing-routed`, `make clock-slew-routed` | coverage of the bench, flat timing and clock-pin slew across both routed levels |

Build results go to `build/`, which is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench and behavioural macro models |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS synthesis configurations and the Tcl stages after it |
| `scripts/` | the project's own checks |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `doc/` | plan, interface specification, review table, macro map, models, integration notes |
| `runs/` | run table, run records, layout pictures and path excerpts |
| `tests/cases/` | inputs that show each own check failing |
