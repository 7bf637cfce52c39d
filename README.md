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

![tsb_part routed in twenty passes and filled (part-drt-10)](runs/img/tsb_part_route.png)

![tsb_top of the earlier outline, routed in twelve passes and filled, with the partition of part-drt-08 (top-drt-07, top-finish-07)](runs/img/tsb_top_route.png)

![tsb_top placed on the partition of 124.2 x 128.5 um (top-place-12)](runs/img/tsb_top_place.png)

## Status

The design is not signed off. Both levels are synthesized at full size and
placed at 943 ps, the testbench and its mutants pass at both levels, and line
and branch coverage is measured in CI.

The partition now has a 40 um band between its macro blocks, the only
horizontal path past the macros, whose M2 and M4 are blocked. Its core is
122.0 x 126.4 um (31.3% at the floorplan) and its outline 124.2 x 128.5 um.
With the 27.8 um band its global route left 1,675 overflows on M2 and M4 and
its router 211 violations; with the new band the global route has none
(part-grt-23, part-grt-24). The router leaves 200 violations after twenty
passes (part-drt-10), 185 of them in the west band at x 10 to 40 um, where
the crossbar's cells stand densest. The partition repairs nothing after
global routing: a whole second route after repair left FF hold at -139.6 ps
against -76.3 ps before it, and an incremental route stopped on GRT-0232
once the hold buffers were in (part-grt-23). Its whole `signoff run` ends
SIGNOFF OPEN with 20 checks passed (part-signoff-08): 200 routing violations
with 19 shorts, 18 LVS shorts and 19 DRC markers, nearly all in the west
band; setup -127.5 ps SS (-145.1 ps with the low band) and hold -64.3 ps FF
(-17.0 ps), which no repair touches; port skew 55.3 ps against 47.15;
clock-pin slew 64.5 ps at one pin; slew at 106 pins; and a static drop of
0.557% against 0.5%.

The top's flow now repairs after global routing when the route has no
overflow. Up to top-grt-11 its stage read 80 overflows from a stale
congestion report and skipped that repair; `route.tcl` now removes the
report before each route and checks its count against the router's own
total. The top's tree moves clock gates whose registers lie off the mean,
or whose driver stands far away, to near taps (top-cts-13). On the
earlier outline that took setup at global route from -509.3 ps to -365.7
ps and FF hold from -113.5 ps to -73.9 ps. The repair after that route
took 65 minutes for setup (worst -103.7 ps in the func mode) and mended
hold at about 30 endpoints a minute, of 4,057; it was stopped when the
partition's outline changed.

With the taller partition the top grows to 230.3 x 592.4 um. It is
placed (top-place-12, func setup -65.9 ps), and its tree and global route
ran (cts15, top-cts-14): setup -145.1 ps at the tree, and a global route
with 11 overflows in three cells north-east of the staging stack, on
broadcast wires, so the stage skips its repair (setup -472.6 ps SS, FF hold
-165.0 ps on the flow's constraints). The top on the new partition has no
detailed route, GDS or sign-off run yet.

The last top GDS and the last whole top `signoff run` are those of the
earlier outline (top-finish-07, top-signoff-08, flow of commit ca964f2):
setup -421.1 ps, hold -152.3 ps, 3 routing violations at the stacked
staging macros, port skew 137.6 ps against 47.15, static drop 7.29% and
one LVS short. That short lies inside the partition: its router left
the M4 wire of `lsu_rsp_rdata[46]` over a VSS via pad in the macro
column (part-drt-08), and the top traces the partition only to its pins.

RTL freeze is declared at commit 50de773, the last change to `rtl/`. From it
on, CI runs the coverage check, and an RTL change needs its reason from a
report or a failing test in its commit message.

The figures below come from the runs that each row names; the commit column
of `runs/runs.csv` gives the flow each run used. The partition's figures
come from the flow files of commit 075b30b (part-place-05, part-cts-06,
part-grt-24, part-drt-10, part-signoff-08), which the commits after it leave
unchanged. The top's figures marked "earlier outline" come from the flow
files of commit ca964f2 with the partition of 124.2 x 116.4 um (top-cts-11,
top-drt-07, top-signoff-08, flat-timing-06, clock-slew-10), those of
top-cts-13 and top-grt-13 from commit a87c7c4 on the same outline, and those
of the new outline from commit 075b30b (top-place-12, cts15). Those marked
CI were made by `.ci/run` on a clean clone of commit b476fb1 with an empty
HOME (16 passed, 0 failed; the commits after it change records, documents
and `signoff/pending` only). Timing is at SS 0.63 V 100 C with 5% OCV (10%
on the typical-only SRAM views). Placed figures have an ideal clock and
estimated wires, so they are estimates until the layout is extracted.

| target | specification | measured | source |
|---|---|---|---|
| conflict-free returns per 1,000 cycles | at least 1,000 | 1,000 | bench, CI |
| load-store read latency | 6 cycles | 6 | bench, CI |
| returns per 1,000 cycles, a new descriptor each | reported | 472 | bench, CI |
| bench runs | all pass | 12 of 12 | CI |
| mutants caught, top | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | CI |
| line and branch coverage | at least 90% | 100.0% lines (387/387), 99.2% branches (123/124) | coverage, CI |
| partition WNS at placement | within -47 ps | +121.6 ps, TNS 0 | part-place-05, CI |
| top WNS at placement | within -47 ps | -318.2 ps, TNS -38,730.8 ps (func mode -65.9 ps) | top-place-12, open |
| partition utilization at floorplan | 46% to start | 31.3% (outline sized for routing) | part-place-05, CI; part-grt-23 |
| partition outline | near-square, up to 1:1.2 | 124.2 x 128.5 um (1.035) | part-place-05, CI |
| top outline | about 230 x 510 um | 230.3 x 592.4 um, partitions 5.4 um from the east edge | top-place-12 |
| cells at synthesis, top and 4 partitions | about 103,000 | 34,087 + 4 x 19,069 = 110,363 | synth-top, synth-part (commit 50de773) |
| scan chains | 8 and 12, at most 800 flops | 8 of up to 550; 12 of up to 727 | CI; top-place-10 |
| SLVT share | at most 35% | 16.5% partition, 6.9% top | CI; top-place-10 |
| withdrawn 256x64 in any flow list or netlist | none | none | check-withdrawn, CI |
| partition setup and hold after the clock tree | met at SS and FF | SS +12.1 ps; hold +6.4 ps SS, -1.4 ps FF; 3,286 hold buffers | part-cts-06, open |
| partition global route | no overflow | none after 30 iterations (1,675 with the 27.8 um band, part-grt-16); no repair after it | part-grt-24 |
| partition detailed route | clean | 200 router violations after twenty passes, 185 of them in the west band at x 10 to 40 um; 21 shorts (211 and 157 with the 27.8 um band, part-drt-08) | part-drt-10, open |
| partition extracted timing | met at SS and FF | SS setup -127.5 ps, TT -8.3 ps, FF met; hold -38.5 ps SS, -64.3 ps FF; port skew 55.3 ps against 47.15; clock-pin slew 64.5 ps at 1 pin (TT) | part-signoff-08, open |
| partition GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS written; SIGNOFF OPEN: 20 checks pass, every miss is in `signoff/pending`: routing (200 violations, 19 shorts), DRC (19 in the sampled windows), 18 LVS shorts, slack, clocks, slew at 106 pins and IR drop 0.557% | part-signoff-08, open |
| partition power and static IR drop | per limits | 74.4 mW; 0.557% VDD, 0.554% VSS against 0.5% | part-signoff-08, open |
| top clock tree | met at SS and FF | SS -145.1 ps, hold +2.1 ps SS, -7.4 ps FF on the new outline (cts15); on the earlier outline SS -93.9 ps, hold +12.3 ps SS and +0.6 ps FF, with 31 clock gates moved to near taps (top-cts-13) | cts15, top-cts-13, open |
| top global route | no overflow | 11 overflows north-east of the staging stack on the new outline, so no repair: SS setup -472.6 ps, FF hold -165.0 ps on the flow's constraints (cts15); none on the earlier outline, where setup repair took 65 minutes and hold repair was stopped (top-grt-13) | cts15, top-grt-13, open |
| top detailed route | clean | earlier outline: 3 router violations after twelve passes, the lower pins of the stacked staging macros (1,180 after four, top-drt-06) | top-drt-07, open |
| top extracted timing | met at SS and FF | earlier outline: SS setup -421.1 ps, FF hold -152.3 ps (-369.4 and -131.3 ps in top-signoff-06), 2,261 slew misses, port skew 137.6 ps against 47.15 (96.5), clock-pin slew 146.7 ps against 60 at 4 pins | top-signoff-08, open |
| top static IR drop | 1.5% | earlier outline: 7.29% VDD and 7.45% VSS, both at u_part3's single feed node (13.25% VDD in top-signoff-04, from a channel row fed at its ends) | top-signoff-08, open |
| top GDS and whole sign-off run, both modes | SIGNOFF PASS | earlier outline: GDS and views; whole run in 109 minutes: SIGNOFF FAIL on the stale pending row of drc alone (drc finds no marker), 21 checks pass; routing 3 violations and no shorts, 1 LVS short (1,137, 251, 115 and 180 DRC markers in top-signoff-06) | top-finish-07, top-signoff-08, open |
| flat timing and clock-pin slew, routed | met | earlier outline: func setup -582.3 ps SS, -141.1 ps FF; hold -95.9 ps SS, -152.3 ps FF; -582.3 ps setup and -44.9 ps hold across the boundary; 286 clock pins over 60 ps, worst 493.4 ps (partition alone: 54, worst 161.4 ps) | flat-timing-06, clock-slew-10, clock-slew-11, open |

Closed: the specification and interface, review table, macro map, both
Murphi models (`make model`), the reference model, full-size RTL of every
unit and all 69 macros, the testbench and its coverage, constraints of both
modes, the flow of both levels to GDS and views, run end to end on the
partition (part-drt-10) and, on the earlier outline, on the top
(top-drt-07, top-finish-07), the partition's global route without
overflow (part-grt-24), the whole `signoff run` of the partition
(part-signoff-08) and, on the earlier outline, of the top (top-signoff-08),
and the project's own checks: four-state reset simulation, scan shift
through all 44 chains, floorplan and withdrawn-macro checks, coverage,
flat timing across the hierarchy and clock-pin slew, each shown failing
on a bad input in CI.

Open:

- the partition's routing: 200 router violations after twenty passes, 185 of
  them in the west band at x 10 to 40 um where the crossbar's cells stand
  densest (part-drt-10), and by sign-off's count 200 routing violations, 19
  routing shorts, 18 LVS shorts and 19 DRC markers in the windows that the
  deck ran on (part-signoff-08);
- the partition's timing, slew and clock-pin slew (SS setup -127.5 ps, FF
  hold -64.3 ps, port skew 55.3 ps, slew at 106 pins, and 42 clock tree pins
  over 60 ps by the project's own check, worst 269.5 ps (clock-slew-12)),
  which no repair touches after global routing. A whole second route after
  repair lost hold (-139.6 ps FF) and an incremental one stopped on GRT-0232
  (part-grt-23); the partition's clock leaves arrive up to 156 ps late after
  a second route. A repair of the routed layout is needed (eco.tcl is not
  part of the flow);
- the partition's static drop of 0.557% against 0.5% (part-signoff-08);
- the top on the new partition: its global route leaves 11 to 20 overflows,
  in three cells north-east of the staging stack on broadcast wires, so its
  repair is skipped, and it has no detailed route, GDS, views or sign-off
  run yet (cts15, top-cts-14). Its setup after the tree is -145.1 ps, 51 ps
  worse than on the earlier outline;
- the top's repair after global routing, which took 65 minutes for setup and
  mended hold at about 30 endpoints a minute on the earlier outline
  (top-grt-13); most of its hold misses are at the partitions' load-store
  inputs, whose hold comes from the partition's views of its clock tree
  stage, not of its routed layout;
- the top's own layout issues measured on the earlier outline
  (top-signoff-08): 3 router violations at the lower pins of the stacked
  staging macros, which need a gap in the stack, port skew 137.6 ps against
  47.15, and a static drop of 7.29% / 7.45% against 1.5%, set by the one
  node at which each partition's whole current enters the top's grid (44 to
  52 mV) and by the east band's rows;
- the levels check of the top, which needs the partition's run to say PASS;
- `make signoff` from a clean checkout with an empty build folder, which was
  not run; every whole run so far reused flow stages from the build folder
  by their content key;
- flat timing and clock-pin slew, which run on the routed levels and fail
  (flat-timing-06, clock-slew-10, clock-slew-11, on the earlier outline).
  Flat timing counts 86 drivers as unannotated: 78 sequencer inputs that no
  packet reads and 8 descriptor macro outputs (rd_out[63:56]), none of which
  drives a load; the check still counts them as misses.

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
| `make route-part`, `make finish-part`, `make views-part` | the partition's clock tree, routing, fill and GDS, and hand-off views |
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
