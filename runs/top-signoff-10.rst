========================================================================
top-signoff-10: partial sign-off runs of the repaired, repeated top
========================================================================

1. Run
======

Three ``signoff run signoff/tsb_top.toml`` runs with ``--only``, each with
its own ``--out``, from the main checkout, on the layout and views of
``top-finish-09`` (flow files of 464e7f6) and the partition's views of
``part-finish-12``. A run with ``--only`` is no sign-off; a whole run did
not fit in the session (``top-signoff-09`` took 119.6 minutes).

- ``--only parasitics,corners,slack,clocks,electrical -j 6 --out
  build/signoff/tsb_top_s8``;
- ``--only lvs -j 1 --out build/signoff/tsb_top_s8b``;
- ``--only routing -j 1 --out build/signoff/tsb_top_s8c``.

Then the own checks ``make flat-timing-routed`` (flat-timing-08) and
``make clock-slew`` (clock-slew-16) on the netlists and parasitics of
``part-signoff-10`` and of the first run above.

2. What the tools reported
==========================

::

  PASS  parasitics   3 of 3 items passed, 1126 s
  OPEN  electrical   1 of 13 items passed, 1126 s
          fail slew/func/SS: 2970 pins over; worst place35094/A 1.09 ns (at most 0.32), place34757/A 1.01 ns (at most 0.32)
          fail capacitance/func/SS: 69 pins over; worst place33074/Y 116 fF (at most 92.16), place33211/Y 114.5 fF (at most 92.16)
  OPEN  slack        19 of 36 items passed, 1127 s
          fail setup/func/SS: -0.64689 ns (at least 0), u_desc_table.u_desc_sram.u_macro/rd_out[45] to u_return_path.ag_bank[116]$_DFF_P_/D; 3783 of 25764 endpoints miss, by 565.4 ns in all
          fail setup/func/TT: -0.40792 ns (at least 0), u_desc_table.u_desc_sram.u_macro/rd_out[50] to u_return_path.ag_bank[116]$_DFF_P_/D; 1151 of 25764 endpoints miss, by 110.9 ns in all
          fail setup/func/FF: -0.31028 ns (at least 0), u_desc_table.u_desc_sram.u_macro/rd_out[50] to u_return_path.ag_bank[116]$_DFF_P_/D; 340 of 25764 endpoints miss, by 25.16 ns in all
          fail hold/func/SS: -0.11391 ns (at least 0), u_pass_bus.gen_group[5].stage1_data[127]$_DFF_P_/QN to u_pass_bus.gen_group[7].stage1_data[26]$_DFF_P_/SI; 471 of 25762 endpoints miss, by 14.59 ns in all
          fail hold/func/FF: -0.14091 ns (at least 0), u_desc_table.buffer_word[8]$_DFFE_PP_/QN to u_desc_table.u_desc_sram.u_macro/wd_in[8]; 2075 of 25762 endpoints miss, by 82.43 ns in all
          fail output_hold/func/FF: -0.050475 ns (at least 0), seq_enable$_DFF_P_/QN to seq_enable; 31 of 2160 endpoints miss, by 1.224 ns in all
  PASS  corners      11 of 11 items passed, 1127 s
  OPEN  clocks       5 of 10 items passed, 3733 s
          fail port_skew/func/SS/gclk: 0.1482 ns (at most 0.04715), lsu_enable$_DFF_P_/CLK at 0.6943, mean 0.8425; 2431 of 3644 port registers over
          fail slew/func/TT: 270.43 ps (at most 60), u_pass_bus.enable$_DFF_P_/CLK; 21 of 8716 pins over
  SIGNOFF PARTIAL tsb_top (not signed off): 2 passed; open: slack, clocks, electrical
  PASS  lvs          7 of 7 items passed, 544 s
  FAIL  routing      6 of 7 items passed, 2534 s
          fail pending/*: nothing fails under the pending row tsb_top:routing: remove the row
  FLAT_TIMING FAIL setup func/slow: WNS -893.2 ps, TNS -708008.2 ps, 5013 failing endpoints
  FLAT_TIMING FAIL setup func/slow: across the boundary -893.2 ps from u_return_path.bc_lane_row[138]$_DFF_P_/QN to u_part3/g_input[1].row_group_q[66]$_DFF_P_/D
  FLAT_TIMING FAIL hold func/fast: WNS -168.0 ps, TNS -104953.9 ps, 3489 failing endpoints
  FLAT_TIMING FAIL func/slow: 92 unannotated and 0 partially annotated drivers (annotation.rpt)
  CLOCK_SLEW FAIL func/typical: u_part1/clkbuf_0_gclk/A (BUFx12_ASAP7_75t_L, tree) slew 624.3 ps over 60.0 ps
  CLOCK_SLEW FAIL, 48 findings

=============================== ================ ================
Figure                          top-signoff-09   top-signoff-10
=============================== ================ ================
layout                          top-finish-08    top-finish-09
repair after global route       none             placement
                                                 estimates
passing bus repeaters           none             3,072
setup SS / TT / FF              -623.8 / -356.1  -646.9 / -407.9
                                / -195.1         / -310.3
setup endpoints missed, SS      2,860            3,783
hold SS / FF                    -187.9 / -249.5  -113.9 / -140.9
hold endpoints missed, FF       2,845            2,075
slew misses, SS                 2,801            2,970
capacitance misses, SS          87               69
port skew SS                    269.4 ps         148.2 ps
clock-pin slew, TT              191.7 ps, 7      270.4 ps, 21
LVS                             1 stale row      PASS
routing rule items              3 violations     all pass (the
                                                 pending row is
                                                 now removed)
flat timing setup SS            -623.8 ps        -893.2 ps
flat timing hold FF             -249.5 ps        -168.0 ps
own clock-slew check, typical   386 pins, 718.1  356 pins, 624.3
                                ps               ps
=============================== ================ ================

3. Diagnosis
============

The routed top is clean by the routing and lvs checks: routing failed only
on the pending row of the three violations of ``top-drt-08``, which is
now removed.

The repair took hold from -249.5 to -140.9 ps at FF, but the repeaters did
not close the passing bus (-645.8 ps at the finish stage, top-finish-09):
its segments take 260 to 415 ps each and its first stage is clocked 200 ps
after its second. The routed top is slower than the estimates that the
repair read: the descriptor macro's clock
comes after its capture registers', the broadcast to the partitions and
the repeater segments carry several times their estimated delay, and
slew misses rose. Flat timing agrees and finds the worst setup path
across the boundary, a broadcast lane row into ``u_part3``, 893.2 ps
short. The partitions' clock roots see up to 624.3 ps of slew from the
top's macro clock buffers, and sign-off's clock-pin slew rose to 270.4 ps
at the passing bus enable register; port skew fell to 148.2 ps, its worst
register now early (``lsu_enable``) rather than late.

4. Not checked
==============

No whole run: drc, ir, power, placement, grid, macros, the function and
logic checks, sdc, constrained, exceptions and levels were not run on
this layout. The runs with ``--only`` are no sign-off.
