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

![tsb_part routed in twenty passes and filled (part-drt-08, the same layout as part-drt-07)](runs/img/tsb_part_route.png)

![tsb_top routed in twelve passes and filled, with the partition of part-drt-08 (top-drt-07, top-finish-07)](runs/img/tsb_top_route.png)

![tsb_top placed (top-place-11)](runs/img/tsb_top_place.png)

## Status

The design is not signed off. Both levels are synthesized at full size and
placed at 943 ps, the testbench and its mutants pass at both levels, and line
and branch coverage is measured in CI.

The partition runs through the flow to GDS, hand-off views and a whole
`signoff run` in both modes, which ends SIGNOFF OPEN: 20 checks pass and
every miss stands in `signoff/pending` (part-drt-08, part-signoff-07, the
same figures as part-drt-07 and part-signoff-05). Placed at a density of
0.60, which spreads the west band's crossbar over the whole band, its
global route has 1,675 overflows, and its router, allowed twenty passes,
leaves 211 violations, 127 of them where the global route takes wires
across the east macro column. Sign-off counts 298 routing violations, 2
DRC markers and 8 LVS shorts, SS setup -145.1 ps and FF hold -17.0 ps. No
repair runs after its global route: an incremental reroute after repair
did not end (part-grt-17), a whole second route after repair left FF
hold worse than no repair at all (-43.8 ps at global route): -77.4 ps with
hold buffers (part-grt-18) and -129.1 ps without them (part-grt-19), and
an incremental route cannot carry a hold repair on the overflowing route
either (part-grt-20).

The top of the current flow is placed, clocked, routed in twelve router
passes and filled into a GDS with the routed partition, and its views are
written (top-place-11, top-cts-11, top-grt-11, top-drt-07, top-finish-07).
Its hold repair after the tree uses the HB4xp67 delay cell first and BUFx2
for what that leaves: 6,247 delay cells took the place of 14,137 BUFx2,
which had filled the north band under the passing bus pins with five to
eight buffers on every input (top-cts-11). The router then converges: 3
violations after twelve passes, against 1,180 after four (top-drt-06).
Its clock nets are routed on M6 and M7 (top-grt-06). From top-grt-08 on,
the stage's check has read 80 overflows and so skipped the repair after
global routing, but those 80 come from the congestion report of
top-grt-07, which the router leaves in place when a later route ends
without overflow: the router's own final report of top-grt-11 shows
none (top-cts-12). The flow still reads that file; `route.tcl` must
remove it before each global route.

`make signoff` ran over the build folder, where every flow stage was up
to date, and ran each of its steps to the end (top-signoff-08). The
top's whole `signoff run` ended for the first time, in 109 minutes on
four cores. Every logic and function check passes, as do macros, grid,
placement, power, corners, parasitics, sdc, constrained, exceptions,
crossings and mutants, and the drc deck finds no marker in the windows
that it ran on. The run says SIGNOFF FAIL on one item, the pending row of
the top's drc that this layout no longer breaks; the row is removed and
the run was not repeated within the session. Open are 3 routing
violations (the lower pins of the stacked staging macros), 1 LVS short
at the partitions' `lsu_rsp_rdata[46]` pins, setup -421.1 ps and hold
-152.3 ps, port skew 137.6 ps against 47.15, clock-pin slew 146.7 ps
against 60 at 4 pins, slew at 2,261 pins, a static drop of 7.29% / 7.45%
against 1.5% (set by the one node at which each partition's current
enters), and levels, which reads the partition's OPEN run. Setup, hold
and port skew are set by late gated clock branches: the `ag` and `pa`
clock gates take their clock from a leaf buffer 190 um south of them.

RTL freeze is declared at commit 50de773, the last change to `rtl/`. From it
on, CI runs the coverage check, and an RTL change needs its reason from a
report or a failing test in its commit message.

The figures below come from the runs that each row names; the commit
column of `runs/runs.csv` gives the flow each run used. The partition's
current figures come from the flow files of commit b03c149 (part-drt-08,
part-signoff-07, clock-slew-11), whose partition files are unchanged
since, and the top's from the flow files of commit ca964f2 (top-cts-11,
top-drt-07, top-signoff-08, flat-timing-06, clock-slew-10), run by
`make signoff` with the Makefile of commit 8ec7ee9. The commits after
them change records, documents, the README, the Makefile's clock-slew
step (both of its checks now run when the first fails) and the testbench,
whose workload now ends with a sequence that catches the partition's one
surviving mutant (part-mutants-01; only `bench_cycles` changes, from 5,553
to 5,585, and the whole runs above used the bench before it). Those
marked CI were made by `.ci/run` on a clean clone of commit db13481 with
an empty HOME (16 passed, 0 failed). Timing is at SS 0.63 V 100 C with
5% OCV (10% on the typical-only SRAM views). Placed figures have an ideal
clock and estimated wires, so they are estimates until the layout is
extracted.

| target | specification | measured | source |
|---|---|---|---|
| conflict-free returns per 1,000 cycles | at least 1,000 | 1,000 | bench, CI |
| load-store read latency | 6 cycles | 6 | bench, CI |
| returns per 1,000 cycles, a new descriptor each | reported | 472 | bench, CI |
| bench runs | all pass | 12 of 12 | CI |
| mutants caught, top | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | CI |
| line and branch coverage | at least 90% | 100.0% lines (387/387), 99.2% branches (123/124) | coverage, CI |
| partition WNS at placement | within -47 ps | +103.8 ps, TNS 0 | place-part, CI |
| top WNS at placement | within -47 ps | -251.6 ps, TNS -20,245.3 ps (func mode -50.1 ps) | top-place-11, open |
| partition utilization at floorplan | 46% to start | 37.0% (outline sized for routing) | place-part, CI; part-grt-13 |
| partition outline | near-square, up to 1:1.2 | 124.2 x 116.4 um (1.067) | place-part, CI |
| top outline | about 230 x 510 um | 230.3 x 543.8 um, partitions 5.4 um from the east edge | top-place-11 |
| cells at synthesis, top and 4 partitions | about 103,000 | 34,087 + 4 x 19,069 = 110,363 | synth-top, synth-part (commit 50de773) |
| scan chains | 8 and 12, at most 800 flops | 8 of up to 550; 12 of up to 727 | CI; top-place-10 |
| SLVT share | at most 35% | 16.5% partition, 6.9% top | CI; top-place-10 |
| withdrawn 256x64 in any flow list or netlist | none | none | check-withdrawn, CI |
| partition setup and hold after the clock tree | met at SS and FF | SS +4.7 ps, FF hold +1.9 ps, 3,598 hold buffers | part-grt-16 |
| partition global route | no overflow | 1,675 after 30 iterations, handed to the detailed router (5,323 at a density of 0.85, part-grt-14); a second route after repair overflowed 3,122 times and lost hold (part-grt-18) | part-grt-16, part-drt-08, open |
| partition detailed route | clean | 211 router violations after twenty passes, 199 to 408 over the last four (2,821 after five, part-drt-06) | part-drt-07, part-drt-08, open |
| partition extracted timing | met at SS and FF | SS setup -145.1 ps, TT -15.4 ps, FF met; hold -7.4 ps SS, -17.0 ps FF; clock-pin slew 158.7 ps at 3 pins (TT) | part-signoff-07, open |
| partition GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS written; SIGNOFF OPEN: 20 checks pass, every miss is in `signoff/pending`: routing (298 violations, 65 shorts), DRC (2), 8 LVS shorts, slack, clocks, slew at 452 pins and IR drop 0.547% | part-signoff-07, open |
| partition power and static IR drop | per limits | 74.5 mW; 0.547% VDD, 0.514% VSS against 0.5% | part-signoff-07, open |
| top clock tree | met at SS and FF | SS -113.4 ps, TNS -14,584.5 ps; hold +9.7 ps SS, -5.0 ps FF; 6,247 HB4xp67 and 12 BUFx2 for hold (14,137 BUFx2 in top-cts-07) | top-cts-11, open |
| top global route | no overflow | none by the router's final report; the stage read 80 from the stale report of top-grt-07 and skipped its repair (top-cts-12); SS setup -509.3 ps (the flow-only scan_en path), hold -57.7 ps SS and -113.5 ps FF on the flow's constraints | top-grt-11, open |
| top detailed route | clean | 3 router violations after twelve passes, the lower pins of the stacked staging macros (1,180 after four, top-drt-06) | top-drt-07, open |
| top extracted timing | met at SS and FF | SS setup -421.1 ps, FF hold -152.3 ps (-369.4 and -131.3 ps in top-signoff-06), 2,261 slew misses, port skew 137.6 ps against 47.15 (96.5), clock-pin slew 146.7 ps against 60 at 4 pins | top-signoff-08, open |
| top static IR drop | 1.5% | 7.29% VDD and 7.45% VSS, both at u_part3's single feed node (13.25% VDD in top-signoff-04, from a channel row fed at its ends) | top-signoff-08, open |
| top GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS and views of the current top; whole run in 109 minutes: SIGNOFF FAIL on the stale pending row of drc alone (drc finds no marker), 21 checks pass; routing 3 violations and no shorts, 1 LVS short (1,137, 251, 115 and 180 DRC markers in top-signoff-06) | top-finish-07, top-signoff-08, open |
| flat timing and clock-pin slew, routed | met | func setup -582.3 ps SS, -141.1 ps FF; hold -95.9 ps SS, -152.3 ps FF; -582.3 ps setup and -44.9 ps hold across the boundary; 286 clock pins over 60 ps, worst 493.4 ps (partition alone: 54, worst 161.4 ps) | flat-timing-06, clock-slew-10, clock-slew-11, open |

Closed: the specification and interface, review table, macro map, both
Murphi models (`make model`), the reference model, full-size RTL of every
unit and all 69 macros, the testbench and its coverage, constraints of both
modes, the flow of both levels to GDS and views, run end to end on the
partition (part-drt-08) and on the top (top-drt-07, top-finish-07), a
`make signoff` over the build folder that ran every step to its end, with
the whole `signoff run` of each level (part-signoff-07, top-signoff-08),
every logic and function check of the top's sign-off and its macros,
grid, placement, power, corners, parasitics, sdc, constrained, exceptions
and crossings checks, the top's drc on the windows that the deck ran on,
and the project's own checks: four-state reset simulation, scan shift
through all 44 chains, floorplan and withdrawn-macro checks, coverage,
flat timing across the hierarchy and clock-pin slew, each shown failing
on a bad input in CI.

Open:

- the partition's routing (211 router violations after twenty passes,
  where the count stalled, 127 of them where the global route takes
  wires across the east macro column; 298 routing violations, 65 routing
  shorts, 8 LVS shorts and 2 DRC markers by sign-off's count), its timing,
  slew and clock-pin slew, which no repair after routing has touched (both
  trials of one broke the reroute, eco-01 and eco-02) and no repair after
  global routing either: with its 1,675 overflows the incremental reroute
  after repair did not end (part-grt-17), a whole second route after
  repair lost hold (part-grt-18, part-grt-19), and a hold repair on an
  incremental route stopped with GRT-0232 (part-grt-20); and its static
  drop of 0.547%. Both repairs wait for a global route without overflow,
  which needs a floorplan that keeps those wires out of the macro column.
  Delay cells for hold, as at the top, took 71 overflows off but lost
  16 ps of setup (part-grt-21), so the partition's flow is unchanged;
- the wider partition floorplan of part-grt-15 (bank channels of
  12.96 um), tried before the west band was spread and not taken up;
- the top's repair after global routing, which the stage skips on 80
  overflows read from the stale congestion report of top-grt-07 while
  the route itself has none (top-cts-12); `route.tcl` must remove the
  report before each global route, which re-runs both levels' routing.
  A repair on the top's route ran for 40 minutes in top-grt-08 without
  ending. Also the router's last 3 violations, at the lower pins of the
  stacked staging macros, which need a gap in the stack (top-drt-07);
- the top's one LVS short, which joins VDD, VSS and the nets of
  `lsu_rsp_rdata[46]` of `u_part0` and `u_part1` at the partitions' east
  edge and was not traced further (top-signoff-08);
- the top's clock tree, whose gated branches arrive late once routed.
  The `ag` and `pa` clock gates take their clock from
  `clkbuf_leaf_20_gclk`, 190 um south of them, through three buffers that
  repair added on that wire, so `ag_clk` reaches its registers at 929 ps
  SS against a mean of 727 ps (top-drt-07); this sets the worst setup,
  hold and much of the port skew (137.6 ps, top-signoff-08). A tree built
  on a heavier clock wire estimate was worse at every corner (top-cts-08),
  and moving the late gates to earlier taps in two rounds on a global
  route did not converge (top-cts-09);
- the top's static drop (7.29% VDD, 7.45% VSS against 1.5%), set by the one
  node at which each partition's whole current enters the top's grid (44
  to 52 mV) and by the east band's rows (up to 23 mV VDD, 33 mV VSS)
  (top-signoff-08, top-ir-01);
- a whole top `signoff run` without the stale drc row, whose removal came
  after top-signoff-08, and `make signoff` from a clean checkout with an
  empty build folder, which was not run; top-signoff-08 reused every flow
  stage from the build folder by its content key;
- flat timing and clock-pin slew, which run on the routed levels and fail
  (flat-timing-06, clock-slew-10, clock-slew-11). Flat timing counts 86
  drivers as unannotated: 78 sequencer inputs that no packet reads and 8
  descriptor macro outputs (rd_out[63:56]), none of which drives a load;
  the check still counts them as misses.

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
