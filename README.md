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

![tsb_part repaired inside its first global route's session, routed in twenty passes and filled (part-drt-12)](runs/img/tsb_part_route.png)

![tsb_top with the passing bus repeated in the channels, routed clean in nine passes and filled, with the partition of part-drt-12 (top-drt-09, top-finish-09)](runs/img/tsb_top_route.png)

![tsb_top placed on the partition of 124.2 x 128.5 um (top-place-12)](runs/img/tsb_top_place.png)

## Status

The design is not signed off. Both levels are synthesized at full size and
placed at 943 ps, the testbench and its mutants pass at both levels, and line
and branch coverage is measured in CI.

The partition has a 40 um band between its macro blocks, the only
horizontal path past the macros, whose M2 and M4 are blocked. Its core is
122.0 x 126.4 um (31.3% at the floorplan) and its outline 124.2 x 128.5 um;
its first global route has no overflow (part-grt-27). The repair after
global routing now runs inside an incremental route in the same session
as the first route, so that the repaired nets are routed against every
net's demand, and the crossbar's many-pin cells (AO22, AO221, AO222, OR4,
OR5) keep one empty site on each side. The detailed router then left 185
violations after twenty passes, against 779 when the repair's nets had
been routed in a stage of their own without the other nets' demand
(part-drt-11), in 94 minutes against 161 (part-drt-12); 165 of them still
lie in one strip of the west band at x 19 to 26 um, where the crossbar's
cells stand. The partition's whole `signoff run` ends SIGNOFF OPEN with 20
checks passed (part-signoff-10): 19 LVS shorts (60), 19 DRC markers in the
sampled windows (71), a static drop of 0.503% / 0.519% against 0.5%, hold
-7.0 ps SS and -19.7 ps FF at 40 endpoints, but setup -180.2 ps SS (-110.7
ps) and slew at 196 pins (65): the closing reroute lengthened some nets
after the repair had run, the worst the `lsu_urgent[2]` output behind an
INVx1 (0.98 ns of slew), and no repair runs after it.

The top now has the passing bus repeaters of the plan: every data net
between the north and south stages has one BUFx4 in each of the three
channels between the partitions (3,072 in all, top-place-13), and the
staging macros stand 2.16 um apart. Its global route is repaired inside
the same kind of incremental route, on placement estimates: on global-route
parasitics each repeater that the repair placed made the router update its
whole grid, and the stage did not progress (top-grt-17, top-grt-18). After
the repair (top-grt-20) setup is -540.2 ps SS on the flow's constraints,
from the descriptor macro, clocked 130 ps after the capture registers,
through the address generator, and hold -55.1 ps SS and -119.4 ps FF after
5,586 hold buffers; the closing reroute leaves 478 overflows. The
router then finished clean after nine passes (top-drt-09): the gap in the
staging stack took away the three violations at the stacked macros. The
routed top misses timing by about 650 ps at the slow corner on three kinds
of path, all of which the placement estimates made look short: the
broadcast to the partitions (a BUFx6f over three partition pins, 2.0 ns
of slew), the descriptor macro through the address generator, and the
passing bus, whose repeater segments take 260 to 415 ps each while the
routed tree clocks its first stage 200 ps after its second
(top-finish-09). `signoff run` with `--only` on this layout (no sign-off;
a whole run did not fit in the session, top-signoff-10) finds no routing
violation, passes lvs, and reads setup -646.9 ps SS, hold -140.9 ps FF at
2,075 endpoints and 2,970 slew misses; flat timing across the hierarchy
finds -893.2 ps on a broadcast lane row into `u_part3` and -168.0 ps of hold into `u_part2`
(flat-timing-08).

RTL freeze is declared at commit 50de773, the last change to `rtl/`. From it
on, CI runs the coverage check, and an RTL change needs its reason from a
report or a failing test in its commit message.

The figures below come from the runs that each row names; the commit column
of `runs/runs.csv` gives the flow each run used. The partition's figures
come from the flow files of commit 480997c for placement and tree
(part-place-06, part-cts-07) and of commit a4fbe9e for global and detailed
routing, finish and sign-off (part-grt-27, part-drt-12, part-finish-12,
part-signoff-10, clock-slew-15). The top's figures come from the flow
files of 480997c for placement and tree (top-place-13, top-cts-16) and of
464e7f6 from global routing on (top-grt-20, top-drt-09, top-finish-09,
top-signoff-10, flat-timing-08, clock-slew-16), with that partition; the
top's static drop comes from top-signoff-09 on the earlier flow.
Those marked CI were made by
`.ci/run` on a clean clone of commit 59f6af7 with an empty HOME (16 passed, 0 failed; the commit after it changes this README only).
Timing is at SS 0.63 V 100 C with 5% OCV (10% on the typical-only SRAM
views). Placed figures have an ideal clock and estimated wires, so they are
estimates until the layout is extracted.

| target | specification | measured | source |
|---|---|---|---|
| conflict-free returns per 1,000 cycles | at least 1,000 | 1,000 | bench, CI |
| load-store read latency | 6 cycles | 6 | bench, CI |
| returns per 1,000 cycles, a new descriptor each | reported | 472 | bench, CI |
| bench runs | all pass | 12 of 12 | CI |
| mutants caught, top | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | CI |
| line and branch coverage | at least 90% | 100.0% lines (387/387), 99.2% branches (123/124) | coverage, CI |
| partition WNS at placement | within -47 ps | +121.3 ps, TNS 0 | part-place-06, CI |
| top WNS at placement | within -47 ps | func mode -84.6 ps, TNS -11,316.0 ps (flow constraints -252.1 ps), with the passing bus repeated in the channels | top-place-13, open |
| partition utilization at floorplan | 46% to start | 31.3% (outline sized for routing) | part-place-06, CI; part-grt-23 |
| partition outline | near-square, up to 1:1.2 | 124.2 x 128.5 um (1.035) | part-place-06, CI |
| top outline | about 230 x 510 um | 230.3 x 592.4 um, partitions 5.4 um from the east edge | top-place-12, top-place-13 |
| cells at synthesis, top and 4 partitions | about 103,000 | 34,087 + 4 x 19,069 = 110,363 | synth-top, synth-part (commit 50de773) |
| scan chains | 8 and 12, at most 800 flops | 8 of up to 550; 12 of up to 727 | CI; top-place-10 |
| SLVT share | at most 35% | 16.5% partition, 6.6% top at placement | CI; top-place-13 |
| withdrawn 256x64 in any flow list or netlist | none | none | check-withdrawn, CI |
| partition setup and hold after the clock tree | met at SS and FF | SS +12.1 ps; hold +6.4 ps SS, -1.4 ps FF; 3,286 hold buffers | part-cts-07, open |
| partition global route | no overflow | none after 30 iterations (1,675 with the 27.8 um band, part-grt-16); repaired inside an incremental route of the same session: 22 overflows after it, setup -226.8 ps SS, hold -31.2 ps SS and -30.8 ps FF on the routes | part-grt-27, open |
| partition detailed route | clean | 185 router violations after twenty passes, 165 of them in a strip of the west band at x 19 to 26 um; 34 shorts (779 and 100 in part-drt-11) | part-drt-12, open |
| partition extracted timing | met at SS and FF | SS setup -180.2 ps (166 endpoints), -159.8 ps at the lsu_urgent[2] output; hold -7.0 ps SS, -19.7 ps FF (40 endpoints); port skew 60.4 ps against 47.15; clock-pin slew 62.0 ps at 1 pin (TT) | part-signoff-10, open |
| partition GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS written; SIGNOFF OPEN: 20 checks pass, every miss is in `signoff/pending`: routing (185 violations), DRC (19 in the sampled windows), 19 LVS shorts, slack, clocks, slew at 196 pins and IR drop 0.519% | part-signoff-10, open |
| partition power and static IR drop | per limits | 74.7 mW; 0.503% VDD, 0.519% VSS against 0.5% | part-signoff-10, open |
| top clock tree | met at SS and FF | flow constraints SS -180.6 ps (scan_en to a clock gate, which sign-off holds constant), FF +30.0 ps; hold -5.0 ps SS, -9.3 ps FF; 23 clock gates moved to near taps | top-cts-16, open |
| top global route | no overflow | 75 overflows after ten iterations; repaired inside an incremental route on placement estimates, 478 overflows after it; SS setup -540.2 ps (descriptor macro to the address generator), hold -55.1 ps SS, -119.4 ps FF on the routes | top-grt-20, open |
| top detailed route | clean | 0 router violations after nine passes, with the staging macros 2.16 um apart (3 at the abutted stack in top-drt-08) | top-drt-09 |
| top extracted timing | met at SS and FF | SS setup -646.9 ps (3,783 endpoints), TT -407.9 ps, FF -310.3 ps, from the descriptor macro through the address generator; hold -113.9 ps SS, -140.9 ps FF (2,075 endpoints); 2,970 slew misses; port skew 148.2 ps against 47.15; clock-pin slew 270.4 ps against 60 at 21 pins; repaired on placement estimates | top-signoff-10 (partial run), open |
| top static IR drop | 1.5% | 7.46% VDD and 7.02% VSS on the earlier layout (top-finish-08), at the single feed node of u_part1 and u_part3; not run on top-finish-09 | top-signoff-09, open |
| top GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS and views of the routed top (top-finish-09); on it, runs of parasitics, corners, slack, clocks and electrical, of lvs (PASS) and of routing (no violation; it failed only on the stale pending row of top-drt-08's three, now removed), each with `--only`, which are no sign-off; the last whole run is top-signoff-09 on the earlier flow: SIGNOFF FAIL, 21 checks pass, on a stale LVS row and one DRC marker (rows since mended) | top-finish-09, top-signoff-10, top-signoff-09, open |
| flat timing and clock-pin slew, routed | met | func setup -893.2 ps SS and -457.9 ps FF, across the boundary (bc_lane_row into u_part3); hold -140.9 ps SS and -168.0 ps FF across the boundary (bc_lane_sel into u_part2); 92 unannotated drivers; 356 clock pins over 60 ps, worst 624.3 ps at a partition's clock root | flat-timing-08, clock-slew-16, open |

Closed: the specification and interface, review table, macro map, both
Murphi models (`make model`), the reference model, full-size RTL of every
unit and all 69 macros, the testbench and its coverage, constraints of both
modes, the flow of both levels to GDS and views, run end to end on the
partition (part-drt-12, part-finish-12) and on the top (top-drt-09,
top-finish-09, routed clean), the partition's global route without
overflow and its repair inside the same session (part-grt-27), the
passing bus repeaters in the channels (top-place-13), the whole `signoff
run` of the partition (part-signoff-10) and of the top on the earlier flow
(top-signoff-09),
and the project's own checks: four-state reset simulation, scan shift
through all 44 chains, floorplan and withdrawn-macro checks, coverage,
flat timing across the hierarchy and clock-pin slew, each shown failing on
a bad input in CI.

Open:

- the partition's routing: 185 router violations after twenty passes, 165
  of them in one strip of the west band at x 19 to 26 um where the
  crossbar's many-pin cells stand (part-drt-12), and by sign-off's count
  18 of 22 routing rule items, 19 LVS shorts and 19 DRC markers in the
  windows that the deck ran on (part-signoff-10). Two sites of padding or
  a lower density in that strip were not tried;
- the partition's timing, slew and clock-pin slew (part-signoff-10): SS
  setup -180.2 ps at 166 endpoints and -159.8 ps at the `lsu_urgent[2]`
  output, hold -19.7 ps FF at 40, port skew 60.4 ps, slew at 196 pins, one
  clock pin at 62.0 ps, and 59 clock tree pins over 60 ps by the project's
  own check, worst 224.0 ps at a leaf buffer (clock-slew-15). The closing
  reroute after the repair lengthens nets that nothing repairs again; a
  second repair round after it took hold to -180 ps, since its reroute
  moved clock nets (part-grt-28), so a repair that keeps the clock nets'
  routes is next;
- the partition's static drop of 0.503% / 0.519% against 0.5%
  (part-signoff-10);
- the partition's stages after global routing in the committed flow:
  part-drt-12 used `route.tcl` of commit a4fbe9e; the later commits change
  only its global-route branch (no overflow iterations during the repair,
  the level's thirty in the closing reroute where a4fbe9e's took the
  router's default of fifty, and the options of a repair on placement
  estimates, which the partition does not use), so a build from the
  committed flow routes the partition again, which was not run; the top's
  route, finish and views of this session named that partition's content
  keys on make's command line (top-drt-09);
- the top's timing (top-signoff-10, flat-timing-08): setup -646.9 ps SS
  from the descriptor macro, clocked after its capture registers, through
  the address generator; the broadcast to the partitions (a BUFx6f over
  three partition pins) and the passing bus (repeater segments of 260 to
  415 ps, first stage clocked 200 ps after the second) within 15 ps of it
  at the finish stage; hold -140.9 ps FF; 2,970 slew and 69 capacitance
  misses; port skew 148.2 ps and clock-pin slew 270.4 ps at 21 pins; the
  partitions' clock roots at up to 624.3 ps of slew (clock-slew-16). The
  repair reads placement estimates, which at the top lie far from the
  routes, since on global-route parasitics it did not progress
  (top-grt-17, top-grt-18). Buffering the broadcast per partition,
  stronger repeaters over the 138 um segments, and a tree judged on its
  routed wires are next;
- flat timing counts 92 drivers as unannotated (flat-timing-08); on an
  earlier outline 86 such drivers were 78 sequencer inputs that no packet
  reads and 8 descriptor macro outputs (rd_out[63:56]), none of which
  drives a load (flat-timing-06), and the check still counts them as
  misses;
- the top's core size is a fixed setting (228.1 x 590.2 um), not derived
  from the partition's outline;
- the top's static drop of 7.46% / 7.02% against 1.5% on the earlier
  layout (top-signoff-09), set by the one node at which each partition's
  whole current enters the top's grid (49 to 52 mV) and by the east
  band's rows; not run on top-finish-09;
- a whole `signoff run` of the top on this flow: only parasitics,
  corners, slack, clocks, electrical, lvs and routing ran on top-finish-09
  (top-signoff-10);
- the levels check of the top, which needs the partition's run to say PASS;
- `make signoff` from a clean checkout with an empty build folder, which was
  not run; every whole run so far reused flow stages from the build folder
  by their content key;
- the repair of a routed layout: `eco.tcl` is not part of the flow, since
  neither an incremental reroute (eco-03) nor a whole new route (eco-04)
  kept its repair.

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
| `make cts-part`, `make grt-part`, `make route-part`, `make finish-part`, `make views-part` | the partition's clock tree, global routing with the repair inside an incremental route of the same session, detailed routing, fill and GDS, and hand-off views |
| `make cts-views-part` | views of the partition's clock tree database, which the top's back end is timed against |
| `make cts-top` ... `make views-top` | the same for the top |
| `make model` | the two Murphi models (outside CI, about 3 minutes) |
| `make reset-sim`, `make scan-sim-part`, `make scan-sim-top` | the four-state reset simulation and the scan shift simulations |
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
