===========
Release 1.3
===========

Release 1.3 of ``bingata_cdec`` is commit b02298e. Its layouts are those of
the release run S12, which rebuilt both levels from that commit in a clean
checkout with ``make -j2 signoff THREADS=8``. Later commits change only
documents and records. The notes of releases 1.0 (commit 28e0f3d, run S3),
1.1 (commit 22d838c, run S5), 1.2 (commit e6d53d2, run S8), 1.2.1 (commit
61ce2a6, run S9) and 1.2.2 (commit 11dde68, run S10) stay beside this one.

The release is a base for metal-only ECOs. Both levels carry groups of spare
cells in their base layers, so that a functional fix found after the base
layers are frozen needs new metal and vias only: 18 groups of 15 cells in the
partition and 52 at the top, beside the root gates, their enable flops and
the control units, with every input on a tie cell of its group and every
output open. The specification's section Spare cells gives the mix, the
places, the distance limits and the layers that such an ECO may change, and
``eco/base/`` holds the digest of each level's GDS on the other layers, which
a later ECO is compared with. The RTL and the testbench are those of release
1.2.2.

Three flow settings changed with the groups in place. The partition's tree
takes 25 ps of skew and its hold repair works to 10 ps, and the top's trunk
is built of ``BUFx12f`` and larger cells. The routed top takes a scripted ECO
that gives five root-gate enable flops a clock buffer each and three leaves
larger buffers, after the first release run S11 failed the top's clock check
on those flops' clock slew. The run records ``runs/p17_spare_trees.rst`` and
``runs/s12_release.rst`` give the causes and the figures.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Sign-off (run S12)
     - Open items
   * - ``cdec_part``
     - SIGNOFF PASS
     - none
   * - ``bingata_cdec``
     - SIGNOFF OPEN
     - ``drc``, under a ``tool:`` row: 533 M4.W.3 markers, all over
       the register files inside the partition copies

The top is not signed off. Its one open item is the sign-off command's DRC
at the top, which reads the register files inside the hardened partition as
empty cells; it was tried again in this run, with the command at version
1.6d, and gave the same rule at the same kind of place. The own check
``nested_markers`` stands in for it and passes on three draws of DRC windows
(533, 628 and 623 markers, all of rule M4.W.3 and all over the register
files). Every other check of both levels passes.

Targets of release 1.3
======================

.. list-table::
   :header-rows: 1
   :widths: 36 24 20 20

   * - Target
     - Limit
     - Run S10 (release 1.2.2)
     - Run S12
   * - Spare cells, partition / top
     - about 1.5% of placed cells
     - none
     - 270 (1.45%) / 780 (1.48%)
   * - Registers to a complete group, farthest / 95%: partition, top
     - 30 / 22 um, 35 / 26 um
     - -
     - 25.6 / 18.5 um, 28.4 / 23.2 um
   * - Base-layer digest of both levels
     - committed, its comparison failing on a moved and a swapped cell
     - -
     - ``eco/base/``, as required
   * - Setup at SS, every mode: partition / top / flat
     - at least +55 ps
     - +68.9 / +101.4 / +68.8 ps
     - +91.1 / +68.9 / +68.9 ps
   * - Hold at FF, every mode: partition / top / flat
     - at least +5 ps
     - +6.8 / +5.6 / +5.6 ps
     - +7.5 / +6.4 / +6.2 ps
   * - Mean ``clk`` insertion at SS: top registers / inside the partition
     - at most 330 / 150 ps
     - 300.2 / 139.3 ps
     - 317.0 / 146.8 ps
   * - Hold cells: top / partition
     - at most 1,500 / 800
     - 1,189 / 366
     - 1,218 / 402
   * - Partition utilization with the spares, aspect
     - 54% +/- 3%, 1.5:1
     - 53.7%, 1.500
     - 54.0%, 1.500
   * - Partition die area / top die area, top channels
     - 8,900 to 9,400 / at most 73,000 um2, at most 12 um
     - 9,238 / 71,981 um2, 10.7 and 11.9 um
     - 9,238 / 72,601 um2, 10.7 and 11.9 um
   * - Placed cells other than spares, block
     - no more than run S5's 125,927
     - 124,887
     - 125,291, and 1,860 spares
   * - Full-load power in the power table, block
     - no more than run S10's 106.51 mW and the spares' 0.06 mW
     - 106.51 mW
     - 107.15 mW (**missed**)
   * - Cell leakage at SS, full load
     - no more than run S10's 1.536 mW and the spares' 0.03 mW
     - 1.536 mW
     - 1.712 mW (**missed**)
   * - Full-load power of each partition's cells
     - 1.2: no higher than in run S5 (9.32, 9.12, 9.51, 9.62 mW)
     - 9.27, 9.09, 9.48, 9.60 mW
     - 9.38, 9.22, 9.60, 9.72 mW (**missed**)
   * - Full-load power, block / top cells
     - 1.2: at most 105.0 / 29.0 mW
     - 106.51 / 29.66 mW (**missed**)
     - 107.15 / 29.83 mW (**missed**)
   * - Idle and one partition busy, share of full load
     - at most 15% / 40%
     - 2.2% / 32.6%
     - 2.6% / 32.9%
   * - SRAM enables in idle or in an idle partition
     - none
     - none
     - none
   * - SLVT share, clock gating share
     - at most 32%, at least 95%
     - 4.0%, 99.6%
     - 5.0%, 99.6%
   * - Both levels' drop at 1.25 x full load, VDD / VSS
     - at most 3%
     - 2.07% / 1.67%
     - 2.09% / 1.63%
   * - Bench, coverage, mutants
     - no worse than run S10
     - all pass; 100/100%, 99.9/99.4%; 29 + 18, 30 + 19
     - the same

The misses are all on power. The spares draw 0.06 mW of the block's power;
the rest of the rise against run S10 comes from the layouts that the fixed
groups move, through the clock trees, the gates and the logic wiring of both
levels, and the leakage from about 290 more SLVT cells that the partition's
setup repair chose in each copy. Run P19 held that repair to RVT and LVT
cells, and the partition's insertion then rose over its limit. The run record
of P17 to T39 gives the attempts and what limits each target.

What the release contains
=========================

The views, their manifest and the integration notes are as in release 1.0:
``make handoff`` builds GDS, LEF, Liberty at three corners, netlists, SPEF and
the SDC of each mode for both levels in ``build/handoff``. The GDS and the
netlists carry the spare groups; the LEF and Liberty views have nothing of
their own from them. The integration notes give the insertion of ``clk``
(317.0 ps at SS, 215.1 ps at FF) that the chip's tree must make up at each
instance, and describe the spares and the base-layer digests.

Open and known
==============

- The top's DRC item, as above. The memory vendor's layouts must replace the
  empty SRAM and register-file cells in the GDS.
- The missed power targets, as above.
- The README lists the known weaknesses that hold for this release.
