run,date,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,utilization_pct,note
part-place-01,2026-12-24 01:21,uncommitted,tsb_part,place,-775.4,-270745.7,-7.2,0.098,,3311.8,21252,47.7,scan_en strung through 29 BUFx16f by repair; func paths met
part-place-01b,2026-12-24 01:29,uncommitted,tsb_part,synth (failed in scan swap),,,,,,,,,STA-0340: tee left the SDC path unsubstituted; load.tcl passes it as a list
units-part,2026-12-24 01:36,uncommitted,tsb_part,synth (hierarchical),,,,,,8643.1,24739,,cell counts by unit; see units.rst
top-synth-01,2026-12-24 01:33,uncommitted,tsb_top,synth (failed),,,,,,,,,unknown package tsb_pkg; file list now starts with it
top-synth-02,2026-12-24 01:33,uncommitted,tsb_top,synth (failed),,,,,,,,,unknown module tsb_xbar_column in the black box; every RTL file read
top-synth-03,2026-12-24 01:34,uncommitted,tsb_top,synth,,,,,,11171.9,33114,,netlist rejected by the timer (STA-0171); black-box parameters dropped
part-place-02,2026-12-24 01:53,uncommitted,tsb_part,place,77.7,0.0,12.1,0.100,,3440.3,23358,49.6,enable tree; port buffers; lsu budgets 500 in 410 out; func WNS equal
units-top,2026-12-24 01:53,uncommitted,tsb_top,synth (hierarchical),,,,,,11448.5,34950,,cell counts by unit; see units.rst
top-synth-04,2026-12-24 01:49,uncommitted,tsb_top,synth,,,,,,11147.1,33017,,flat; 8645 flops; 5 macros; partition black box
part-check-nothing,2026-12-24 01:58,uncommitted,tsb_part,place (stopped),,,,,,,,,SDC names lsu_resp_*; stopped at the constraint read as intended
part-check-unconstrained,2026-12-24 01:59,uncommitted,tsb_part,place (stopped),,,,,,,,,lsu output delays removed; check_setup stopped it as intended
part-check-macro,2026-12-24 01:58,uncommitted,tsb_part,place (stopped),,,,,,,,,two macros overlapped; macro check stopped it as intended
part-check-supply,2026-12-24 01:59,uncommitted,tsb_part,place (stopped),,,,,,,,,one VDD pin off its net; supply check stopped it as intended
ci-clean-01,2026-12-24 02:21,uncommitted,tsb_part,place (make ci from an empty build folder),77.7,0.0,12.1,0.100,,3440.3,23358,49.6,7 min 50 s for all of make -k ci; early runs fail only on missing [[timing.port]] entries; benches fail (not flow)
top-place-01,2026-12-24 02:27,uncommitted,tsb_top,place (stopped at check_setup),-644.4,-11597.8,8.0,0.10,,,,,flow WNS -721.0; tie cell lost with the scan_out net; scan links from west ports unrepaired; partition view with tree paths
top-place-01-rerun,2026-12-24 02:42,uncommitted,tsb_top,place (from saved global placement),-153.9,-8931.1,8.0,0.10,,6892.9,48789,12.2,tie kept; second repair_design; worst path ret_valid to desc_table.read_found; partition outputs still from the faulty view
top-place-02,2026-12-24 03:12,uncommitted,tsb_top,place,-153.9,-8931.7,8.0,0.10,,6892.9,48789,12.2,flow WNS -189.0; partition views without tree paths; check_floorplan passes; 48789 cells over the 38000 limit
part-cts-01,2026-12-24 02:52,uncommitted,tsb_part,cts,27.3,0.0,-19.2,,,4195.4,32418,60.4,8063 hold buffers at the 40% cap; scan_en delay counted from the clock source (3995 SE pins at -187 ps)
part-cts-02,2026-12-24 03:00,uncommitted,tsb_part,cts,9.5,0.0,-0.4,,,4235.6,32964,61.0,scan_en from the mean arrival; macro clock buffers; hold margin 10 ps; 8593 hold buffers
part-grt-01,2026-12-24 03:19,uncommitted,tsb_part,global route (stopped),,,,,,4235.6,32964,61.0,part-cts-02 database; overflow not cleared after 26 extra iterations (15 min); stopped
part-cts-03,2026-12-24 03:35,uncommitted,tsb_part,cts (stopped),-156.2,-517.6,-40.1,,,,,,port buffers swapped for HB4xp67; only 361 fewer hold endpoints; dropped
part-cts-04,2026-12-24 03:42,uncommitted,tsb_part,cts,9.5,0.0,-4.5,,,4092.1,30996,59.0,make cts-part; hold margin 5 ps; 6625 hold buffers; hold WNS at FF
part-grt-02,2026-12-24 03:45,uncommitted,tsb_part,global route (judged),,,,192203,,4092.1,30996,59.0,part-cts-04 database; one extra iteration; M2 121% M4 107% of capacity; GRT total overflow
part-grt-03,2026-12-24 03:40,uncommitted,tsb_part,global route (judged),,,,152727,,3442.4,23366,49.6,placed database of part-place-02 before any back-end cell; M2 108% M4 98%
part-grt-04,2026-12-24 04:04,uncommitted,tsb_part,global route (stopped),,,,,,4092.1,30996,59.0,make grt-part on part-cts-04; 52 extra iterations in 3 rounds with clock NDRs dropped; stopped by hand after 29.5 min
part-grt-05,2026-12-24 04:04,uncommitted,tsb_part,global route (judged),,,,55557,,3418.8,23087,36.5,scratch floorplan at 34% (die 135.8 x 115.6 um) placed by the team's scripts; 15 extra iterations; M2 71% M4 63%
ci-clean-02,2026-12-24 04:16,a0c9bcc,tsb_part,place (.ci/run on a clean clone; empty HOME),56.6,0.0,12.2,,,3614.4,25788,49.7,10 steps passed 0 failed in about 13 min; early runs PARTIAL with nothing failing; bench and mutants pass at both levels
top-place-03,2026-12-24 04:27,24ba0d1,tsb_top,place,-39.5,-587.6,7.6,,,7025.2,49997,12.8,valid lookup in cycle 1; pitch one-hot in the descriptor; tsb_addr_gen kept; worst path dec_barrier to err_queue
part-grt-06,2026-12-24 04:32,uncommitted,tsb_part,global route (judged),,,,224029,,3614.4,25788,49.7,placed database of ci-clean-02; 2 extra iterations; M2 131% M4 106%; 16 scratch arrangements judged the same way (part-grt-06.rst)
part-place-03,2026-12-24 05:05,uncommitted,tsb_part,place,89.0,0.0,12.6,,,3519.6,24666,48.5,die 127.2 x 106.4 um (aspect 1.196) at 45.9%; channels 7.56 um; east band 9 um; bc cone fenced in a 33 um west band for global placement; density 0.85; check_floorplan 13 rules pass
part-grt-07,2026-12-24 05:17,uncommitted,tsb_part,global route (judged),,,,373306,,3519.6,24666,48.5,placed database of part-place-03; 20 extra iterations (137880 after 2); did not converge; M2 155% M3 136%; worst in the west band and at the macro edges
part-grt-08,2026-12-24 05:23,uncommitted,tsb_part,global route (judged),,,,338004,,3614.4,25788,49.7,placed database of ci-clean-02 judged as part-grt-07 for comparison; 20 extra iterations (224029 after 2); did not converge; M2 149% M3 129%
ci-clean-03,2026-12-24 05:45,a7f5bbb,tsb_part,place (.ci/run on a clean clone; empty HOME),89.0,0.0,12.6,,,3519.6,24666,48.5,13 steps passed 0 failed in about 16 min; fenced west band; chains 7 x 550 and 543; reset and scan simulations pass
part-grt-09,2026-12-24 06:35,uncommitted,tsb_part,global route (judged),99.6,0.0,12.1,114732,,3549.9,24876,48.9,broadcast pins and P1 registers in 32 bit slices; 2 extra iterations; M3 91%; 1837 long vertical nets in the west band
part-grt-10,2026-12-24 06:45,uncommitted,tsb_part,global route (judged),117.2,0.0,12.8,30798,,3189.6,21197,48.5,lane select kept as a module; 2 extra iterations (86242 after 20)
part-grt-11,2026-12-24 07:00,uncommitted,tsb_part,global route (judged),90.9,0.0,12.5,52170,,3198.1,21299,48.6,first crossbar gates held beside their P1 registers; against 23224 with registers only; dropped
part-grt-12,2026-12-24 07:10,uncommitted,tsb_part,global route (judged),118.5,0.0,12.6,60491,,3189.6,21169,48.5,west band fence kept through repair; nets across the western macro column 949 to 464; 20 extra iterations
part-grt-13,2026-12-24 07:55,uncommitted,tsb_part,global route (judged),61.9,0.0,17.3,4472,,,,,outline study of 11 floorplans (table in part-grt-13.rst); v16 core 122.0 x 114.2 um at 37% taken; 20 extra iterations
top-cts-01-stock,2026-12-24 06:43,uncommitted,tsb_top,cts (stopped),-224.1,-100062.5,-193.6,,,,,,partitions left on gclk; builder put them and 84 gates on one macro tree; registers at 850 ps (slow); stopped after the tree
top-cts-01,2026-12-24 07:21,uncommitted,tsb_top,cts,-98.1,-4048.5,-15.6,,,8469.6,66853,15.4,make cts-top in a trial build; macros fed from tree taps; partitions within -19 to +13 ps of the mean; 14750 hold buffers; mean arrival 600 ps slow
top-grt-01,2026-12-24 07:52,uncommitted,tsb_top,global route (stopped),,,,567950,,8469.6,66853,15.4,make grt-top stopped after 25 min; judged with 2 extra iterations; load-store buffers 50 um from their pins along the east edge; M3 M5 M7 vertical
top-grt-01-place,2026-12-24 08:03,uncommitted,tsb_top,global route (judged),,,,521875,,7025.2,49997,12.8,placed database of top-place-03 judged as top-grt-01; congestion already at placement
top-grt-01-band,2026-12-24 09:13,uncommitted,tsb_top,global route (judged),-59.1,-2561.6,8.7,386893,,7050.6,49116,12.8,scratch floorplan with the partitions 5.4 um west of the east edge; M6 M7 overflow down to a third; M3 M5 unchanged
top-finish-01,2026-12-24 07:58,uncommitted,tsb_top,finish (merge trial),,,,,,,,,stand-in partition GDS on an unrouted copy; tsb_part cell merged into 4 instances; missing GDS stops the stage; extraction fails without routes
part-place-04,2026-12-24 07:46,50de773,tsb_part,place,61.9,0.0,17.3,,,3182.4,21125,39.0,core 122.0 x 114.2 um (37.0% at floorplan); bit slices; kept lane select; fence through repair; chains 8 of up to 550
top-place-04,2026-12-24 08:05,50de773,tsb_top,place,-88.7,-11641.8,8.4,,,7216.9,50157,12.2,core 228.1 x 541.6 um for the new partition; worst path pass_in_data to the passing bus first stage
part-cts-05,2026-12-24 07:49,50de773,tsb_part,cts,2.5,0.0,-0.5,,,3604.3,25609,44.2,3491 hold buffers (6625 in part-cts-04); hold WNS at FF; setup skew 187.9 ps at the P1 gates
part-grt-14,2026-12-24 09:30,0621c23,tsb_part,global route,-533.4,-35737.4,-48.1,5418,,3604.3,25609,44.2,30 iterations with overflow allowed (NDR loop stopped after 37 min); slack before repair; repair reroute stopped after 21 min
part-drt-01,2026-12-24 11:49,8664299,tsb_part,detailed route (in progress),,,,5418,31452,3604.3,25609,44.2,31452 violations after pass 9 of 10; 9 min a pass; no routed database in this commit
top-place-05,2026-12-24 15:37,105bcb6,tsb_top,place,-291.5,-8769.0,7.5,27801,,7072.1,50624,12.0,east band 5.4 um; passing bus registers held at their pins; density 0.35 routability-driven; overflow judged in scratch with adjusted layers and 10 iterations
top-cts-02,2026-12-24 16:52,105bcb6,tsb_top,cts,-156.5,-14678.0,-11.7,,,8617.5,68435,14.6,9679 hold buffers; hold WNS at FF; worst u_return_path.dec_barrier to u_err_queue.cand
top-grt-02,2026-12-24 17:35,105bcb6,tsb_top,global route,-1094.1,-354942.6,-430.1,36573,,8617.5,68435,14.6,10 iterations with adjustments 0.3/0.25/0.1; slack from congested global routes before repair (repair skipped)
top-drt-01,2026-12-24 19:15,b095f62,tsb_top,detailed route (stopped),,,,36573,,8617.5,68435,14.6,stopped three times for memory in the first pass (26 to 30 GB beside the partition router); no routed database
part-drt-02,2026-12-24 19:43,d3b02c7 (stamps moved to 105bcb6),tsb_part,detailed route,-533.4,-35737.4,-48.1,5418,28540,3604.3,25609,44.2,eleven passes; slack on global-route estimates; tool stopped after the last command since route.tcl was edited during the run
top-drt-02,2026-12-24 21:35,0fc8505,tsb_top,detailed route,-1094.1,-354942.6,-430.1,36573,167558,8617.5,68435,14.6,first pass alone on 10 threads in 31 min; peak 45.6 GB; slack on global-route estimates; stage count 62203 read a capped marker report
top-place-06,2026-12-24 22:00,3eb0c90,tsb_top,place,-223.6,-38884.2,8.8,,,6991.0,49746,11.8,staging macros in one west stack with pins east; bus valid and enable held in the bands; scan port buffers named apart
top-cts-03,2026-12-24 22:57,3eb0c90,tsb_top,cts,-111.5,-16888.8,-1.6,,,8290.4,64442,14.0,12459 hold buffers; mean register arrival 632.6 ps slow; hold WNS at FF
top-grt-03,2026-12-24 23:41,3eb0c90,tsb_top,global route,-809.2,-292967.0,-247.8,5400,,8290.4,64442,14.0,staging stack; overflow 36573 to 5400; nine tenths vertical in the north band; repair skipped
top-finish-02,2026-12-24 21:41,0fc8505,tsb_top,finish,-1232.1,-730476.8,-481.7,,167558,8617.5,68435,14.6,fill (1632113 fillers); extraction; GDS merged with the partition of part-signoff-01
top-signoff-01,2026-12-24 23:52,0fc8505,tsb_top,sign-off (stopped),-1195.9,,-481.7,,,,,,whole run killed for memory (47 GB) at routing and drc; timing subset stopped; no verdict; 9 checks passed
flat-timing-01,2026-12-25 00:14,785d13b,both,flat timing (routed),-1596.6,-1177456.5,-481.7,,,,,,own check on top-signoff-01 and part-signoff-01 netlists and SPEF; 114 findings; 2553 unannotated drivers
clock-slew-01,2026-12-25 00:30,785d13b,both,clock slew (routed),,,,,,,,,own check on top-signoff-01 and part-signoff-01; 580 pins over 60 ps typical; worst 701.2 ps at u_part1/clkbuf_0_gclk/A
part-signoff-02,2026-12-25 00:43,3eb0c90 (database of part-signoff-01 renamed by a scratch script),tsb_part,sign-off,-571.4,-54650.0,-42.7,5418,28773,3604.3,25609,44.2,scan port buffers named apart; gatesim equiv rtl structure crossings power parasitics pass; ir 0.539% against 0.5%
part-drt-03,2026-12-25 00:31,3eb0c90,tsb_part,detailed route (stopped),,,,5418,38726,3604.3,25609,44.2,rerun with the scan port names; matched part-drt-02 for passes 0 to 4; stopped at 28 min a pass
top-drt-03,2026-12-25 01:22,3eb0c90,tsb_top,detailed route,-809.2,-292967.0,-247.8,5400,72029,8290.4,64442,14.0,first pass on the staging stack in 44 min; peak 41.9 GB; slack on global-route estimates; no GDS (partition of the same flow not routed)
top-place-07,2026-12-25 02:38,84cfb0e,tsb_top,place (failed),,,,,,,,,partition abstract obstructed over the whole outline; GPL-0305 divergence after 29 routability iterations and 9600 Nesterov iterations (+109% routability inflation)
part-drt-04,2026-12-25 03:19,84cfb0e,tsb_part,detailed route,-533.4,-35737.4,-48.1,5418,38726,3604.3,25609,44.2,five bounded passes on 10 threads in 70 min; peak 14.5 GB; counts equal part-drt-02 passes 0 to 4; slack on global-route estimates
top-place-08a,2026-12-25 03:35,84cfb0e,tsb_top,place (failed),,,,,,,,,second build folder; density 0.40 with routability-driven placement; GPL-0305 divergence after 34 routability iterations
top-place-08b,2026-12-25 03:07,84cfb0e,tsb_top,place,-105.9,-24162.0,9.3,,,7066.1,49859,11.9,second build folder; density 0.35 without routability-driven placement; 2051 band registers held; worst path desc_table.buffer_word to return_path.ag_bank
part-signoff-03,2026-12-25 04:05,a0ca27c,tsb_part,sign-off,-577.5,-53743.4,-40.5,,2272,3604.3,25609,44.2,flow database of part-drt-04; SIGNOFF OPEN 21 passed; clocks passes (port skew 46.5 ps); 34238 routing violations and 220 LVS shorts; output setup -57.7 ps at scan_out[7]
top-cts-04,2026-12-25 03:52,84cfb0e,tsb_top,cts,-47.5,-1616.0,-40.2,,,8388.4,64849,14.2,second build folder of top-place-08b; hold repair stopped at -63.0 ps SS on u_seq_intake.error_pipe_type[3]; mean register arrival 697.9 ps slow
top-grt-04,2026-12-25 04:08,84cfb0e,tsb_top,global route,-833.9,-626646.2,-206.3,6604,,8388.4,64849,14.2,second build folder; 6218 of 6604 overflows in the north band (y 520 to 544); repair skipped
eco-01,2026-12-25 04:22,a0ca27c,tsb_part,post-route repair (failed),-577.5,-53743.4,-40.5,,,,,,scratch trial of flow/scripts/eco.tcl on a copy of part-drt-04; 1454 hold and 71 slew buffers; 2281 nets with guides missing pins; first router pass 722050 violations; no database
part-grt-15,2026-12-25 04:40,84cfb0e,tsb_part,global route,-304.2,-27615.4,-188.8,1741,,3630.3,25923,38.6,second build folder; bank channels 12.96 um and core 132.84 um wide (uncommitted settings); CTS met (+7.4 ps SS / +3.2 ps FF hold); router passes 0 to 2 at 52174 / 41415 / 43432
top-place-09,2026-12-25 04:47,8357b70,tsb_top,place,-258.4,-24306.4,7.3,,,6975.4,49447,11.8,second build folder; pins three tracks apart (return data over 9.9 to 99.4 um); repeated in the main build with the same figures
top-cts-05,2026-12-25 04:58,8357b70,tsb_top,cts,-96.5,-16369.4,-1.3,,,8348.0,65088,14.1,second build folder; mean register arrival 633.9 ps slow
top-grt-05,2026-12-25 05:17,8357b70,tsb_top,global route,-423.5,-173165.8,-242.1,0,,8348.0,65088,14.1,second build folder; no overflow (6604 in top-grt-04); setup repair on global-route parasitics ended at -328.9 ps; hold repair at -156.9 ps on a scan input when stopped by hand; no database
top-finish-03,2026-12-25 03:38,b5a81be,tsb_top,finish,-897.5,-573926.2,-277.5,,72029,8290.4,64442,14.0,second worktree; route of top-drt-03 filled and merged with the GDS of part-drt-04 (stamps set by hand); 1645769 fillers; 368 MB GDS
top-signoff-02,2026-12-25 04:38,b5a81be,tsb_top,sign-off (stopped),,,,,,,,,whole run on top-finish-03 at -j 2 stopped by the memory watchdog (0.6 GB left) after 32 min; rtl passes
top-signoff-03,2026-12-25 05:45,8357b70,tsb_top,sign-off (parts),-860.0,,-273.6,,,,,,--only runs on top-finish-03; equiv gatesim rtl structure crossings power parasitics mutants corners pass; IR 7.30% VDD / 7.46% VSS; routing drc lvs not run
flat-timing-02,2026-12-25 05:58,d58066b,both,flat timing (routed),-1219.4,-796214.0,-273.6,,,,,,own check on part-signoff-03 and top-signoff-03; 70 findings; 86 unannotated and 2412 netless drivers
clock-slew-02,2026-12-25 05:30,d58066b,tsb_part,clock slew (routed),,,,,,,,,own check on part-signoff-03; 58 pins over 60 ps typical; worst 193.9 ps at a leaf buffer input
clock-slew-03,2026-12-25 06:05,d58066b,both,clock slew (routed),,,,,,,,,own check on part-signoff-03 and top-signoff-03; 534 pins over 60 ps typical; worst sink 543.5 ps at u_return_path.d0_data[805]/CLK
part-drt-05,2026-12-25 06:10,84cfb0e,tsb_part,detailed route,-304.2,-27615.4,-188.8,1741,33874,3630.3,25923,38.6,second build folder of part-grt-15 (uncommitted wider channels); five passes on 8 threads in 83 min; peak 15.2 GB
top-grt-06,2026-12-25 08:35,8357b70,tsb_top,global route (diagnosis),-354.4,-128108.5,-136.3,0,,8348.0,65088,14.1,scratch global routes of top-cts-05 before repair; clock on M4-M7 -423.5 setup / -170.2 SS hold / -242.1 FF hold; on M6-M7 -354.4 / -51.9 / -136.3; gated branches up to 330 ps late from detours
part-grt-16,2026-12-25 08:43,7c95df7,tsb_part,global route,-188.0,-2078.9,-43.8,1675,,3636.1,25924,44.6,placement density 0.60 (0.85 before); placed WNS 103.8 ps; CTS met (+4.7 ps SS / +1.9 ps FF hold); overflow 1675 against 5323 (part-grt-14)
part-drt-06,2026-12-25 09:18,7c95df7,tsb_part,detailed route,-188.0,-2078.9,-43.8,1675,2821,3636.1,25924,44.6,five passes on 7 threads in 34 min; peak 12.6 GB; 31206 13927 15149 5096 2821 after each pass; 1900 markers at x 20-30 um
top-place-10,2026-12-25 08:43,7c95df7,tsb_top,place,-244.5,-21341.5,7.3,,,6986.3,49492,11.8,against the partition of density 0.60; func mode -86.5 ps
top-cts-06,2026-12-25 09:10,7c95df7,tsb_top,cts,-101.1,-3932.5,-5.3,,,8465.8,66556,14.3,9890 hold buffers; mean register arrival 659.0 ps slow
top-grt-07,2026-12-25 09:20,7c95df7,tsb_top,global route,-351.7,-167007.9,-138.1,80,,8465.8,66556,14.3,clock nets on M6-M7; 80 overflows so repair skipped; SS hold -64.1 ps
top-drt-04,2026-12-25 09:51,7c95df7,tsb_top,detailed route,-351.7,-167007.9,-138.1,80,44469,8465.8,66556,14.3,one pass on 10 threads in 24 min; peak 37.9 GB; slack on global-route estimates
eco-02,2026-12-25 10:15,7c95df7,tsb_part,post-route repair (failed),-142.1,-6833.8,-15.5,,,,,,scratch trial of flow/scripts/eco.tcl with routing layers set on part-drt-06; 912 hold and 9 slew buffers; 1901 nets rerouted; first pass 607541 violations at 30%; stopped for memory; no database
part-signoff-04,2026-12-25 10:20,7c95df7,tsb_part,sign-off,-145.0,,-15.5,,71,3636.1,25924,44.6,flow database of part-drt-06; SIGNOFF OPEN 20 passed; 2913 routing violations and 669 shorts; 186 LVS shorts; clocks open (159.15 ps slew at 3 pins TT); recorded in runs/signoff.csv
top-finish-04,2026-12-25 09:56,7c95df7,tsb_top,finish,-503.8,-389930.5,-218.7,,44469,8465.8,66556,14.3,route of top-drt-04 filled and merged with the GDS of part-drt-06; 336 MB GDS; views SS TT FF written one corner a session (LEF 230.256 x 543.78 um)
flat-timing-03,2026-12-25 11:22,7c95df7,both,flat timing (routed),-503.8,-558040.7,-218.7,,,,,,own check on part-signoff-04 and top-signoff-04; 70 findings; -499.9 ps setup and -63.1 ps hold across the boundary; 86 unannotated drivers
clock-slew-04,2026-12-25 11:30,7c95df7,both,clock slew (routed),,,,,,,,,own check on part-signoff-04 and top-signoff-04; 365 pins over 60 ps typical; worst 478.6 ps at u_part0/clkbuf_0_gclk/A
clock-slew-05,2026-12-25 11:37,7c95df7,tsb_part,clock slew (routed),,,,,,,,,own check on part-signoff-04; 54 pins over 60 ps typical; worst 162.0 ps at clkbuf_macro_134554/A
top-signoff-04,2026-12-25 12:36,7c95df7,tsb_top,sign-off (pieces),-503.8,,-218.7,,4875,8465.8,66556,14.3,six --only pieces on top-finish-04; logic function macros grid placement power sdc constrained exceptions pass; 34067 routing violations 7804 shorts; 2153 LVS shorts; IR 13.25% VDD / 7.45% VSS; port skew 142.5 ps; levels reads OPEN
top-place-11,2026-12-25 13:53,6045c58,tsb_top,place,-251.6,-20245.3,7.3,,,6976.7,49426,11.8,rows at 0.060 and 0.078 um from the halos of u_part2 and u_part0 cut over the partitions' width; func mode -50.1 ps; a blockage instead stopped placement (DPL-0033 on tap cells)
part-grt-17,2026-12-25 14:49,6045c58,tsb_part,global route (stopped),-188.0,-2078.9,-43.8,1675,,,,,repair allowed with 1675 overflows; the incremental reroute after repair_design had not ended after 55 min and was stopped; figures before repair
top-cts-07,2026-12-25 14:22,6045c58,tsb_top,cts,-112.7,-13237.0,0.0,,,8402.1,65797,14.2,14137 hold buffers; mean register arrival 640.1 ps slow; SS hold +5.3 ps
top-cts-08,2026-12-25 14:35,uncommitted,tsb_top,cts and global route (trial),-491.4,-127506.5,-132.1,1813,,8892.8,72228,15.0,clock wire estimate 0.021 kohm/um and 0.29 fF/um; tree 200 ps longer (mean arrival 842.0 ps); 17648 hold buffers; figures at global route before repair; not taken
top-grt-08,2026-12-25 15:51,6045c58,tsb_top,global route (stopped),-367.5,-104189.7,-109.0,80,,,,,repair allowed with 80 overflows; setup repair 40 min left 957 of 1169 endpoints (worst a clock gate's SE from scan_en); hold repair resized only and reached 890 of 3953 endpoints in 36 min; stopped; hold figure is FF before repair
part-drt-07,2026-12-25 16:53,0787b4b,tsb_part,detailed route,-188.0,-2078.9,-43.8,1675,211,3636.1,25924,44.6,up to twenty passes on 8 threads in 1 h 52 min (passes 16-20 beside the top's router); peak 15.5 GB; 2821 after pass 5; 199 to 408 over the last four passes; finish: SS -141.6 ps and FF hold -17.0 ps on the flow's extraction
top-grt-09,2026-12-25 16:10,9c1a4bd,tsb_top,global route,-438.2,-114537.0,-109.0,80,,8402.1,65797,14.2,tree of top-cts-07; no repair (80 overflows); SS hold -55.8 ps; FF setup -208.6 ps on the flow constraints
top-drt-05,2026-12-25 17:03,9c1a4bd,tsb_top,detailed route,-438.2,-114537.0,-109.0,80,37105,8402.1,65797,14.2,one pass on 10 threads in 20 min; peak 36.9 GB; a first start on 8 threads beside the partition's router was killed by the kernel at 33.2 GB (out of memory); slack on global-route estimates
top-finish-05,2026-12-25 17:07,9c1a4bd,tsb_top,finish,-520.0,-199148.0,-141.2,,37105,8402.1,65797,14.2,route of top-drt-05 filled and merged with the GDS of part-drt-07; 329 MB GDS; flow extraction: SS hold -94.0 ps and FF setup -275.5 ps on the flow constraints
part-signoff-05,2026-12-25 17:16,9c1a4bd,tsb_part,sign-off,-145.1,,-17.0,,2,3636.1,25924,44.6,flow database of part-drt-07; SIGNOFF OPEN 20 passed; 298 routing violations (235 M4 shorts; 206 at x 100-120 um) and 65 shorts; 8 LVS shorts; DRC 2 markers; slack clocks electrical ir as in part-signoff-04; 13 min at 6.0 GB
clock-slew-06,2026-12-25 17:20,9c1a4bd,tsb_part,clock slew (routed),,,,,,,,,own check on part-signoff-05; 54 pins over 60 ps typical; worst 161.4 ps at clkbuf_macro_134554/A
flat-timing-04,2026-12-25 18:08,9c1a4bd,both,flat timing (routed),-549.4,-263507.0,-141.2,,,,,,own check on part-signoff-05 and top-signoff-05; 70 findings; -549.4 ps setup and -65.3 ps hold across the boundary (bc_lane_half into u_part0); FF setup -226.1 ps; 86 unannotated drivers
clock-slew-07,2026-12-25 18:11,9c1a4bd,both,clock slew (routed),,,,,,,,,own check on part-signoff-05 and top-signoff-05; 315 pins over 60 ps typical; worst 551.4 ps at u_part1/clkbuf_0_gclk/A
top-signoff-05,2026-12-25 18:24,9c1a4bd,tsb_top,sign-off (pieces),-376.0,,-141.2,,3625,8402.1,65797,14.2,seven --only pieces on top-finish-05; logic function macros grid placement power corners parasitics sdc constrained exceptions mutants pass; 28225 routing violations 6514 shorts; 2109 LVS shorts; IR 7.29% VDD / 7.45% VSS (u_part3 node); port skew 99.2 ps; clock-pin slew 146.2 ps; levels reads OPEN; a first power piece read the partition's report mid-run and is void
part-grt-18,2026-12-25 19:24,b03c149,tsb_part,global route with repair (trial),-177.5,-1300.7,-77.4,3122,,3845.8,28529,47.1,partition repair limit 2000 for this run (committed 0); repair on the first route (1675 overflows) then a whole second route: setup -188.0 to -8.8 ps before the second route; 2605 new cells; second route 3122 overflows (M2 1841); hold -39.3 ps SS -77.4 ps FF against -8.6/-43.8 before; not taken
top-cts-09,2026-12-25 21:00,b03c149,tsb_top,gate moves on a global route (trial),-444.4,-56156.2,-98.9,,,,,,scratch script on the tree of top-cts-07; 84 gates measured on the global route (ag/pa +96/+98 ps late; 6 passing bus stage-2 gates about +70 ps); 14 gates moved to earlier taps; after: mean distance from the ungated tree 47.0 to 31.3 ps; SS TNS -114.5 to -56.2 ns; SS WNS -438.2 to -444.4 ps; FF hold -109.0 to -98.9 ps; a second run with a second round (57 gates moved and 18 padded): mean distance 18.9 ps but staging entries -39.1 to +118.6 ps; SS setup -460.4 ps (clock gates SE from scan_en; worst register -285.8 ps); FF hold -146.5 ps; not taken
part-grt-19,2026-12-25 21:18,b03c149,tsb_part,global route with setup repair (trial),-92.1,-408.2,-129.1,1596,,3664.1,26036,44.9,scratch route.tcl of b03c149 without hold repair; setup and slew repair on the first route then a whole second route; overflow 1675 to 1596; setup -188.0 to -92.1 ps SS; hold -94.1 ps SS and -129.1 ps FF against -8.6/-43.8 before; worst hold capture clock 209.0 ps through one leaf net of the register tree (a detour); not taken
part-drt-08,2026-12-25 21:36,b03c149,tsb_part,detailed route,-188.0,-2078.9,-43.8,1675,211,3636.1,25924,44.6,global route and twenty router passes equal to part-drt-07 (same marker file); 12 threads in 1 h 22 min; peak 15.7 GB; 127 of 211 markers at x 100-120 um where the global route crosses the east macro column
part-signoff-06,2026-12-25 21:51,b03c149,tsb_part,sign-off,-145.1,,-17.0,,2,3636.1,25924,44.6,flow database of part-drt-08; whole run on 4 jobs in 13 min; SIGNOFF OPEN 20 passed; every figure the same as part-signoff-05
top-drt-06,2026-12-25 20:12,b03c149,tsb_top,detailed route,-438.2,-114537.0,-109.0,80,1180,8402.1,65797,14.2,global route of top-grt-10 equal to top-grt-09; four passes on 14 threads in 40.5 min (37105 / 11496 / 10788 / 1180); peak 40.7 GB; beside it the partition global route for 14 min and a 3-thread scratch trial throughout (17-18 threads on 15 cores); slack on global-route estimates
top-finish-06,2026-12-25 21:40,b03c149,tsb_top,finish,-510.2,-188500.6,-131.3,,1180,8402.1,65797,14.2,route of top-drt-06 filled and merged with the GDS of part-drt-08; 317 MB GDS; flow extraction: SS hold -82.6 ps and FF setup -264.9 ps on the flow constraints
top-signoff-06,2026-12-25 22:56,b03c149,tsb_top,sign-off (pieces),-369.4,,-131.3,,180,8402.1,65797,14.2,seven --only pieces on top-finish-06; logic function macros grid placement power corners parasitics sdc constrained exceptions mutants pass; 1137 routing violations 251 shorts (872 at the north edge x 150-200 um); 115 LVS shorts; IR 7.29% VDD / 7.45% VSS (u_part3 node); port skew 96.5 ps; clock-pin slew 146.3 ps at 21 pins; slew 2317 pins; levels reads OPEN
flat-timing-05,2026-12-25 22:23,b03c149,both,flat timing (routed),-516.2,-252651.5,-131.3,,,,,,own check on part-signoff-06 and top-signoff-06; 70 findings; -516.2 ps setup (bc_lane_half into u_part0) and -58.7 ps hold (lsu_req_wdata into u_part1) across the boundary; SS hold -82.6 ps; FF setup -197.2 ps; 86 unannotated drivers
clock-slew-08,2026-12-25 22:30,b03c149,tsb_part,clock slew (routed),,,,,,,,,own check on part-signoff-06; 54 pins over 60 ps typical; worst 161.4 ps at clkbuf_macro_134554/A (the same as clock-slew-06)
clock-slew-09,2026-12-25 22:27,b03c149,both,clock slew (routed),,,,,,,,,own check on part-signoff-06 and top-signoff-06; 314 pins over 60 ps typical; worst 529.6 ps at u_part1/clkbuf_0_gclk/A
top-signoff-07,2026-12-26 00:12,b03c149,tsb_top,sign-off (whole -j 2; stopped),,,,,,8402.1,65797,14.2,make signoff-top on top-finish-06; stopped after 75 min with drc running; 21 checks ended (3 N/A) with the results of top-signoff-06; sign-off process at most 12.3 GB when read; routing drc ir clocks macros sdc constrained exceptions mutants levels not reached
part-grt-20,2026-12-26 01:17,b03c149,tsb_part,hold repair after the second global route (trial),-92.1,-408.2,-129.1,1596,,,,,scratch script on the database of part-grt-19; incremental global route opened before a hold repair; GRT-0232 (congestion too high) stopped it after about 280 iterations; worst hold stayed -104.0 ps FF (detoured leaf clock); TNS -27506 to -5427 ps before the stop; not taken
top-cts-10,2026-12-26 01:21,4777117,tsb_top,cts (stopped),-113.4,-11986.2,-52.2,,,8009.1,57907,13.5,hold repair with the HB delay cells freed: HB4xp67 chosen; endpoints with little setup slack left (-52.2 ps SS / -39.5 ps FF hold); stopped at the start of its global route; a second hold pass with BUFx2 added
top-cts-11,2026-12-26 01:39,ca964f2,tsb_top,cts,-113.4,-14584.5,9.7,,,8010.0,57919,13.5,6247 HB4xp67 and 12 BUFx2 for hold (14137 BUFx2 in top-cts-07); FF hold -5.0 ps; 7878 fewer cells and 392 um2 less; three cells on a passing bus input (six to nine)
top-grt-11,2026-12-26 01:49,ca964f2,tsb_top,global route,-509.3,-143580.9,-57.7,0,,8010.0,57919,13.5,"tree of top-cts-11; the stage printed 80 overflows from the stale congestion report of top-grt-07 and skipped repair, while the router's final report shows none (top-cts-12); worst setup the flow-only scan_en path to a passing bus gate SE (-438.2 in top-grt-09); FF hold -113.5 ps; 10 min on 8 threads"
top-drt-07,2026-12-26 02:37,ca964f2,tsb_top,detailed route,-509.3,-143580.9,-57.7,0,3,8010.0,57919,13.5,global route of top-grt-11; twelve passes on 14 threads in 44.7 min (31921 / 8117 / 7508 / 424 / 55 / 16 / 16 / 3 and 3 after each of the last four); peak 40.3 GB; alone; the 3 markers are M4 spacing between stacked staging macros and the rdata[0] wire of the macro above
top-finish-07,2026-12-26 02:48,ca964f2,tsb_top,finish,-475.3,-228284.5,-95.9,,3,8010.0,57919,13.5,"route of top-drt-07 filled and merged with the GDS of part-drt-08; 325 MB GDS; views SS TT FF one corner a session; flow extraction: SS hold -95.9 ps (descriptor macro into ag_barrier, whose gated clock arrives at 929.2 ps) and FF hold -152.3 ps on the flow constraints"
part-grt-21,2026-12-26 03:03,ca964f2,tsb_part,cts and global route with delay cells for hold (trial),-203.8,-5036.4,-22.4,1604,,3600.2,24547,44.1,"scratch cts.tcl with the top's delay-cell hold repair; 2209 HB4xp67 and 20 BUFx2 (3606 BUFx2 before); setup at the tree -19.8 ps (+4.7); global route overflow 1604 (1675), setup -203.8 ps (-188.0), FF hold -22.4 ps (-43.8); not taken"
part-signoff-07,2026-12-26 02:56,b03c149,tsb_part,sign-off,-145.1,,-17.0,,2,3636.1,25924,44.6,whole run on 8 cores in make signoff (top-signoff-08) on the layout of part-drt-08; SIGNOFF OPEN 20 passed; every figure the same as part-signoff-06; runs/signoff.csv unchanged
top-signoff-08,2026-12-26 04:46,ca964f2,tsb_top,sign-off (whole),-421.1,,-152.3,,0,8010.0,57919,13.5,make signoff over the build folder; whole run on 4 cores in 109 min at up to 23.3 GB; SIGNOFF FAIL on the stale pending row of drc alone (no marker in the sampled windows); routing 3 violations and no shorts; 1 LVS short; setup -421.1 ps SS; hold -95.9 SS / -152.3 FF; port skew 137.6 ps; clock-pin slew 146.7 ps at 4 pins; slew 2261 pins; IR 7.29/7.45%; 354.2 mW
flat-timing-06,2026-12-26 04:55,ca964f2,both,flat timing (routed),-582.3,-294308.1,-152.3,,,,,,own check in make signoff (top-signoff-08) on part-signoff-07 and top-signoff-08; 70 findings; func setup -582.3 ps SS (bc_lane_bank[50] into u_part0 hit registers) and -141.1 ps FF; hold -95.9 ps SS and -152.3 ps FF; across the boundary hold -15.8 ps SS and -44.9 ps FF (lsu_req_wdata into u_part1)
clock-slew-10,2026-12-26 04:58,ca964f2,both,clock slew (routed),,,,,,,,,own check in make signoff (top-signoff-08); 286 pins over 60 ps typical; worst 493.4 ps at u_part1/clkbuf_0_gclk/A; the partition-alone check of the same step did not start since make stopped at this one (Makefile fixed)
clock-slew-11,2026-12-26 05:03,ca964f2,tsb_part,clock slew (routed),,,,,,,,,own check make clock-slew-part on part-signoff-07 run by hand after make signoff; 54 pins over 60 ps typical; worst 161.4 ps at clkbuf_macro_134554/A (the same as clock-slew-08)
part-mutants-01,2026-12-26 05:00,ca964f2,tsb_part,bench and mutants,,,,,,,,,"signoff --only bench and mutants after a workload sequence across rows 127 and 128; survivor 11 (bank_hit[27] of g_bank[1] stuck at 1 in the row mask) now caught; bench_cycles 5553 to 5585, other figures unchanged"
top-cts-12,2026-12-26 05:38,ca964f2,tsb_top,cts and global route with far clock gates re-hung (trial),-307.9,-70308.2,-112.0,0,,8097.7,58783,13.7,scratch cts_top.tcl: 14 of 84 clock gates more than 60 um from their driver moved to the nearest tap within 40 um by arrival; global route setup -307.9 ps SS (-509.3) and -101.3 ps FF (-280.6) before repair; hold -42.2 SS / -112.0 FF; found that the stage has read 80 overflows from the stale congestion report of top-grt-07 since then; repair after global routing still running at the record; not taken
part-drt-09,2026-12-26 08:27,a87c7c4,tsb_part,global and detailed route,-188.0,-2078.9,-43.8,1675,211,3636.1,25924,44.6,route.tcl with one route-and-count procedure (router total 1712 beside the report's 1675); repair skipped; 12 threads in 1 h 34 min beside the top; final DEF byte for byte that of part-drt-08
top-cts-13,2026-12-26 07:03,a87c7c4,tsb_top,cts,-93.9,-7474.8,12.3,,,7981.1,57642,13.5,31 clock gates re-hung to near taps (errors over 30 ps or drivers over 60 um away); FF hold +0.6 ps; func mode at the tree -66.9 ps setup and -14.8 ps FF hold with 5 of 8716 registers over 47.15 ps from the mean (scratch); three earlier versions stopped (NULL net; gates piled on one tap)
part-grt-23,2026-12-26 08:45,a87c7c4,tsb_part,global route (outline trials),-117.0,-2518.8,-76.3,0,,,,31.3,scratch builds: middle band 40 um (v17) no overflow; 45.4 um (v18) 434; row channels (v19) 108 and -315.2 ps; v17 whole reroute after repair hold -139.6 ps FF; v17i incremental reroute GRT-0232; v17 outline taken without repair
top-grt-13,2026-12-26 08:57,a87c7c4,tsb_top,global route (stopped in repair),-365.7,-56032.8,-73.9,0,,,,,"tree of top-cts-13; no overflow; before repair on the flow's constraints; func setup repair 65 min on 3 threads: 623 to 425 endpoints, worst -103.7 ps (u_err_queue.overflow); hold repair on 4057 endpoints stopped after 42 min at 1240 (-50.5 ps) when the partition outline changed; no database"
top-place-12,2026-12-26 09:13,075b30b,tsb_top,place,-318.2,-38730.8,7.2,,,,,11.1,core 228.1 x 590.2 um for the partition of 124.2 x 128.5 um; func setup -65.9 ps; floorplan check PASS (10 rules)
top-cts-14,2026-12-26 09:49,075b30b,tsb_top,cts and global route (hold margin 25 ps trial),-551.8,-582916.6,-125.9,20,,8909.9,67075,13.9,uncommitted hold margin 25 ps at the tree: setup -148.3 ps and hold +32.5 / +5.5 ps at the tree; global route overflow 20 (router total 336) on M6 and M7 so repair skipped; against the committed 5 ps (scratch cts15) 7246 more cells and 79 ps less setup for 39 ps more FF hold; not taken
cts15,2026-12-26 10:24,075b30b,tsb_top,cts and global route (scratch),-472.6,-280084.9,-165.0,11,,8235.1,59829,12.8,committed tree stage on top-place-12 in a scratch folder (3 threads); setup -145.1 ps and hold +2.1 / -7.4 ps at the tree; global route overflow 11 (router total 357; M6 192 and M7 156)
part-place-05,2026-12-26 08:56,075b30b,tsb_part,place,121.6,0.0,13.8,,,3204.5,21347,33.2,core 122.04 x 126.36 um (40 um middle band); 31.3% at the floorplan; floorplan check PASS (13 rules)
part-cts-06,2026-12-26 08:57,075b30b,tsb_part,cts,12.1,0.0,6.4,,,3616.3,25657,37.5,3286 hold buffers; FF hold -1.4 ps; FF setup +192.0 ps
part-grt-24,2026-12-26 09:01,075b30b,tsb_part,global route,-117.0,-2518.8,-76.3,0,,3616.3,25657,37.5,no overflow (router total 0); repair skipped at the limit of -1; SS hold -42.9 ps; 3.5 min on 8 threads
part-drt-10,2026-12-26 10:40,075b30b,tsb_part,detailed route,-127.5,-4967.9,-64.3,0,200,3616.3,25657,37.5,twenty passes on 12 threads in 1 h 39 min beside the top; 200 violations (21 shorts); 185 of them at x 10-40 um in the west band; 2 at x 100-120 um (127 before); figures at 6_final (SS hold -47.2 ps)
part-signoff-08,2026-12-26 10:54,075b30b,tsb_part,sign-off,-127.5,,-64.3,,19,3616.3,25657,37.5,whole run on 12 cores in 8 min 48 s on the layout of part-drt-10; SIGNOFF OPEN 20 passed; routing 200 violations and 19 shorts; 18 LVS shorts; 19 DRC markers in 36 windows; setup -127.5 ps SS and -8.3 TT; hold -38.5 SS and -64.3 FF; port skew 55.3 ps; clock-pin slew 64.5 ps at 1 pin; slew at 106 pins; IR 0.557/0.554%; 74.37 mW
clock-slew-12,2026-12-26 11:14,075b30b,tsb_part,clock slew (routed),,,,,,,,,own check make clock-slew-part on part-signoff-08; 42 pins over 60 ps typical; worst 269.5 ps at clkbuf_leaf_33_gclk_regs/A; scan-sim-part PASS on the same build
eco-03,2026-12-26 12:49,075b30b,tsb_part,post-route repair (failed),-127.5,-4967.9,-64.3,5624,,,,,scratch trial of eco.tcl with -allow_congestion on the incremental global route; 2303 hold and 6 slew buffers; incremental route read half the resource and left 5624 overflows; first router pass 1820321 violations; stopped; no database
eco-04,2026-12-26 13:01,075b30b,tsb_part,post-route repair with a whole new route (stopped),-217.0,-5220.3,-59.0,102,,,,,scratch eco.tcl that removes every signal wire after the repair on part-drt-10; 2303 hold buffers gave +10 ps hold on extracted parasitics; the new global route read -44.1 SS / -59.0 FF hold and -217.0 ps setup; stopped before the detailed route
top-cts-15,2026-12-26 12:40,4797871,tsb_top,cts,-145.1,-37003.1,-7.4,,,8235.1,59829,12.8,committed flow on the taller partition (flow files of 075b30b); the figures of the scratch run cts15; 14 clock gates moved; 14.6 min on 8 threads at 1.9 GB
top-grt-15,2026-12-26 12:54,4797871,tsb_top,global route,-472.6,-280084.9,-165.0,11,,8235.1,59829,12.8,11 overflows (router total 357) north-east of the staging stack on bc_data and bc_lane_row wires; repair skipped; SS hold -97.2 ps; 14.1 min on 8 threads
top-drt-08,2026-12-26 13:53,4797871,tsb_top,detailed route,-472.6,-280084.9,-165.0,11,3,8235.1,59829,12.8,twelve passes on 14 threads in 58.4 min at up to 42.9 GB (36941 / 9230 / 8508 / 296 / 58 / 39 / 39 / 27 / 27 / 5 / 5 / 3); the 3 markers are M4 spacing at the stacked staging macros as in top-drt-07
top-finish-08,2026-12-26 13:57,4797871,tsb_top,finish,-623.8,-489312.4,-249.5,,3,8235.1,59829,12.8,route of top-drt-08 filled and merged with the GDS of part-drt-10; 344 MB GDS; flow extraction: SS hold -187.9 ps and FF hold -249.5 ps with no repair in any stage
top-signoff-09,2026-12-26 16:09,4797871,tsb_top,sign-off (whole),-623.8,,-249.5,,1,8235.1,59829,12.8,signoff command of make signoff-top on top-finish-08 with part-signoff-08; whole run on 4 cores in 119.6 min at up to 20.9 GB; SIGNOFF FAIL on the LVS pending row (the short is gone) and 1 DRC marker in u_part1 west band; routing 3 violations; setup -623.8 SS; hold -187.9 SS / -249.5 FF; port skew 269.4 ps; clock-pin slew 191.7 ps at 7 pins; slew 2801 pins; IR 7.46/7.02%; 355.2 mW
flat-timing-07,2026-12-26 16:18,4797871,both,flat timing (routed),-623.8,-458872.0,-249.5,,,,,,own check on part-signoff-08 and top-signoff-09; 70 findings; across the boundary -340.9 ps setup SS (bc_lane_row into u_part3) and -123.2 ps hold FF (bc_lane_row into u_part1); FF setup -195.1 ps; 90 unannotated drivers
clock-slew-14,2026-12-26 16:22,4797871,both,clock slew (routed),,,,,,,,,own check make clock-slew on part-signoff-08 and top-signoff-09; 386 pins over 60 ps typical; worst 718.1 ps at u_part1/clkbuf_0_gclk/A
part-repair-01,2026-12-26 13:12,4797871,tsb_part,repair after global route (failed),,,,,,,,,scratch grt_repair.tcl on part-grt-24: setup +0.4 ps and hold +10.0 ps on its own estimates; stopped on RSZ-0060 at 2907 hold buffers (10% bound); no database
part-repair-02,2026-12-26 13:24,6a56b1c,tsb_part,repair after global route,-85.9,-4275.5,-18.6,0,,3945.4,30122,40.9,make repair-part in a second build folder on part-grt-24 (flow files of 6a56b1c; run before the commit from the same files); 24 slew and 2907 hold buffers; incremental route counted only the rerouted nets demand (122665 of 533690); SS hold -3.2 ps; 9.5 min
part-drt-11,2026-12-26 16:35,6a56b1c,tsb_part,detailed route,-85.9,-4275.5,-18.6,0,779,3945.4,30122,40.9,second build folder on part-repair-02; twenty passes on 10 threads in 161 min at up to 17.1 GB (33057 ... 1302 / 954 / 779); 767 of the 779 markers and most of the 100 shorts in the west band x 0 to 40 y 30 to 90
part-finish-11,2026-12-26 16:39,6a56b1c,tsb_part,finish and views,-110.7,-5782.5,-19.8,,779,3945.4,30122,40.9,route of part-drt-11 filled and streamed; views SS TT FF one corner a session; flow extraction SS hold -10.6 ps
part-signoff-09,2026-12-26 16:48,6a56b1c,tsb_part,sign-off,-110.7,,-19.8,,71,3945.4,30122,40.9,whole run on 8 cores in 8 min 39 s on the layout of part-drt-11; SIGNOFF OPEN 19 passed (lock N/A from the second checkout); 779 router violations; 60 LVS shorts; 71 DRC markers in 36 windows; setup -110.7 SS and TT met; hold -10.6 SS / -19.8 FF with 20 endpoints at FF (676 before); port skew 56.6 ps; clock-pin slew 65.9 ps 1 pin; slew 65 pins; IR 0.537/0.519%; 74.7 mW; scan-sim-part PASS
clock-slew-13,2026-12-26 16:50,6a56b1c,tsb_part,clock slew (routed),,,,,,,,,own check make clock-slew-part on part-signoff-09; 67 pins over 60 ps typical (42 findings); worst 143.5 ps at clkbuf_0_gclk/A
part-grt-25,2026-12-26 17:59,432d8cf,tsb_part,global route (stopped),-117.0,-2518.8,-76.3,0,,3616.3,25657,37.5,"repair inside the first route's session on the placement of part-place-05; stopped in hold repair after 590 iterations when the placement stage changed (padding, channel repeaters); before repair as part-grt-24"
top-grt-16,2026-12-26 18:08,432d8cf,tsb_top,global route (stopped),-472.6,-280084.9,-165.0,11,,8235.1,59829,12.8,tree of top-cts-15; repair inside the first route's session started with 11 overflows; stopped in repair_design when the top's placement changed
part-place-06,2026-12-26 18:01,480997c,tsb_part,place,121.3,0.0,13.8,,,,21347,33.2,one site of padding each side of 27 many-pin masters (AO22 AO221 AO222 OR4 OR5); west band fence 46% full; legalization moved cells by up to 13.1 um; 2.4 min on 8 threads
part-cts-07,2026-12-26 18:03,480997c,tsb_part,cts,12.1,0.0,6.4,,,3616.3,25657,37.5,3286 hold buffers; FF hold -1.4 ps; the figures of part-cts-06
part-grt-26,2026-12-26 18:11,480997c,tsb_part,global route (failed),-91.6,-1758.2,-55.7,0,,,,,"[ERROR GRT-0232] after 732 hold buffers: the incremental route was started without -allow_congestion, which the router applies to every reroute during the repair"
top-place-13,2026-12-26 18:08,480997c,tsb_top,place,-84.6,-11316.0,11.8,,,,51348,11.2,1024 passing bus nets repeated in the 3 channels (3072 BUFx4; 1024 inverters held beside the first-stage registers; out_valid left to repair); staging macros 2.16 um apart; func setup -84.6 ps (u_err_queue); flow -252.1 ps; 6.4 min on 5 threads
top-cts-16,2026-12-26 18:23,480997c,tsb_top,cts,-180.6,-63808.2,-9.3,,,8450.6,61909,13.2,flow constraints: worst scan_en to a passing bus clock gate (sign-off holds scan_en); FF setup +30.0 ps; hold -5.0 SS / -9.3 FF; 21 + 2 clock gates moved; 14.9 min on 5 threads
part-grt-27,2026-12-26 18:44,a4fbe9e,tsb_part,global route,-226.8,-3035.5,-31.2,22,,3902.5,29515,40.5,"repair inside the first route's session (demand 534161 before, 565675 after); before repair -91.6 ps SS, hold -46.6 / -55.7; hold repair 3480 iterations to -4.4 ps on its estimate (RSZ-0064); after the closing reroute -226.8 ps at lsu_urgent[2] and hold -31.2 SS / -30.8 FF; 19.4 min on 8 threads"
part-grt-28,2026-12-26 19:16,a4fbe9e,tsb_part,global route (variant),-148.3,-20877.9,-180.3,21,,3913.2,29559,40.6,"scratch: hold repair with a 30 ps setup margin and a second repair round (slew, setup) after the closing reroute; the second reroute took hold to -180.3 SS / -167.8 FF; not taken"
top-grt-17,2026-12-26 19:11,a4fbe9e,tsb_top,global route (stopped),-558.1,-305016.9,-130.8,75,,,,,tree of top-cts-16; 75 overflows (router total 421); repair_design printed no progress line in 33 minutes: each reroute ran fifty overflow iterations over the whole top (stack sample under makeRepeater); stopped
top-grt-18,2026-12-26 19:32,5c15fb4,tsb_top,global route (stopped),-558.1,-305016.9,-130.8,75,,,,,no overflow iterations in the repair's reroutes; repair_design still showed no progress line in over five minutes (router's whole-grid update under makeRepeater); stopped
top-grt-19,2026-12-26 19:47,b8fe9b2,tsb_top,global route (failed),-558.1,-305016.9,-130.8,75,,,,,repair on placement estimates; setup repair stopped on [ERROR GRT-0013] (a net made by the repair not in the router when a buffer removal merged it) after 503 iterations
top-grt-20,2026-12-26 20:34,464e7f6,tsb_top,global route,-540.2,-267415.5,-119.4,478,,8874.1,67560,13.8,"repair on placement estimates inside the first route's session, without buffer removal: 680 setup endpoints (RSZ-0062), 5586 hold buffers (RSZ-0064); closing reroute overflow 478; worst u_desc_table macro (clocked at 861.7 ps against 732.3 at the capture register) through the address generator; SS hold -55.1 ps; 31.7 min on 5 threads"
part-drt-12,2026-12-26 20:20,a4fbe9e,tsb_part,detailed route,-226.8,-3035.5,-31.2,22,185,3902.5,29515,40.5,twenty passes on 10 threads in 94 min at up to 14.4 GB (25869 ... 199 / 185); 165 of 185 in the strip x 19-26 um y 32-96 um; 34 shorts; the session ended on a Tcl error after write_db (route.tcl edited during the run); stamp of a4fbe9e set by hand
part-finish-12,2026-12-26 20:28,a4fbe9e,tsb_part,finish and views,-180.2,-5532.5,-22.2,,185,3902.5,29515,40.5,route of part-drt-12 filled and streamed from a worktree of a4fbe9e; views SS TT FF one corner a session; flow extraction FF hold -19.7 ps
part-signoff-10,2026-12-26 20:36,a4fbe9e,tsb_part,sign-off,-180.2,,-19.7,,19,3902.5,29515,40.5,"whole run on 8 cores in 8 min 21 s; SIGNOFF OPEN 20 passed; 185 router violations, 18 of 22 rule items; 19 LVS shorts; 19 DRC markers in 36 windows; slew 196 pins; port skew 60.4 ps; drop 0.503 / 0.519%"
clock-slew-15,2026-12-26 20:40,a4fbe9e,tsb_part,clock slew (routed),,,,,,,,,own check make clock-slew-part on part-signoff-10; 59 pins over 60 ps typical (42 findings); worst 224.0 ps at clkbuf_leaf_33_gclk_regs/A
top-drt-09,2026-12-26 21:26,464e7f6,tsb_top,detailed route,-540.2,-267415.5,-119.4,478,0,8874.1,67560,13.8,"on top-grt-20 and the partition of part-finish-12 (its keys of a4fbe9e named on make's command line); 14 threads, alone, 49.6 min at 43.0 GB; 37323 / 9572 / 8684 / 471 / 109 / 8 / 4 / 4 / 0, clean after nine passes; the staging stack's gap took away the 3 markers of top-drt-08"
top-finish-09,2026-12-26 21:38,464e7f6,tsb_top,finish and views,-658.8,-439766.2,-145.7,,0,8874.1,67560,13.8,"route of top-drt-09 filled and merged with the GDS of part-finish-12; views SS TT FF one corner a session; flow extraction: broadcast to u_part3 -658.8 ps (BUFx6f, 116 fF, 2.03 ns at the pin), descriptor macro -646.9 ps, passing bus -645.8 ps (repeater segments 260 to 415 ps); SS hold -113.9 ps; 11.7 min on 8 threads"
flat-timing-08,2026-12-26 22:12,464e7f6,both,flat timing (routed),-893.2,-708008.2,-168.0,,,,,,"own check on part-signoff-10 and top-signoff-10; 70 findings; worst setup -893.2 ps SS across the boundary (bc_lane_row into u_part3), -457.9 ps FF; hold -140.9 ps SS and -168.0 ps FF across the boundary (bc_lane_sel into u_part2, 3489 endpoints at FF); 92 unannotated drivers; 2.8 min"
clock-slew-16,2026-12-26 22:16,464e7f6,both,clock slew (routed),,,,,,,,,own check make clock-slew on part-signoff-10 and top-signoff-10; 356 pins over 60 ps typical (48 findings); worst 624.3 ps at u_part1/clkbuf_0_gclk/A
top-signoff-10,2026-12-26 22:41,464e7f6,tsb_top,sign-off (partial),-646.9,,-140.9,,,8874.1,67560,13.8,"--only parasitics,corners,slack,clocks,electrical on 6 cores in 62 min at 6.3 GB on the layout of top-finish-09; no sign-off; setup -646.9 SS / -407.9 TT / -310.3 FF (descriptor macro to ag_bank); hold -113.9 SS / -140.9 FF (2075 endpoints); slew 2970 pins; port skew 148.2 ps; clock-pin slew 270.4 ps at 21 pins; with --only lvs (PASS, 9 min, 16.0 GB) and --only routing (no violation, failed only on the stale pending row, 42 min, 15.8 GB)"
