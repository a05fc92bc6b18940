===========
Release 1.5
===========

Release 1.5 of ``bingata_cdec`` is commit ed76df5. Its layouts are those of
the release run S17, which rebuilt both levels from that commit in a clean
checkout with ``make -j2 signoff THREADS=8``. Later commits change only
documents and records. An earlier run of the repaired design, S16, failed
three checks at the top, and ``runs/s17_release.rst`` gives their causes and
fixes.

The release repairs ten functional faults of release 1.4. Every input in
these cases is legal under the interface specification, and five of them lost
or corrupted data or hung the block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Repair
   * - ``part_parse``, ``part_fetch``
     - Decoding waits until the fetch unit's allocate pointer has passed the
       tile's base plus the sector, so it reads a ring slot only once the
       slot belongs to the decoding tile, not on the slot's valid bit alone
   * - ``bingata_cdec`` (``mem_req`` gate)
     - The gate stays open while any dispatch credit is out, so a partition
       can request a tile's stated sectors after the tile's last quad
   * - ``cdec_meta_cache``, ``cdec_mem_req``, ``cdec_mem_ret``
     - The miss table has 16 entries and 16 waiting slots, with 4-bit entry
       ids on the memory ports
   * - ``cdec_cfg_regs``
     - A register write changes only its own register in the core. The
       request and acknowledge between the two clock domains stay in step
       across ``rst_n`` and ``cfg_rst_n``, and the register side's view of
       the core is not cleared by its own reset
   * - ``cdec_jtag_tap``
     - The instruction and the BIST start take effect on the falling edge of
       ``tck``. Done reads 0 from the Update-DR that starts a run, and the
       fail bits are read only when done is set at ``tck``
   * - ``cdec_mbist``
     - A start request that the TAP still holds over ``rst_n`` starts no run

Each case has a test in the project's testbench that fails on release 1.4's
RTL and passes on the repaired RTL: the bench runs ``late_fill``,
``reset_cfg``, ``reset_core`` and ``mbist_tap``, and ``make tap-status``, an
assertion on the order and spacing of the done and fail bits at ``tck``.
Because the miss table adds storage, both levels are laid out anew rather
than patched. Release 1.4's patch flow stays in the tree outside the build
and runs at commit 0aa371f.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Sign-off (run S17)
     - Open items
   * - ``cdec_part``
     - SIGNOFF PASS
     - none
   * - ``bingata_cdec``
     - SIGNOFF OPEN
     - ``drc``, under a ``tool:`` row: 380 M4.W.3 markers, all over the
       register files inside the partition copies

The top is not signed off. Its one open item is the sign-off command's DRC at
the top, which reads the register files inside the hardened partition as
empty cells. The own check ``nested_markers`` stands in for it and passes on
three draws of DRC windows. Every other check of both levels passes,
``gatesim``, ``clocks`` and ``goals`` among them at the top.

Targets
=======

Timing is met at both levels with margin (setup +77.1 ps in the partition and
+133.8 ps at the top, hold +8.3 and +7.4 ps), the die is 72,414 um2 against
73,000, and throughput and latency are unchanged (57.61 GB/s, 26 cycles).
Several figures of earlier releases are missed with the repaired RTL and its
new layouts: full-load power (108.55 mW), top cell power (31.16 mW), two
partitions' cell power, leakage at SS (1.776 mW), mean ``clk`` insertion
(348.3 ps at the top, 154.5 ps in the partition), placed cells in the block
(127,757), top coverage, mutants against run S12, and the power ratios
against run S12's. The README's target table gives every figure with its
source, and its known weaknesses give the causes.
