==================================================================
part-mutants-01: a test for the partition's surviving mutant
==================================================================

1. Run
======

The partition's whole run ``part-signoff-07`` passed its mutants check
with one survivor::

  note: survivor 11 (all): rtl/tsb_part.sv:166: g_bank[1].bank_hit[27] stuck at 1 in
  'm_row_q[lane*ROW_BITS +: ROW_BITS] & {ROW_BITS{bank_hit[lane]}}', in the logic of
  g_bank[1].u_bank.xbar_row (Yosys's $and, pin B, bit 7 of 9)

A bank's write row is the OR of the rows of the lanes that hit it, so the
mutant adds bit 7 of lane 27's row to bank 1's row whenever lane 27 is on
another bank. The workload never gave one return two rows that differ in
bit 7, so nothing read back the wrong word.

2. Fix
======

The workload test now ends with two tiled returns at half a row's pitch
from the start of row 127, the last row of each bank's first macro (task
``rows_across_macros`` in the testbench). In the first pass lanes 2 and 3
write bank 1 at row 127 while lane 27 carries row 128 for bank 9; the
replay writes row 128 while lanes 0 to 15 still carry row 127. The
final read-back of every row checks the result. The RTL is unchanged.

3. Results
==========

The mutant was put into a scratch copy of the RTL, outside the
repository, with the row-check assertion taken out as in the sign-off
netlist. The old workload passed it, and the new one fails it::

  BENCH FAIL 2 errors
  bank 1 row 127 read f16dcdbb9712ac8b, expected 915edb204a469f34
  bank 1 row 255 read 915edb204a469f34, expected e4a9ae9ca2f70681

On the unmodified RTL the bench passes. ``signoff run
signoff/tsb_part.toml --only bench,mutants`` (its own output folder) then
read::

  PASS  bench        4 of 4 items passed, 67 s
  PASS  mutants      2 of 2 items passed, 83 s
  figures: bench_returns_per_kcycle=1000 bench_sustained_returns_per_kcycle=472
  bench_lsu_read_latency=6 bench_mixed_returns_per_kcycle=213 bench_cycles=5585

with mutant 11 caught and no survivor. ``make function-part function-top``
passes. Every bench figure of both levels is unchanged except
``bench_cycles``, 5553 to 5585, which the whole runs of
``part-signoff-07`` and ``top-signoff-08`` recorded before this change.
The eight-bank build of the workload passes as well (9,031 cycles); the
other eight-bank tests were not run with it.
