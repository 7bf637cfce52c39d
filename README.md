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

![tsb_part routed (part-drt-02)](runs/img/tsb_part_route.png)

![tsb_top routed (top-finish-02)](runs/img/tsb_top_route.png)

![tsb_top placed with the staging stack (top-place-06)](runs/img/tsb_top_place.png)

## Status

The design is not signed off. Both levels are synthesized at full size and
placed at 943 ps, the testbench and its mutants pass at both levels, and line
and branch coverage is measured in CI. The partition is routed in a first,
bounded pass that leaves router violations, filled and streamed to GDS, with
hand-off views and a whole `signoff run` in both modes, which ends SIGNOFF
OPEN: 20 checks pass and every miss stands in `signoff/pending`
(part-signoff-02). The top is routed
in one bounded pass, filled and merged with the partition into a GDS
(top-drt-02, top-finish-02, flow of commit 0fc8505). Its whole `signoff
run` was ended by the kernel for memory before the routing, DRC and LVS
checks reported (top-signoff-01). A new top floorplan with the staging
macros in one stack cut the top's global-route overflow from 36,573 to
5,400 (top-grt-03, commit 3eb0c90), and its first router pass leaves
72,029 violations against 167,558 (top-drt-03); that top has no GDS yet. The open items stand in `signoff/pending`.

RTL freeze is declared at commit 50de773, the last change to `rtl/`. From it
on, CI runs the coverage check, and an RTL change needs its reason from a
report or a failing test in its commit message.

The figures below come from commit 785d13b unless a row names another. Those
marked CI were made by `.ci/run` on a clean clone of that commit with an
empty HOME (16 passed, 0 failed, 15 minutes beside other runs); the others
name their run in `runs/runs.csv`. Timing is at SS 0.63 V 100 C with 5% OCV (10% on the
typical-only SRAM views). Placed figures have an ideal clock and estimated
wires, so they are estimates until the layout is extracted.

| target | specification | measured | source |
|---|---|---|---|
| conflict-free returns per 1,000 cycles | at least 1,000 | 1,000 | bench, CI |
| load-store read latency | 6 cycles | 6 | bench, CI |
| returns per 1,000 cycles, a new descriptor each | reported | 472 | bench, CI |
| bench runs | all pass | 12 of 12 | CI |
| mutants caught, top | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 | CI |
| line and branch coverage | at least 90% | 100.0% lines (387/387), 99.2% branches (123/124) | coverage, CI |
| partition WNS at placement | within -47 ps | +61.9 ps, TNS 0 | place-part, CI |
| top WNS at placement | within -47 ps | -223.6 ps, TNS -38,884.2 ps (return path to error queue) | top-place-06 (commit 3eb0c90), open |
| partition utilization at floorplan | 46% to start | 37.0% (outline sized for routing) | place-part, CI; part-grt-13 |
| partition outline | near-square, up to 1:1.2 | 124.2 x 116.4 um (1.067) | place-part, CI |
| top outline | about 230 x 510 um | 230.3 x 543.8 um, partitions 5.4 um from the east edge | top-place-06 (commit 3eb0c90) |
| cells at synthesis, top and 4 partitions | about 103,000 | 34,087 + 4 x 19,069 = 110,363 | synth-top, synth-part (commit 50de773) |
| scan chains | 8 and 12, at most 800 flops | 8 of up to 550; 12 of up to 727 | CI; top-place-06 |
| SLVT share | at most 35% | 16.6% partition, 6.8% top | CI; top-place-06 |
| withdrawn 256x64 in any flow list or netlist | none | none | check-withdrawn, CI |
| partition setup and hold after the clock tree | met at SS and FF | SS +2.5 ps, FF hold -0.5 ps, 3,491 hold buffers | part-cts-05 (commit 50de773) |
| partition global route | no overflow | 5,418 after 30 iterations, handed to the detailed router | part-grt-14 (commit 3dc5f9b) |
| partition detailed route | clean | 28,540 router violations after eleven passes (63,637 after the first) | part-drt-02, open |
| partition extracted timing | met at SS and FF | SS setup -571.4 ps, FF setup -39.5 ps; hold -35.2 ps SS, -42.7 ps FF | part-signoff-02, open |
| partition GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS written; SIGNOFF OPEN: 20 checks pass, every miss is in `signoff/pending`: routing (28,773), DRC, 230 LVS shorts, slack, slew at 907 pins, port skew 55.6 ps and IR drop 0.539% | part-signoff-02 (scan port names of commit 3eb0c90 on the database of part-signoff-01), open |
| partition power and static IR drop | per limits | 74.6 mW (67.1 mW in the macros); 0.535% VDD, 0.539% VSS against 0.5% | part-signoff-02, open |
| top clock tree | met at SS and FF | SS -111.5 ps, TNS -16,888.8 ps; FF hold -1.6 ps; 12,459 hold buffers | top-cts-03 (commit 3eb0c90), open |
| top global route | no overflow | 5,400 after 10 iterations, nine tenths in the north band (36,573 with the 2x2 staging group, top-grt-02) | top-grt-03 (commit 3eb0c90), open |
| top detailed route | clean | 72,029 router violations after one bounded pass over 5,400 overflows, peak 41.9 GB (167,558 with the 2x2 staging group, top-drt-02) | top-drt-03 (commit 3eb0c90), open |
| top extracted timing | met at SS and FF | SS setup -1,195.9 ps, hold -481.7 ps FF, 3,896 slew misses | top-signoff-01 (flow of commit 0fc8505), open |
| top GDS and whole sign-off run, both modes | SIGNOFF PASS | GDS written; whole run killed for memory (47 GB) before routing, DRC and LVS reported; 9 checks pass, 7 stop on the scan port names | top-finish-02, top-signoff-01, open |
| flat timing and clock-pin slew, routed | met | func setup -1,596.6 ps SS, hold -481.7 ps FF; 580 clock pins over 60 ps, worst 701.2 ps | flat-timing-01, clock-slew-01, open |

Closed: the specification and interface, review table, macro map, both
Murphi models (`make model`), the reference model, full-size RTL of every
unit and all 69 macros, the testbench and its coverage, constraints of both
modes, the flow of both levels to GDS and views, run once end to end
(part-drt-02, part-signoff-01, top-drt-02, top-finish-02), the scan port
buffer names (commit 3eb0c90, part-signoff-02), and the project's own checks: four-state
reset simulation, scan shift through all 44 chains, floorplan and
withdrawn-macro checks, coverage, flat timing across the hierarchy and
clock-pin slew, each shown failing on a bad input in CI.
Open: the partition's routing (28,540 router violations, 230 shorts) and
its timing, which no repair after global routing has touched; the top's
routing (5,400 global-route overflows in the north band and 72,029
router violations on the staging stack floorplan, which has no GDS yet); a whole
top `signoff run` that fits in memory (its clocks, sdc, constrained,
exceptions, levels and record checks have not reported); the partition's abstract in the
top's layout, which differs from its final view (top-signoff-01); flat
timing and clock-pin slew, which run on the routed levels and fail
(flat-timing-01, clock-slew-01).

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
