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

![tsb_part repaired after global routing, routed in twenty passes and filled (part-drt-11)](runs/img/tsb_part_route.png)

![tsb_top on the taller partition, routed in twelve passes and filled, with the partition of part-drt-10 (top-drt-08, top-finish-08)](runs/img/tsb_top_route.png)

![tsb_top placed on the partition of 124.2 x 128.5 um (top-place-12)](runs/img/tsb_top_place.png)

## Status

The design is not signed off. Both levels are synthesized at full size and
placed at 943 ps, the testbench and its mutants pass at both levels, and line
and branch coverage is measured in CI.

The partition has a 40 um band between its macro blocks, the only
horizontal path past the macros, whose M2 and M4 are blocked. Its core is
122.0 x 126.4 um (31.3% at the floorplan) and its outline 124.2 x 128.5 um;
its global route has no overflow (part-grt-24). Its timing is now repaired
after global routing by a stage of its own, `grt_repair.tcl`, which reads
the global route's database and repairs inside an incremental route of the
changed nets only, so that the clock nets keep their first routes
(part-repair-02): setup went from -117.0 to -85.9 ps SS and hold from
-42.9 / -76.3 ps to -3.2 / -18.6 ps SS / FF at global route, with 2,907
hold buffers. A whole second route after repair had lost that hold
(part-grt-23), and so did a repair of the routed layout followed by a whole
new route (eco-04); a repair of the routed layout with only the changed
nets rerouted broke the detailed router's first pass (eco-03). The
incremental route does not count the kept nets' demand, so the detailed
router then met more conflicts: it left 779 violations after twenty passes
(200 before), 767 of them in the west band at x 0 to 40 um, where the
crossbar's cells stand densest (part-drt-11). The partition's whole
`signoff run` ends SIGNOFF OPEN with 19 checks passed (part-signoff-09):
hold -10.6 ps SS and -19.8 ps FF at 20 endpoints (-64.3 ps at 676 before),
setup -110.7 ps SS (-127.5 ps) and met at TT, slew at 65 pins (106), a
static drop of 0.537% against 0.5%, port skew 56.6 ps against 47.15 and
clock-pin slew 65.9 ps at one pin; and from the layout 779 routing
violations, 60 LVS shorts and 71 DRC markers in the sampled windows, nearly
all in the west band.

The top on the taller partition (230.3 x 592.4 um) is routed and has a GDS
and views (top-drt-08, top-finish-08), without any repair after its tree:
its global route leaves 11 overflows north-east of the staging stack, on
broadcast wires, so the stage skips its repair (top-grt-15). The router
leaves the same 3 violations at the stacked staging macros as on the
earlier outline. Its whole `signoff run` (top-signoff-09, with the
partition of part-signoff-08) ends SIGNOFF FAIL with 21 checks passed: the
LVS short of the earlier partition is gone, so its pending row had to go,
and one DRC marker in u_part1's west band had no row; both rows are now
mended. Setup is -623.8 ps SS, on the passing bus between its north and
south stages (the die's height of wire, unbuffered); hold -187.9 ps SS and -249.5 ps
FF; port skew 269.4 ps at the north band's stage-1 registers; 2,801 slew
misses; static drop 7.46% / 7.02%. Flat timing (flat-timing-07) agrees,
and adds -340.9 ps setup and -123.2 ps hold across the boundary.

RTL freeze is declared at commit 50de773, the last change to `rtl/`. From it
on, CI runs the coverage check, and an RTL change needs its reason from a
report or a failing test in its commit message.

The figures below come from the runs that each row names; the commit column
of `runs/runs.csv` gives the flow each run used. The partition's figures
come from the flow files of commit 6a56b1c for the repair stage and the
stages after it (part-repair-02, part-drt-11, part-signoff-09) and of
commit 075b30b before it (part-place-05, part-cts-06, part-grt-24). The
top's figures come from the flow files of commit 075b30b, run at commit
4797871, with the partition of part-drt-10 (top-place-12, top-cts-15 to
top-finish-08, top-signoff-09, flat-timing-07, clock-slew-14); the
committed flow now builds the top's GDS and views on the repaired
partition, which no top run has used yet. Those marked CI were made by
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
| partition global route | no overflow | none after 30 iterations (1,675 with the 27.8 um band, part-grt-16); repaired inside an incremental route: setup -85.9 ps SS, hold -3.2 ps SS and -18.6 ps FF, 2,907 hold buffers (part-repair-02) | part-grt-24, part-repair-02 |
| partition detailed route | clean | 779 router violations after twenty passes, 767 of them in the west band at x 0 to 40 um; 100 shorts (200 and 21 without the repair, part-drt-10) | part-drt-11, open |
| partition extracted timing | met at SS and FF | SS setup -110.7 ps, TT met, FF met; hold -10.6 ps SS, -19.8 ps FF (20 endpoints); port skew 56.6 ps against 47.15; clock-pin slew 65.9 ps at 1 pin (TT) | part-signoff-09, open |
| partition GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS written; SIGNOFF OPEN: 19 checks pass, every miss is in `signoff/pending`: routing (779 violations), DRC (71 in the sampled windows), 60 LVS shorts, slack, clocks, slew at 65 pins and IR drop 0.537% | part-signoff-09, open |
| partition power and static IR drop | per limits | 74.7 mW; 0.537% VDD, 0.519% VSS against 0.5% | part-signoff-09, open |
| top clock tree | met at SS and FF | SS -145.1 ps, hold +2.1 ps SS, -7.4 ps FF, 14 clock gates moved to near taps (top-cts-15) | top-cts-15, open |
| top global route | no overflow | 11 overflows north-east of the staging stack, so no repair: SS setup -472.6 ps, FF hold -165.0 ps on the flow's constraints | top-grt-15, open |
| top detailed route | clean | 3 router violations after twelve passes, at the lower pins of the stacked staging macros, as on the earlier outline | top-drt-08, open |
| top extracted timing | met at SS and FF | SS setup -623.8 ps, TT -356.1 ps, FF -195.1 ps; hold -187.9 ps SS, -249.5 ps FF; 2,801 slew misses; port skew 269.4 ps against 47.15; clock-pin slew 191.7 ps against 60 at 7 pins; no repair after the tree | top-signoff-09, open |
| top static IR drop | 1.5% | 7.46% VDD and 7.02% VSS, at the single feed node of u_part1 and u_part3 | top-signoff-09, open |
| top GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS and views; whole run in 119.6 minutes: SIGNOFF FAIL, 21 checks pass, on the LVS pending row whose short is gone and one DRC marker in u_part1's west band (rows now mended); routing 3 violations and no shorts; no LVS short | top-finish-08, top-signoff-09, open |
| flat timing and clock-pin slew, routed | met | func setup -623.8 ps SS, -195.1 ps FF; hold -187.9 ps SS, -249.5 ps FF; -340.9 ps setup and -123.2 ps hold across the boundary; 386 clock pins over 60 ps, worst 718.1 ps at a partition's clock root | flat-timing-07, clock-slew-14, open |

Closed: the specification and interface, review table, macro map, both
Murphi models (`make model`), the reference model, full-size RTL of every
unit and all 69 macros, the testbench and its coverage, constraints of both
modes, the flow of both levels to GDS and views, run end to end on the
partition (part-drt-11) and on the top on the taller partition
(top-drt-08, top-finish-08), the partition's global route without
overflow (part-grt-24) and its repair after it (part-repair-02), the whole
`signoff run` of the partition (part-signoff-09) and of the top
(top-signoff-09), and the project's own checks: four-state reset
simulation, scan shift through all 44 chains, floorplan and
withdrawn-macro checks, coverage, flat timing across the hierarchy and
clock-pin slew, each shown failing on a bad input in CI.

Open:

- the partition's routing: 779 router violations after twenty passes, 767
  of them in the west band at x 0 to 40 um (part-drt-11), and by sign-off's
  count 21 of 25 routing rule items, 60 LVS shorts and 71 DRC markers in
  the windows that the deck ran on (part-signoff-09). The repair's nets
  were routed incrementally without the other nets' demand
  (part-repair-02); repairing in the same session as the first global
  route, and spreading the crossbar's cells in the west band, are next;
- the partition's timing, slew and clock-pin slew (part-signoff-09): SS
  setup -110.7 ps at 161 endpoints, hold -19.8 ps FF at 20, port skew 56.6
  ps, slew at 65 pins, one clock pin at 65.9 ps, and 67 clock tree pins
  over 60 ps by the project's own check, worst 143.5 ps at the clock root
  (clock-slew-13);
- the partition's static drop of 0.537% against 0.5% (part-signoff-09);
- the top's repair: its global route leaves 11 overflows in three cells
  north-east of the staging stack, on broadcast wires, so `route.tcl`
  skips its repair (top-grt-15), and the routed top carries the tree's
  timing unrepaired (top-signoff-09: setup -623.8 ps SS, hold -249.5 ps
  FF, port skew 269.4 ps, 2,801 slew misses). The partition's repair stage
  (`grt_repair.tcl`) allows overflow in its incremental route and would
  serve the top too; on the earlier outline the top's repair after global
  routing took 65 minutes for setup and mended hold at about 30 endpoints a
  minute (top-grt-13);
- the top's own layout issues (top-signoff-09): 3 router violations at the
  lower pins of the stacked staging macros, which need a gap in the stack,
  and a static drop of 7.46% / 7.02% against 1.5%, set by the one node at
  which each partition's whole current enters the top's grid (49 to 52 mV)
  and by the east band's rows;
- the top on the repaired partition: the committed flow rebuilds the top's
  finish, views and sign-off on it, which was not run;
- the levels check of the top, which needs the partition's run to say PASS;
- `make signoff` from a clean checkout with an empty build folder, which was
  not run; every whole run so far reused flow stages from the build folder
  by their content key, and the partition's repair, whose detailed route
  took about 2.5 hours on 10 threads, makes it longer than one session;
- flat timing and clock-pin slew, which run on the routed levels and fail
  (flat-timing-07, clock-slew-14). Flat timing counts 90 drivers as
  unannotated; on the earlier outline 86 were 78 sequencer inputs that no
  packet reads and 8 descriptor macro outputs (rd_out[63:56]), none of
  which drives a load (flat-timing-06); the check still counts them as
  misses;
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
