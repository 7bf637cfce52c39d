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

The design is not signed off. Both levels are synthesized at full size,
laid out to GDS and views from the current RTL, and taken through their
whole `signoff run`; each run ends SIGNOFF OPEN, with every open item in
`signoff/pending`. The testbench and its mutants pass at both levels, and
line and branch coverage is measured in CI.

What the current RTL and flow do about the three faults of this revision:

- Every pass of a return, replays included, uses the descriptor in effect
  at that return's port cycle: the descriptor write buffer waits while a
  return in cycles 1 to 3 or a waiting residue of its index took the
  memory's word, and each residue records whether its return took the
  buffer (interface specification, sections 4.2, 6.5 and 13). The bench
  test `test=rewrite` fails on de42545 and passes now, at 16 and 8 banks.
- Each port's ready or enable is 0 in every cycle in which the logic behind
  it has its reset asserted: the top's readies and enables are gated by the
  synchronized reset, each partition's `port_rst_n` pin clears its
  load-store readies one edge ahead of its logic, and each reset
  synchronizer's first stage feeds only its second (interface
  specification, sections 10.1 and 10.2). `test=reset_edges` fails on
  de42545 and passes now, at 16 and 8 banks.
- Every stage that estimates parasitics estimates clock wires on its
  level's `CLOCK_WIRE_LAYER` (M5 for the partition, M6 for the top), in
  load.tcl and load_corners.tcl. top-grt-27 and top-grt-28 give the top's
  repair at global route with the tree estimated at M6 and at M5 on one
  tree.

The partition is placed (part-place-09, +109.2 ps, 21,316 cells), given
its tree (part-cts-11, +46.4 ps SS, hold met), globally routed
(part-grt-33: 14 overflows after its two repair rounds, in the west band's
strip; setup -67.4 ps SS), routed in detail (part-drt-16: 261 router
violations after twenty passes, 247 of them in that strip at x 15 to 30
um) and filled (part-finish-15). Built again from an empty build folder
at 95c2df8 and 1487d84, every stage gave the same figures (part-grt-34, part-drt-18,
part-finish-16). Its whole run (part-signoff-15, on part-finish-16) ends
SIGNOFF OPEN with 20 checks passed, lock among them, as part-signoff-14
did on part-finish-15. Open: setup -83.8 ps SS at 102
endpoints on the crossbar's select paths into the bank registers, hold
-5.5 ps FF at 5 scan inputs, slew at 164 pins (up to 0.64 ns), 249
routing violations, 22 DRC markers and 22 LVS shorts in the west band's
strip, port skew 59.8 ps against 47.15 at 38 registers, and a static drop
of 0.583% / 0.579% against 0.5%. Its SLVT share is 13.9% of 28,466 cells
(vt-part).

The partition's GDS has 25 places where two M3 edges stand closer than
the rule's 18 nm (M3.S.1), 3 to 15 nm apart, all but one at x 22 to 29
um, y 46 to 86 um in the west band's strip (metal-space-01, on
part-finish-16). Each is one of the router's 25 M3 spacing violations,
which sign-off's routing check lists; its drc check does not show them,
since it reads 36 of the die's 169 windows and the flow's deck that it
runs drops an M3.S.1 marker that touches an edge under 36 nm long (none
with `--seed 1` either, part-drc-01). The own check `make
metal-space-part` reads the whole GDS's M3 against 18 nm and stands in
for it; the item is open in `signoff/pending` as `metal_space`, with a
reason that starts `tool:`. The gaps close only with the router's
violations: the stock 64 router passes would have taken four to nine
hours more (part-drt-17, stopped in its twenty-first pass), and an ECO
that moved the cells beside the violations apart rerouted every net from
its first pass (part-fix-01, stopped, not a stage).

The top is placed with every buffer padded by four sites on each side
(top-place-20, -155.6 ps in func mode), given its tree (top-cts-28, -169.1
ps SS, hold -3.9 ps FF, 4,988 hold buffers), globally routed (top-grt-32:
31 overflows after the first route, 298 after the repair, 260 of them on
M6 and M7; setup -220.4 ps SS, hold -90.1 ps FF after 2,106 hold
buffers), routed in detail alone on the machine (top-drt-12: 326 router
violations after twelve passes, 294 of them at x 84 to 97 um on the west
column's edge) and filled and merged with the partition's GDS
(top-finish-12). Its whole run (top-signoff-14, 6 jobs, 3 h 48 min) ends
SIGNOFF OPEN with 20 checks passed (bench, gatesim, equiv, coverage,
mutants, crossings, grid, placement, power, macros, exceptions and sdc
among them), and lock passes from the main checkout. Open:

- slack: setup -358.7 ps SS at 1,692 endpoints (TNS -156 ns) on the return
  path's pick, -83.5 ps TT, +3.6 ps FF; hold -111.1 ps FF at 1,726
  endpoints, worst `u_return_path.bc_lane_sel[33]` into u_part1, -91.0 ps
  TT and -51.5 ps SS; output hold -14.7 ps FF at `bar_done[9]`, output
  setup -12.6 ps SS at `scan_out[10]`;
- clocks: port skew 152.5 ps SS against 47.15 at 1,148 of 3,710 port
  registers; clock-pin slew 90.3 ps TT at 2 pins;
- electrical: slew over 0.32 ns at 931 pins at SS, up to 1.03 ns;
- routing, lvs and drc: 328 routing violations, 59 LVS shorts and 49 DRC
  markers, on the west column's edge, by the fourth staging SRAM's pins,
  and (DRC) in the partitions' west band;
- ir: a static drop of 7.48% / 7.04% against 1.5%, at the one node at
  which each partition's whole current enters the top's grid;
- levels: the partition's whole run says OPEN.

The top's SLVT share is 7.1% of 71,446 cells (vt-top). Flat timing across
both routed levels (flat-timing-12) reads -358.7 ps SS at 2,078 endpoints,
-352.6 ps SS across the boundary from `u_return_path.bc_valid` into
u_part3's input clock gate, and -123.8 ps FF hold at 2,024 endpoints, worst
across the boundary. The clock slew check (clock-slew-22) finds 398 clock
pins of the top and its partitions over 60 ps at the typical corner, worst
322.2 ps at a tree pin and 90.3 ps at a sink, and 69 tree pins of the
partition alone, its sinks within the limit.

The top's setup and hold misses are set by clock arrivals, as traced on
top-signoff-14's parasitics: the worst setup's launch register sits behind
the clock gate `u_return_path.u_ag_gate` and is clocked 194 ps after its
capture register; `bc_valid` is clocked at 912 ps SS against 517 ps at
u_part3's clock gate; in the worst hold across the boundary
(flat-timing-12) the capture register in u_part1 is clocked 210 ps after
the launch register at FF, 125 ps of that on one 133 um top clock net to
the partition's clock pin. The top's tree is balanced on
placement estimates against the partition's views of its clock tree
stage, not against its routed views.

RTL freeze was declared at da6d736. The RTL changed after it at 7ae29d4
and 4e38a27, for the first two faults, each shown by a bench test that
fails before the change and passes after it, and at 1a2878e, for the reset
crossing that the top's whole run found. CI runs the coverage check, and
an RTL change needs its reason from a report or a failing test in its
commit message.

Known weaknesses: the 8-bank build fails its `lsu` run
(returns_on_one_word plans returns one a cycle, which the 8-bank sender
never does), and no run list includes it. The protocol model checks the
replay rule with only index 0 written over while in flight, and steps a
pass at once, so it does not model the buffer's hold for a return in
cycles 1 to 3 (models document, section 2.4). The sign-off bench allows 12
runs, so the two fault tests run inside `conflicts` and `reset` there, and
by name (`test=rewrite`, `test=reset_edges`) in the 8-bank set. The top's
core size is a fixed setting (228.1 x 590.2 um), not derived from the
partition's outline. `make signoff` has not been run as one command from
an empty build folder: the layouts were made stage by stage by their make
targets. The partition's tree stage does not move
registers off inner clock nets, which the global router routes on the
signal layers (one such register in part-cts-09); the top's tree stage
does, and part-cts-11 was not searched for them. The M3 spacing check
holds gaps to the 18 nm floor of M3.S.1; the manual's rules for short
edges (M3.S.2 to M3.S.5, 25 to 31 nm) are not measured. The deck's
M2.S.1 drops markers at short edges in the same way; M2 was measured once
by hand with the same script (6 places under 18 nm, metal-space-01) and
is not a make target, and M4 and M5 were not measured. The M3 check was
not run on the top's GDS, which merges the partition's GDS of
part-finish-15.

Kept outside the flow and CI: `flow/scripts/eco.tcl`, the repair of a
routed layout, which runs at 075b30b (eco-03, eco-04; neither an
incremental reroute nor a whole new route kept its repair) and, like every
stage since 7ae29d4, needs `CLOCK_WIRE_LAYER` in its environment; no ECO
ran on the current layouts. `runs/top-grt-30_pin_channel.patch`, a trial
that cut the rows west of the partitions, applies to d89c5e4 and was not
taken (top-grt-30).

The figures below come from the runs that each row names; the commit
column of `runs/runs.csv` gives the checkout that each run used. The
partition's layout (part-place-09 to part-finish-15) used the files of
7ae29d4, and part-signoff-14 ran at ef4cb43. Its rebuild ran at 95c2df8
(part-grt-34, part-drt-17) and 1487d84 (part-drt-18, part-fix-01,
part-finish-16, part-signoff-15, part-drc-01, metal-space-01), whose
flow files are those of this commit. The top's synthesis is that of
top-place-18 (checkout of d89c5e4,
RTL of 1a2878e); top-place-20 and top-cts-28 ran from fe7e73e with the
buffer padding of d41357a, top-grt-32, top-drt-12 and top-finish-12 from
6299745, and top-signoff-14, vt-top, flat-timing-12 and clock-slew-22 from
14a76dd. The last commit that changed the flow is 1487d84, which set the
partition's router passes back to the twenty of d41357a after 95c2df8
had raised them, and the last that changed the RTL 1a2878e; the commits
after d41357a change the bench, the models and documents, the SLVT and
M3 spacing checks, run records, `signoff/pending` and this README. The
top was not built again: its figures are of top-finish-12, with the
partition's GDS of part-finish-15. Those marked CI were made by `.ci/run` on a clean clone of
commit 9228bc8 with an empty HOME (16 passed, 0 failed, 21 min); the
commits after it change only this README. Timing is
at SS 0.63 V 100 C with 5% OCV (10% on the typical-only SRAM views).
Placed figures have an ideal clock and estimated wires, so they are
estimates until the layout is extracted.

| target | specification | measured | source |
|---|---|---|---|
| conflict-free returns per 1,000 cycles | at least 1,000 | 1,000 | bench, CI |
| load-store read latency | 6 cycles | 6 | bench, CI |
| returns per 1,000 cycles, a new descriptor each | reported | 472 | bench, CI |
| bench runs | all pass | 12 of 12 in sign-off; 7 of 7 in the 8-bank set (its `lsu` run fails and is in no set) | CI |
| mutants caught, top | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | CI |
| line and branch coverage | at least 90% | 100.0% lines (418/418), 99.3% branches (137/138) | coverage, CI |
| partition WNS at placement | within -47 ps | +109.2 ps, TNS 0 | part-place-09, CI |
| top WNS at placement | within -47 ps | func mode -155.6 ps, TNS -64,756.6 ps | top-place-20, open |
| partition utilization at floorplan | 46% to start | 31.2% (outline sized for routing); 33.2% after placement, 40.1% after global route | part-place-09, CI; part-grt-33 |
| partition outline | near-square, up to 1:1.2 | 124.2 x 128.5 um (1.035) | part-place-09, CI |
| top outline | about 230 x 510 um | 230.3 x 592.4 um, partitions 5.4 um from the east edge | top-place-12, top-place-13 |
| cells at synthesis, top and 4 partitions | about 103,000 | 35,690 + 4 x 19,067 = 111,958 | synthesis of part-place-09 and top-place-18 |
| scan chains | 8 and 12, at most 800 flops | 8 of up to 550; 12 of up to 727 | CI; top-place-10 |
| SLVT share | at most 35% | partition 13.9% of 28,466 cells; top 7.1% of 71,446 cells, of each level's final netlist | part-signoff-14 (vt-part), top-signoff-14 (vt-top) |
| withdrawn 256x64 in any flow list or netlist | none | none | check-withdrawn, CI |
| partition setup and hold after the clock tree | met at SS and FF | SS +46.4 ps; hold +5.6 ps SS, +2.7 ps FF; 262 buffers on nets over 80 um, 3,361 hold buffers | part-cts-11 |
| partition global route | no overflow | 0 overflows after the first route; 14 after the two repair rounds, in the west band's strip; setup -67.4 ps SS (TNS -311.6 ps) on the crossbar's select paths, hold +10.0 ps SS and -13.2 ps FF on the routes | part-grt-33, open |
| partition detailed route | clean | 261 router violations after twenty passes, 247 of them in the west band's strip at x 15 to 30 um, 32 shorts | part-drt-16, open |
| partition extracted timing | met at SS and FF | SS setup -83.8 ps (102 endpoints, TNS -1.84 ns) on the crossbar's select paths into the bank registers; FF hold -5.5 ps at 5 scan inputs of the input group registers; port skew 59.8 ps SS against 47.15 at 38 port registers; clock-pin slew within 60 ps | part-signoff-14, open |
| partition GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS and views SS, TT, FF; SIGNOFF OPEN with 20 checks passed, lock among them; every miss is in `signoff/pending` | part-finish-16, part-signoff-15, open |
| partition M3 spacing, whole GDS | no gap under 18 nm (M3.S.1) | 25 places, 3 to 15 nm, at the router's M3 spacing violations in the west band's strip; sign-off's drc shows none | metal-space-01, part-drc-01, open |
| partition power and static IR drop | per limits | 74.6 mW; 0.583% VDD, 0.579% VSS against 0.5% | part-signoff-14, open |
| top clock tree | met at SS and FF | SS -169.1 ps (TNS -49.4 ns), FF +68.5 ps; hold +4.4 ps SS, -3.9 ps FF; estimated at M6; 7,776 buffers on nets over 100 um, 4,988 hold buffers | top-cts-28, open |
| top global route | no overflow | 31 overflows after the first route (top-grt-31); 298 after the repair, 38 on M2 to M5 and 260 on M6 and M7; setup -220.4 ps SS (TNS -84.9 ns) on the return path's pick; hold -24.5 ps SS, -90.1 ps FF after 2,106 hold buffers | top-grt-32, open |
| top detailed route | clean | 326 router violations after twelve passes (88 shorts), 294 at x 84 to 97 um, y 308 to 421 um on the west column's edge and 32 at x 36 to 40 um | top-drt-12, open |
| top extracted timing | met at SS and FF | setup -358.7 ps SS (1,692 endpoints, TNS -156 ns) on the return path's pick, -83.5 ps TT, +3.6 ps FF; hold -111.1 ps FF (1,726 endpoints), -91.0 ps TT, -51.5 ps SS; port skew 152.5 ps SS against 47.15; slew at 931 pins up to 1.03 ns | top-signoff-14, open |
| top power and static IR drop | per limits; drop at most 1.5% | 362.6 mW (each partition at 74.61 mW); 7.48% VDD and 7.04% VSS, at the single feed node of u_part1 and u_part0 | top-signoff-14, open |
| top GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS and views of top-finish-12; SIGNOFF OPEN with 20 checks passed, crossings among them, lock passing from the main checkout; routing (328 violations), ir, drc (49 markers), lvs (59 shorts), slack, clocks, electrical and levels open | top-finish-12, top-signoff-14, open |
| flat timing and clock-pin slew, routed | met | func setup -358.7 ps SS at 2,078 endpoints, -352.6 ps SS across the boundary, -19.2 ps FF; hold -123.8 ps FF at 2,024 endpoints (worst across the boundary), -71.5 ps SS; 398 clock pins over 60 ps at the typical corner (worst 322.2 ps at a tree pin, 90.3 ps at a sink) and 69 tree pins of the partition alone (worst 190.2 ps) | flat-timing-12, clock-slew-22, open |
| the top's repair with the clock estimated on its layer | as the routed tree | with the tree at M6 the repair saw 504 setup and 1,350 hold endpoints and inserted 1,339 hold buffers; at M5, 910, 1,490 and 1,504 | top-grt-27, top-grt-28 |

Closed: the specification and interface, review table, macro map, both
Murphi models (`make model`), the reference model, full-size RTL of every
unit and all 69 macros, the testbench and its coverage, constraints of both
modes, the flow of both levels to GDS and views, run end to end from the
current RTL at both levels with the whole `signoff run` of each
(part-signoff-14, top-signoff-14), the passing bus repeaters in the
channels (top-place-13), the gate-level runs of the top from every random
start, the three faults of this revision (a replay's descriptor, the ports
in reset, and the clock wire estimate of every stage, with
`test=rewrite`, `test=reset_edges`, top-grt-27 and top-grt-28), the top's
reset crossings (passing in top-signoff-14), and the project's own checks:
four-state reset simulation, scan shift through all 44 chains, floorplan,
SLVT share and withdrawn-macro checks, coverage, flat timing across the
hierarchy, clock-pin slew and M3 spacing, each shown failing on a bad
input in CI with the message that it must print.

Open:

- the partition's routing: 261 router violations in the strip of the west
  band at x 15 to 30 um (part-drt-16, part-drt-18), and by sign-off's
  count 249 violations, 22 LVS shorts and 22 DRC markers there
  (part-signoff-14, part-signoff-15), and 25 M3 gaps under 18 nm in the
  GDS, which sign-off's drc does not measure (metal-space-01);
- the partition's extracted timing (part-signoff-14): setup -83.8 ps SS at
  102 endpoints, hold -5.5 ps FF at 5 scan inputs, slew at 164 pins; port
  skew 59.8 ps at 38 port registers; its static drop of 0.583% / 0.579%
  against 0.5%, by the bank channels at x 56.2 um;
- the top's routing (top-drt-12, top-signoff-14): 328 violations, 59 LVS
  shorts and 49 DRC markers, most on the west column's edge;
- the top's extracted timing and clocks (top-signoff-14): setup -358.7 ps
  SS and hold -111.1 ps FF, set by clock arrivals on the routed tree; port
  skew 152.5 ps SS; slew at 931 pins; flat timing (flat-timing-12) and
  clock slew (clock-slew-22) across both levels;
- the top's static drop of 7.48% / 7.04% against 1.5%, set by the one node
  at which each partition's whole current enters the top's grid;
- the levels check of the top, which needs the partition's run to say PASS;
- the repair of a routed layout, which is not a stage of the flow;
- the weaknesses listed above.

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
| `make metal-space-part` | every M3 gap of the partition's GDS, read whole, against 18 nm (M3.S.1), short edges included; a step of `make signoff` |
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
