=============
Design review
=============

The architecture was read against the requirements before design work, and
each fault below was shown by a concrete failing case and then fixed in the
plan. DR-1 to DR-15 come from the first reading, DR-16 to DR-20 from a
second reading of the fixed plan, and DR-21 to DR-27 from a reading of the
specification after the line buffer, the return buffer and the register
acknowledge had changed. Every testbench run named as a cover passed in the
sign-off runs of both levels in run S3, the release run, and the own checks
named here passed on its layouts.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A raw tile with a fragment-count section is 128 + 8192 bits, or 17
       sectors. It overflows the length field and a 16-sector slot and caps the
       return at 54.2 GB/s.
     - high
     - A raw payload has no fragment-count section and field i starts at bit
       128i, so a raw tile is exactly 16 sectors.
     - workload, random_mix
   * - DR-2
     - With ``tile_ret_ready`` and ``mem_req_ready`` taken only into flops,
       the output register learns of a transfer a cycle late, and both ports
       run at half rate.
     - high
     - The ready input drives its output register's load enable directly, and
       a skid buffer gives the arbiter a registered ready. Credits carry flow
       control across the partition boundary.
     - workload, random_mix
   * - DR-3
     - Two fills to one set each write back the tag word they read earlier.
       The second restores a stale tag, and a later hit returns another tile's
       header.
     - high
     - A fill reads the tag word again before writing it, and fills to one
       set are serialized.
     - set_conflict
   * - DR-4
     - Three misses to one set that return in reverse order let a fill evict
       a header before its requests are served, with no bound on refetches.
     - medium
     - A returning header goes straight to the requests waiting for it.
     - set_conflict
   * - DR-5
     - The credit loop (6 cycles inside plus the fabric's latency) is longer
       than an 8-beat return buffer. A fabric with 3 cycles of latency gives
       51.2 GB/s.
     - medium
     - The fabric's credit-to-beat latency is at most 4 cycles for full rate,
       the FIFO holds 10 beats, and the fabric clears its count at ``rst_n``.
     - workload
   * - DR-6
     - The tag SRAM starts unknown and keeps its entries across ``rst_n``. The
       first lookup gives an unknown hit and ``mem_req_valid`` goes to X.
     - high
     - Each ``rst_n`` release is followed by a sweep that writes all 256 tag
       words invalid, with ``tile_req_ready`` low until it is done.
     - four_state_reset, reset_core
   * - DR-7
     - Synchronous resets behind closed root gates see no clock edge. Outputs
       leave reset unknown, and a partition resumes a dropped tile.
     - high
     - All root gates are forced open during reset, ``rst_n`` is held for at
       least 8 cycles, and each partition has one root gate with its reset
       synchronizer on the ungated clock. The top does not gate the
       partitions' clocks.
     - reset_core, four_state_reset
   * - DR-8
     - A scan chain runs from ``cfg_clk`` flops into ``clk`` flops. The path
       is untimed in shift and fails hold at FF.
     - medium
     - The ``cfg_clk`` flops have chain 16 to themselves.
     - scan_shift on run S3, which requires each chain to have exactly one
       clock root and finds chain 16 alone on ``cfg_clk``. The sign-off
       crossings check does not search shift mode at either level (its note
       in run S3), so it does not cover this case.
   * - DR-9
     - ``rst_n`` alone resets the core's register copies while software still
       reads back its values. Clear tiles return zeros and headers are fetched
       from address 0.
     - medium
     - After each ``rst_n`` release the core fetches the whole register
       image, and ``tile_req_ready`` stays low until it has landed.
     - reset_core
   * - DR-10
     - The top's storage alone needs more area than was planned for all its
       cells, and the south band would be 86% full before the clock tree.
     - high
     - The top's area and bands are derived from its flop count, now about
       9,500 um2 of cells and a 45 um south band. The first synthesis replaces
       these estimates before the outline is locked.
     - runs S1 and T1
   * - DR-11
     - With each rail's bumps 100 um apart and straps only under bump rows,
       the top's grid alone drops about 2%, above its former share of 1.8%.
     - high
     - The split is 2.0% top and 0.4% partition. M8 and M9 form a full mesh,
       and sign-off feeds each bump at its footprint.
     - grid-only drop at the floorplan of the top (0.73%) and of the partition (0.13%), sign-off IR of the partition (run S3, 0.19%) and of the top fed at the bumps (run S3, 1.48%)
   * - DR-12
     - An idle top with its ready flop frozen high accepts a request that its
       stopped flops cannot capture. A dispatch to a partition gated at two
       levels is lost the same way.
     - high
     - ``tile_req`` runs on the ungated clock, no transfer is presented to
       flops whose clock may be stopped, and each partition has one root gate.
     - idle_wake, which also times each wake against the figures of the
       specification
   * - DR-13
     - The latency table counts the fill as 4 cycles and pixel 0 twice. In
       raster order the real total is 30 to 32 cycles.
     - medium
     - Pixel fields are stored in quad order, and the corrected table sums to
       26 cycles.
     - latency
   * - DR-14
     - Between ``rst_n`` asserting and the synchronous resets acting,
       ``tile_req_ready`` stays high, and the color cache counts transfers
       that are then dropped.
     - high
     - The port transfer flops are cleared asynchronously by their domain's
       synchronizer output and are not scanned.
     - reset_core, reset_cfg
   * - DR-15
     - A decode context holds the fetch pointers, so with one context the next
       tile waits for a whole memory round trip, about 57 cycles.
     - medium
     - Fetch runs per tile descriptor, apart from the contexts. With two or
       more contexts no gap opens between tiles, and ``cdec_part`` has three.
     - latency (a gap of 0 cycles in run S3)
   * - DR-16
     - A clear header stays cached after the GPU draws over the tile, after a
       ``HEADER_BASE`` change and after memory BIST. Later requests return the
       stale clear color.
     - high
     - The ``INVALIDATE`` command, and automatic invalidation after a
       ``HEADER_BASE`` write and after memory BIST. The write is acknowledged
       when the sweep is done.
     - random_mix, mbist_tap
   * - DR-17
     - The top's IR run holds no current for the four partitions (31.2 mW of
       their SRAMs and all their cells). Both levels can pass while the real
       drop exceeds 3%.
     - high
     - Each partition's measured full-load power enters the top's IR run as
       ``cdec_part`` macro power at its M6 supply pins. A missing figure fails
       the run.
     - the top's sign-off IR with 17.4 mW a partition, 1.48% (run T5)
   * - DR-18
     - A clear-color write is acknowledged before the core uses it, so the
       next clear tile returns the old color. A value that lands mid-tile
       splits the tile's beats between two colors.
     - medium
     - A write is acknowledged after the core has applied it, or at once while
       ``rst_n`` holds the core in reset. A clear tile captures its color once,
       before its first beat.
     - random_mix, reset_core
   * - DR-19
     - With the line buffer freed by whole tiles, the next fetch starts only
       when a tile ends. That leaves 9 of 64 cycles for arbitration and
       reordering, and decoding stalls at full load.
     - high
     - The line buffer is a ring of 32 sector slots freed by sector, and a
       dispatch is accepted when a descriptor is free.
     - workload, latency
   * - DR-20
     - The 10-beat return buffer covers the credit loop but not a run of beats
       to one partition, whose fill bus takes two cycles a beat. Credits run
       out and the return falls below one beat per cycle.
     - high
     - A 10-beat FIFO feeds a fill slice per partition in which two beats can
       wait behind the one on the bus. With the fabric order of DR-21 a
       queueing estimate gives the full rate with two waiting beats, against
       0.991 beat per cycle with one.
     - workload
   * - DR-21
     - Full load needs exactly one sector per cycle, the memory return's peak.
       With uniformly random return order the 3-beat queues still lose about
       0.9 return slots in 1,000, which are never recovered, so a long window
       reads below 57.6 GB/s.
     - high
     - Full throughput is stated for a fabric that returns each beat within 8
       positions of its request, which two waiting beats per fill slice
       absorb. Freer orders stay correct at a lower rate.
     - workload (bounded reorder), random_mix (free shuffle)
   * - DR-22
     - A ``cfg_clk`` root gate that opened only for writes gives
       ``cfg_rst_n`` no edges, so a register keeps its old value after the
       reset, and reads see a stale ``STATUS``.
     - medium
     - The ``cfg_clk`` registers have no root gate, only load enables.
     - reset_cfg
   * - DR-23
     - A header that states 16 sectors for a tile whose fields end in sector
       0 lets decoding finish early. Its slots were freed while their fills
       were outstanding, were requested again under the same id, and a late
       beat landed in the next tile.
     - medium
     - A slot is freed only once its fill has landed and decoding has passed
       it.
     - random_mix (tiles with over-long length fields)
   * - DR-24
     - The top's storage was undercounted: 12 pixel credits per partition,
       whole-beat fill registers and the register copies bring the top to
       about 24,700 flops, with the north band near 29 um and the die near
       295 x 247 um.
     - medium
     - The first synthesis gave 50,780 cells against the 48,000 that
       sign-off allows. The partition now reads pixels ahead of its credits,
       so 8 pixel credits keep the full rate, and each fill slice keeps only
       the upper half of the beat on its bus. The outline comes from the
       synthesis of that RTL.
     - runs S1 (50,780 cells) and T6 (44,131 cells, placed and signed off)
   * - DR-25
     - The idle budget of 15% of full-load power leaves about 3% for each idle
       partition and about 4% for the top's leakage, ungated tree and
       always-on flops, so it does not close on estimates alone.
     - medium
     - The idle power is measured per level from the first netlist, and a
       miss is listed with its figure.
     - power_ratio on run S3 (idle 2.0%, one partition 32.7%)
   * - DR-26
     - After ``cfg_rst_n`` and then ``rst_n``, the core fetched the reset
       values while the specification promised the values last written.
     - low
     - The core takes the current register contents after ``rst_n``, which
       are the reset values for a register that ``cfg_rst_n`` cleared.
     - reset_core, reset_cfg
   * - DR-27
     - ``rst_n`` during a BIST run was not specified.
     - low
     - The run is abandoned, MBIST bits [1:0] read 0, and the normal tag sweep
       follows.
     - reset_core
