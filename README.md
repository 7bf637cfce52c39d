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

![tsb_top on the taller partition, routed in twelve passes and filled, with the partition of part-drt-10 (top-drt-08, top-finish-08)](runs/img/tsb_top_route.png)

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
5,586 hold buffers; the closing reroute leaves 478 overflows. The top's
detailed route, finish and sign-off on this flow were still running at
this commit; the routed top's figures below come from the earlier flow
(top-drt-08, top-finish-08, top-signoff-09), without the repeaters and
without any repair after the tree.

RTL freeze is declared at commit 50de773, the last change to `rtl/`. From it
on, CI runs the coverage check, and an RTL change needs its reason from a
report or a failing test in its commit message.

The figures below come from the runs that each row names; the commit column
of `runs/runs.csv` gives the flow each run used. The partition's figures
come from the flow files of commit 480997c for placement and tree
(part-place-06, part-cts-07) and of commit a4fbe9e for global and detailed
routing, finish and sign-off (part-grt-27, part-drt-12, part-finish-12,
part-signoff-10, clock-slew-15). The top's placement and tree come from the
flow files of 480997c (top-place-13, top-cts-16) and its global route from
those of 464e7f6 (top-grt-20); its routed figures come from the flow files
of commit 075b30b, run at commit 4797871, with the partition of part-drt-10
(top-drt-08, top-finish-08, top-signoff-09, flat-timing-07,
clock-slew-14). Those marked CI were made by
`.ci/run` on a clean clone of commit 34c5915 with an empty HOME (16 passed, 0 failed; the commit after it changes this README only).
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
| SLVT share | at most 35% | 16.5% partition, 6.9% top | CI; top-place-10 |
| withdrawn 256x64 in any flow list or netlist | none | none | check-withdrawn, CI |
| partition setup and hold after the clock tree | met at SS and FF | SS +12.1 ps; hold +6.4 ps SS, -1.4 ps FF; 3,286 hold buffers | part-cts-07, open |
| partition global route | no overflow | none after 30 iterations (1,675 with the 27.8 um band, part-grt-16); repaired inside an incremental route of the same session: 22 overflows after it, setup -226.8 ps SS, hold -31.2 ps SS and -30.8 ps FF on the routes | part-grt-27, open |
| partition detailed route | clean | 185 router violations after twenty passes, 165 of them in a strip of the west band at x 19 to 26 um; 34 shorts (779 and 100 in part-drt-11) | part-drt-12, open |
| partition extracted timing | met at SS and FF | SS setup -180.2 ps (166 endpoints), -159.8 ps at the lsu_urgent[2] output; hold -7.0 ps SS, -19.7 ps FF (40 endpoints); port skew 60.4 ps against 47.15; clock-pin slew 62.0 ps at 1 pin (TT) | part-signoff-10, open |
| partition GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS written; SIGNOFF OPEN: 20 checks pass, every miss is in `signoff/pending`: routing (185 violations), DRC (19 in the sampled windows), 19 LVS shorts, slack, clocks, slew at 196 pins and IR drop 0.519% | part-signoff-10, open |
| partition power and static IR drop | per limits | 74.7 mW; 0.503% VDD, 0.519% VSS against 0.5% | part-signoff-10, open |
| top clock tree | met at SS and FF | flow constraints SS -180.6 ps (scan_en to a clock gate, which sign-off holds constant), FF +30.0 ps; hold -5.0 ps SS, -9.3 ps FF; 23 clock gates moved to near taps | top-cts-16, open |
| top global route | no overflow | 75 overflows after ten iterations; repaired inside an incremental route on placement estimates, 478 overflows after it; SS setup -540.2 ps (descriptor macro to the address generator), hold -55.1 ps SS, -119.4 ps FF on the routes | top-grt-20, open |
| top detailed route | clean | 3 router violations after twelve passes, at the lower pins of the stacked staging macros, as on the earlier outline | top-drt-08, open |
| top extracted timing | met at SS and FF | SS setup -623.8 ps, TT -356.1 ps, FF -195.1 ps; hold -187.9 ps SS, -249.5 ps FF; 2,801 slew misses; port skew 269.4 ps against 47.15; clock-pin slew 191.7 ps against 60 at 7 pins; no repair after the tree | top-signoff-09, open |
| top static IR drop | 1.5% | 7.46% VDD and 7.02% VSS, at the single feed node of u_part1 and u_part3 | top-signoff-09, open |
| top GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS and views; whole run in 119.6 minutes: SIGNOFF FAIL, 21 checks pass, on the LVS pending row whose short is gone and one DRC marker in u_part1's west band (rows now mended); routing 3 violations and no shorts; no LVS short | top-finish-08, top-signoff-09, open |
| flat timing and clock-pin slew, routed | met | func setup -623.8 ps SS, -195.1 ps FF; hold -187.9 ps SS, -249.5 ps FF; -340.9 ps setup and -123.2 ps hold across the boundary; 386 clock pins over 60 ps, worst 718.1 ps at a partition's clock root | flat-timing-07, clock-slew-14, open |

Closed: the specification and interface, review table, macro map, both
Murphi models (`make model`), the reference model, full-size RTL of every
unit and all 69 macros, the testbench and its coverage, constraints of both
modes, the flow of both levels to GDS and views, run end to end on the
partition (part-drt-12, part-finish-12) and on the top (top-drt-08,
top-finish-08 on the earlier flow), the partition's global route without
overflow and its repair inside the same session (part-grt-27), the
passing bus repeaters in the channels (top-place-13), the whole `signoff
run` of the partition (part-signoff-10) and of the top (top-signoff-09),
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
  committed flow routes the partition again, which was not run;
- the top's timing: after its repair the worst setup path runs from the
  descriptor macro, clocked 130 ps after the capture registers, through the
  address generator (-540.2 ps at global route, top-grt-20); on the earlier
  flow the routed top had -623.8 ps SS setup on the then unrepeated passing
  bus, -249.5 ps FF hold, port skew 269.4 ps at the north band's stage-1
  registers and 2,801 slew misses (top-signoff-09). The repair reads
  placement estimates, since on global-route parasitics it did not
  progress (top-grt-17, top-grt-18);
- the top's static drop of 7.46% / 7.02% against 1.5% (top-signoff-09),
  set by the one node at which each partition's whole current enters the
  top's grid (49 to 52 mV) and by the east band's rows;
- the top's layout on this flow: detailed route, finish, views and
  sign-off of top-grt-20;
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
