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

![tsb_part routed in twenty passes and filled (part-drt-07, part-signoff-05)](runs/img/tsb_part_route.png)

![tsb_top routed in one pass and filled, with the partition of part-drt-07 (top-drt-05, top-finish-05)](runs/img/tsb_top_route.png)

![tsb_top placed (top-place-11)](runs/img/tsb_top_place.png)

## Status

The design is not signed off. Both levels are synthesized at full size and
placed at 943 ps, the testbench and its mutants pass at both levels, and line
and branch coverage is measured in CI.

The partition runs through the flow to GDS, hand-off views and a whole
`signoff run` in both modes, which ends SIGNOFF OPEN: 20 checks pass and
every miss stands in `signoff/pending` (part-drt-07, part-signoff-05).
Placed at a density of 0.60, which spreads the west band's crossbar over
the whole band, its global route has 1,675 overflows, and its router, now
allowed twenty passes, leaves 211 violations (2,821 after five). Sign-off
counts 298 routing violations, 2 DRC markers and 8 LVS shorts (2,913, 71
and 186 after five passes), SS setup -145.1 ps and FF hold -17.0 ps. No
repair runs after its global route: one allowed with the overflow had not
finished its first reroute after 55 minutes (part-grt-17).

The top of the current flow is placed, clocked, routed in one bounded
router pass and filled into a GDS with the routed partition, and its views
are written (top-place-10, top-cts-06, top-grt-07, top-drt-04, top-finish-04). Its clock
nets are routed on M6 and M7, which on the same tree cut the slow-corner
hold misses at global route from -170.2 to -51.9 ps (top-grt-06). The global route
left 80 overflows, so no repair ran after it, and the router's one pass
left 44,469 violations. Its sign-off ran in six pieces, since a whole run
does not fit in the machine's memory (top-signoff-04): every logic and
function check passes, as do macros, grid, placement, power, sdc,
constrained and exceptions. Open are setup -503.8 ps and hold -218.7 ps,
port skew 142.5 ps against 47.15, clock-pin slew 165.6 ps, slew at 2,677
pins, a static drop of 13.25% against 1.5%, 34,067 routing violations,
2,153 LVS shorts and 4,875 DRC markers, and levels, which reads the partition's
OPEN run. The open items stand in `signoff/pending`.

RTL freeze is declared at commit 50de773, the last change to `rtl/`. From it
on, CI runs the coverage check, and an RTL change needs its reason from a
report or a failing test in its commit message.

The figures below come from commit 7c95df7 unless a row names another; the
commits after it change records and documents only. Those marked CI were
made by `.ci/run` on a clean clone of commit 23d9046, whose flow files are
those of 7c95df7, with an empty HOME (16 passed, 0 failed); the others name
their run in `runs/runs.csv`, whose commit column gives the flow they ran. Timing is at SS 0.63 V 100 C
with 5% OCV (10% on the typical-only SRAM views). Placed figures have an
ideal clock and estimated wires, so they are estimates until the layout is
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
| top WNS at placement | within -47 ps | -244.5 ps, TNS -21,341.5 ps (func mode -86.5 ps) | top-place-10, open |
| partition utilization at floorplan | 46% to start | 37.0% (outline sized for routing) | place-part, CI; part-grt-13 |
| partition outline | near-square, up to 1:1.2 | 124.2 x 116.4 um (1.067) | place-part, CI |
| top outline | about 230 x 510 um | 230.3 x 543.8 um, partitions 5.4 um from the east edge | top-place-10 |
| cells at synthesis, top and 4 partitions | about 103,000 | 34,087 + 4 x 19,069 = 110,363 | synth-top, synth-part (commit 50de773) |
| scan chains | 8 and 12, at most 800 flops | 8 of up to 550; 12 of up to 727 | CI; top-place-10 |
| SLVT share | at most 35% | 16.5% partition, 6.9% top | CI; top-place-10 |
| withdrawn 256x64 in any flow list or netlist | none | none | check-withdrawn, CI |
| partition setup and hold after the clock tree | met at SS and FF | SS +4.7 ps, FF hold +1.9 ps, 3,598 hold buffers | part-grt-16 |
| partition global route | no overflow | 1,675 after 30 iterations, handed to the detailed router (5,323 at a density of 0.85, part-grt-14) | part-grt-16, open |
| partition detailed route | clean | 211 router violations after twenty passes, 199 to 408 over the last four (2,821 after five, part-drt-06) | part-drt-07, open |
| partition extracted timing | met at SS and FF | SS setup -145.1 ps, TT -15.4 ps, FF met; hold -7.4 ps SS, -17.0 ps FF; clock-pin slew 158.7 ps at 3 pins (TT) | part-signoff-05, open |
| partition GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS written; SIGNOFF OPEN: 20 checks pass, every miss is in `signoff/pending`: routing (298 violations, 65 shorts), DRC (2), 8 LVS shorts, slack, clocks, slew at 452 pins and IR drop 0.547% | part-signoff-05, open |
| partition power and static IR drop | per limits | 74.5 mW; 0.547% VDD, 0.514% VSS against 0.5% | part-signoff-05, open |
| top clock tree | met at SS and FF | SS -101.1 ps, TNS -3,932.5 ps; FF hold -5.3 ps, 9,890 hold buffers | top-cts-06, open |
| top global route | no overflow | 80, so no repair ran; SS setup -351.7 ps, hold -64.1 ps SS and -138.1 ps FF (0 overflows and -423.5 ps with the clock on M4-M7, top-grt-05) | top-grt-07, open |
| top detailed route | clean | 44,469 router violations after one bounded pass (72,029 on the earlier floorplan, top-drt-03) | top-drt-04, open |
| top extracted timing | met at SS and FF | SS setup -503.8 ps, FF hold -218.7 ps, 2,677 slew misses, port skew 142.5 ps against 47.15, clock-pin slew 165.6 ps against 60 | top-signoff-04, open |
| top static IR drop | 1.5% | 13.25% VDD (one channel row between u_part1 and u_part2), 7.45% VSS (u_part3) | top-signoff-04, open |
| top GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS and views of the current top; sign-off in six pieces, every logic and function check passes; routing 34,067 violations and 7,804 shorts, 2,153 LVS shorts, 4,875 DRC markers | top-finish-04, top-signoff-04, open |
| flat timing and clock-pin slew, routed | met | func setup -503.8 ps SS, hold -156.0 ps SS, -218.7 ps FF; -499.9 ps setup and -63.1 ps hold across the boundary; 365 clock pins over 60 ps, worst 478.6 ps (partition alone: 54, worst 162.0 ps) | flat-timing-03, clock-slew-04, clock-slew-05, open |

Closed: the specification and interface, review table, macro map, both
Murphi models (`make model`), the reference model, full-size RTL of every
unit and all 69 macros, the testbench and its coverage, constraints of both
modes, the flow of both levels to GDS and views, run end to end on the
partition (part-drt-07, part-signoff-05) and on the top (top-drt-04,
top-finish-04), every logic and function check of the top's sign-off and
its macros, grid, placement and power checks (top-signoff-04), and the
project's own checks: four-state reset simulation, scan shift through all
44 chains, floorplan and withdrawn-macro checks, coverage, flat timing
across the hierarchy and clock-pin slew, each shown failing on a bad input
in CI.

Open:

- the partition's routing (211 router violations after twenty passes,
  where the count stalled; 298 routing violations, 65 routing shorts, 8
  LVS shorts and 2 DRC markers by sign-off's count), its timing, slew and
  clock-pin slew, which no repair after routing has touched (both trials
  of one broke the reroute, eco-01 and eco-02) and no repair after global
  routing either, since with its 1,675 overflows the reroute after repair
  did not end (part-grt-17), and its static drop of 0.547%;
- the wider partition floorplan of part-grt-15 (bank channels of
  12.96 um), tried before the west band was spread and not taken up;
- the top's global route, which leaves 80 overflows with the clock on M6
  and M7, so that the stage skips its repair, and its router, bounded at one
  pass, which leaves 44,469 violations (top-grt-07, top-drt-04), and with
  them 34,067 routing violations, 4,875 DRC markers and 2,153 LVS shorts
  by sign-off's count (top-signoff-04);
- the top's clock tree, whose gated branches still arrive about 250 ps
  after the ungated tree once routed (top-grt-06), which is 256 ps of the
  worst setup path at global route;
- the top's static drop (13.25% against 1.5%), most of it in one cell
  row of the channel between u_part1 and u_part2 that drops as a rail fed
  only at its ends would (not yet traced in the layout), and the rest at the partitions' single feed nodes and in the
  east band's rows (top-signoff-04, top-ir-01);
- a whole top `signoff run` within the machine's memory: the top is
  signed off in pieces, of which lvs alone peaks at 26.9 GB;
- flat timing and clock-pin slew, which run on the routed levels and fail
  (flat-timing-03, clock-slew-04, clock-slew-05). Flat timing counts 86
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
