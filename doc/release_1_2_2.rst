=============
Release 1.2.2
=============

Release 1.2.2 of ``bingata_cdec`` is commit 11dde68. Its layouts are those of
the release run S10, which rebuilt both levels from that commit in a clean
checkout with ``make -j2 signoff THREADS=8``. Later commits change only
documents and records. The notes of releases 1.0 (commit 28e0f3d, run S3),
1.1 (commit 22d838c, run S5), 1.2 (commit e6d53d2, run S8) and 1.2.1 (commit
61ce2a6, run S9) stay beside this one.

The release lowers the top's power at one cause that the full-load breakdown
names in the RTL. The waiting entries of ``mem_ret``'s fill slices took the
FIFO head beat on their data pins in every cycle, although they are written
in few cycles; one gate of 517 cells, shared by the four slices, now passes
the head beat to them only in a cycle in which a slice queues it (see the
specification, Power, and the return path's storage). The testbench passes
unchanged, and the mutant and coverage figures are those of release 1.2.1.
The top's placement and repairs price power at 2 % of area for 1 % of power,
where release 1.2.1 priced it at 1 %. The partition is that of release 1.2.1.
The run record of runs P11 to P16 and T21 to T30 in ``runs/`` gives each
change with its cause and figures, and the probes on the top's clock tree.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Sign-off (run S10)
     - Open items
   * - ``cdec_part``
     - SIGNOFF PASS
     - none
   * - ``bingata_cdec``
     - SIGNOFF OPEN
     - ``drc``, under a ``tool:`` row: 474 M4.W.3 markers, all over
       the register files inside the partition copies

The top is not signed off. Its one open item is the sign-off command's DRC
at the top, which reads the register files inside the hardened partition as
empty cells; it was tried again in this run, with the command at version
1.6d, and gave the same rule at the same kind of place. The own check
``nested_markers`` stands in for it and passes on three draws of DRC windows
(474, 693 and 803 markers, all of rule M4.W.3 and all over the register
files). Every other check of both levels passes.

Targets of release 1.2
======================

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - Target
     - Limit
     - Run S9 (release 1.2.1)
     - Run S10
   * - Setup at SS, every mode: partition / top / flat
     - at least +55 ps
     - +68.9 / +86.9 / +68.8 ps
     - +68.9 / +101.4 / +68.8 ps
   * - Hold at FF, every mode: partition / top / flat
     - at least +5 ps
     - +6.8 / +9.0 / +8.1 ps
     - +6.8 / +5.6 / +5.6 ps
   * - Mean ``clk`` insertion at SS: top registers / inside the partition
     - at most 330 / 150 ps
     - 312.9 / 139.3 ps (sign-off, view)
     - 300.2 / 139.3 ps (sign-off, view)
   * - Hold cells: top / partition
     - at most 1,500 / 800
     - 1,218 / 366
     - 1,189 / 366
   * - Placed cells of the block
     - no more than run S5's 125,927, goal 125,000
     - 124,481
     - 124,887
   * - Full-load power in the power table: block / top cells
     - at most 105.0 / 29.0 mW
     - 107.01 / 30.16 mW (**missed**)
     - 106.51 / 29.66 mW (**missed**)
   * - Full-load power of each partition's cells
     - no higher than in run S5 (9.32, 9.12, 9.51, 9.62 mW)
     - 9.27, 9.09, 9.48, 9.60 mW
     - 9.27, 9.09, 9.48, 9.60 mW
   * - Cell leakage at SS, full load
     - no higher than in run S5 (1.797 mW)
     - 1.449 mW
     - 1.536 mW
   * - Idle and one partition busy, share of full load
     - at most 15% / 40%
     - 2.0% / 32.9%
     - 2.2% / 32.6%
   * - SLVT share, clock gating share
     - at most 32%, at least 95%
     - 3.8%, 99.6%
     - 4.0%, 99.6%
   * - Both levels' drop at 1.25 x full load, VDD / VSS
     - at most 3%
     - 2.07% / 1.66%
     - 2.07% / 1.67%
   * - Top channels
     - at most 12 um
     - 10.7 and 11.9 um
     - 10.7 and 11.9 um

Two targets are missed, both on power. Against release 1.2.1 the top's
registers draw 0.94 mW less and its clock tree buffers 0.91 mW more, and the
block draws 0.50 mW less in all (0.02 mW less than release 1.2). The top's
power moves by up to 1.7 mW between layouts that differ only in the
partition's views, through the wire and buffers of its clock tree, and three
trees built with looser skew bounds or larger clusters on this release's
placement came out with more insertion (runs T30a to T30c). Hold at FF is
+5.6 ps at the top and in flat timing, the least that any release has kept
over its +5 ps target. The run record gives the attempts of the 1.2 releases
on power and what limits each target.

What the release contains
=========================

The views, their manifest and the integration notes are as in release 1.0:
``make handoff`` builds GDS, LEF, Liberty at three corners, netlists, SPEF and
the SDC of each mode for both levels in ``build/handoff``. The integration
notes give the insertion of ``clk`` (300.2 ps at SS, 204.1 ps at FF) that the
chip's tree must make up at each instance.

Open and known
==============

- The top's DRC item, as above. The memory vendor's layouts must replace the
  empty SRAM and register-file cells in the GDS.
- The missed power targets, as above.
- The README lists the known weaknesses that hold for this release.
