=======================
Puelo-TSB design review
=======================

1. Review
=========

The plan was reviewed before design work, with the requirements as the only
other input. The review worked concrete cases through the plan step by step, recomputed its
area, pin and timing budgets, and kept only faults that could be shown with a
failing case. The plan was then changed where a fix is listed. A second review
of the changed plan and of the interface specification found three more
cases (S1 to S3).

The following were checked and found to hold: conflict-free linear returns
run at one a cycle once their descriptors are written, the staging port is
never used twice in a cycle, the read-modify-write merge fits in its cycle,
the load-store read has six register stages, the passing bus takes exactly
two cycles and fits the M7 tracks over the partitions, and the IR-drop split
of 0.5% and 1.5% closes.

2. Findings
===========

Every finding is listed below with its severity, its fix or the reason for
none, and the testbench or flow run that covers it. The status is that of
the runs at the commit that the README names. "Planned" means that the run
does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - With a new descriptor for every return, the single 1RW descriptor
       macro takes one write and one read for each return. After the first
       128 returns the rate falls to one every two cycles, and at most 564
       returns fit in 1,000 cycles.
     - serious
     - No fix: the required memory set holds one 1RW 128x64 for the table.
       The bound is part of the specification, and a burst of up to 128
       returns with written descriptors runs at one a cycle.
     - workload (``returns_per_kcycle`` at least 1000,
       ``sustained_returns_per_kcycle`` reported)
     - passes: workload gives 1000 and 472 returns per 1,000 cycles
   * - R2
     - A descriptor accepted during a stream of returns waits for a free
       macro cycle. Its own return arrives first, reads the old generation
       and is dropped, so its barrier never completes.
     - serious
     - A one-entry descriptor buffer, with ``seq_ready`` low while it is
       occupied. A return whose index matches the buffer takes the
       descriptor from it.
     - overtake (descriptor write and its return one cycle later, during a
       stream)
     - passes
   * - R3
     - Two conflicting returns arrive in consecutive cycles. The second
       return's staging write lands before the tail has moved, so the first
       residue is replayed with the wrong data, or a replay reads a stale tag
       and mask.
     - serious
     - The tail, count, tag and mask are updated together from PA at the end
       of cycle 3, and the staging write address adds the residue flag of a
       return in cycle 3 to the tail. A replay in cycle 3 adds nothing, since
       its residue keeps the head entry (the protocol model showed that
       adding a replay's flag overwrites a waiting residue).
     - conflicts (back-to-back conflicting returns); pipeline model
     - passes; the pipeline model also holds
   * - R4
     - A 2D tile with a 128 B pitch and an 8 x 4 footprint puts all 32 lanes
       on 4 banks under every swizzle mode, because a shifted row can reach
       only the low bank bits.
     - serious
     - Each swizzle mode names, for each bank bit, any row bit or none.
     - tiles (pitches of 128, 256 and 512 B written at one return a cycle)
     - passes at 1000 returns per 1,000 cycles
   * - R5
     - A partial load-store write that becomes urgent just after a bypass
       read-modify-write on its bank finds only one free cycle in the
       two-pass window, and is never granted.
     - minor
     - ``lsu_urgent`` stays raised until the grant, and the pick keeps the
       bank free while it is raised.
     - lsu (partial load-store writes under a stream of partial bypass
       words, with a starvation-bound assertion)
     - passes: worst read 17 cycles in the bench, worst grant 13 in the pipeline model
   * - R6
     - The TSB is reset alone with credits outstanding. The sender keeps its
       credits and receives 64 more, so more returns than staging entries
       can be in flight and the 65th residue overwrites the queue head.
       Load-store reads in flight lose their responses.
     - serious
     - ``ret_enable``, ``lsu_enable`` and ``seq_enable`` are levels that are
       0 in reset. The sender clears its credits and holds ``ret_valid`` at 0
       while ``ret_enable`` is 0, and credits are issued after it rises. The
       load-store unit drops outstanding reads while ``lsu_enable`` is 0.
     - reset (reset in mid-traffic with every credit outstanding)
     - passes; the protocol model also holds
   * - R7
     - A TSB reset clears the passing bus stages and loses operands of the
       L1 and tensor cores, which the TSB does not own.
     - serious
     - The bus valid bits are reset by ``pass_rst_n`` alone, and its data
       bits have no reset.
     - passbus (``pass_rst_n`` alone), reset (``rst_n`` alone during bus
       traffic)
     - passes
   * - R8
     - A swizzle-mode write between a conflicting return's first pass and its
       replay moves the replayed lanes to other banks and words.
     - serious
     - A descriptor write copies the bank map of its mode into the
       descriptor.
     - conflicts (swizzle-mode write while a residue waits)
     - passes
   * - R9
     - The partitions' 32 scan chains have no top ports. Joined to the 12
       top chains they would hold about 2,150 flip-flops each, against 800.
     - serious
     - Top ports ``scan_in`` and ``scan_out`` of 44 bits, 12 for the top's
       chains and 8 for each partition copy.
     - scan shift simulation through all 44 chains, chain-length check
     - passes: scan-sim-part and scan-sim-top shift through all 44 chains, the longest 727 flops
   * - R10
     - With ``NUM_BANKS`` = 8 every full return leaves half its lanes as
       residue and takes three or more cycles through staging, not two.
     - serious
     - Two-beat intake with returns spaced two cycles apart. Row widths,
       macro select and ``lsu_req_row`` follow ``NUM_BANKS``.
     - 8-bank build: elaboration and a short workload run
     - passes: tests/bench_eight_banks.sh, five runs
   * - R11
     - A dropped return, a barrier underflow and a barrier reinitialization
       in one cycle share one error port with no queue, so two of the
       reports are lost.
     - minor
     - A four-entry error queue that reports an overflow.
     - errors (three errors in one cycle)
     - passes
   * - R12
     - The partition's macros block M1 to M4 over 86 of its 110 um of
       height. The 1,441 broadcast wires would need 168% of the horizontal
       tracks left in the middle band.
     - serious
     - The broadcast registers and the eight crossbar columns fill a
       full-height west band cut into 32 bit slices, and only the crossbar
       results and load-store paths cross to the macros. The lane select
       is kept as a module. The partition is 124.2 x 128.5 um, sized for
       routing at 31%, with a 40 um middle band.
     - partition global route, then detailed route without violations
     - see the README's status table (part-grt-09 to part-grt-14)
   * - R13
     - The top's estimate of 19,000 cells leaves no room for about 3,000
       passing bus repeaters and 2,000 to 5,000 macro hold buffers.
     - minor
     - A bottom-up estimate by unit after the first synthesis corrects the
       planned size. The sign-off limit of 38,000 cells stands.
     - first synthesis cell count
     - done: runs/units.rst, the top measured 33,017 cells
   * - R14
     - The top's signal pins add up to about 5,700, not 4,800.
     - minor
     - The pin budget is recounted from the port list (5,755).
     - pin placement, with the density of each edge
     - done: pins placed by edge in top-place-02 and checked by the floorplan check
   * - S1
     - After a TSB reset the sequencer restarts its generation bits. A
       return issued before the reset can then match a descriptor written
       after it, with the same index and generation, and writes stale data
       into the scratchpad.
     - serious
     - When ``ret_enable`` falls, the texture pipeline discards every bypass
       request whose return it has not sent (interface specification,
       section 5).
     - reset (reset with requests outstanding and a tag reused at once)
     - passes
   * - S2
     - The passing bus loses an operand sent in the first cycle after
       ``pass_rst_n`` is released, because the synchronizer holds the valid
       stages in reset for two more cycles.
     - serious
     - The ``pass_enable`` output. The L1 holds ``pass_in_valid`` at 0 while
       it is 0 (interface specification, section 10.2).
     - passbus (a transfer in the first cycle with ``pass_enable`` = 1)
     - passes
   * - S3
     - The barrier count for lanes that merge on one word was ambiguous:
       bytes written or lanes granted. If the sequencer and the TSB counted
       differently, a return with aliased lanes would leave its barrier
       armed forever or complete it early.
     - serious
     - Every granted lane subtracts 4, including the lanes that lose a merge
       (interface specification, section 8).
     - partial (barrier over a return with aliased lanes)
     - passes
