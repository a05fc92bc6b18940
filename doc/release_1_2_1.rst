=============
Release 1.2.1
=============

Release 1.2.1 of ``bingata_cdec`` is commit 61ce2a6. Its layouts are those of
the release run S9, which rebuilt both levels from that commit in a clean
checkout with ``make -j2 signoff THREADS=8``. Later commits change only
documents and records. The notes of releases 1.0 (commit 28e0f3d, run S3),
1.1 (commit 22d838c, run S5) and 1.2 (commit e6d53d2, run S8) stay beside this
one.

The release brings the block's placed cells under release 1.2's bound. The
partition's hold repairs pad only the ends that miss their margin, and its
setup repair before detailed routing changes the cells of failing paths
alone; together they take 288 cells out of each copy, 244 of them delay cells,
164 of those on its input ports. The top's scan enable gets a buffer tree built by location,
with 416 buffers where design-rule repair had put 815, and the top's placement
and repairs price power. The flat timing check times each corner in a session
of its own, as sign-off does. The RTL and the testbench are those of release
1.2. The run record of runs P11 to P16 and T21 to T27 in ``runs/`` gives each
change with its cause and figures, and the spread of the top's power from one
layout to the next.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Sign-off (run S9)
     - Open items
   * - ``cdec_part``
     - SIGNOFF PASS
     - none
   * - ``bingata_cdec``
     - SIGNOFF OPEN
     - ``drc``, under a ``tool:`` row: 352 M4.W.3 markers, all over
       the register files inside the partition copies

The top is not signed off. Its one open item is the sign-off command's DRC
at the top, which reads the register files inside the hardened partition as
empty cells; it was tried again in this run and gave the same rule at the same
places. The own check ``nested_markers`` stands in for it and passes on three
draws of DRC windows (352, 704 and 831 markers, all of rule M4.W.3 and all
over the register files). Every other check of both levels passes.

Targets of release 1.2
======================

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - Target
     - Limit
     - Run S8 (release 1.2)
     - Run S9
   * - Setup at SS, every mode: partition / top / flat
     - at least +55 ps
     - +122.6 / +71.8 / +71.8 ps
     - +68.9 / +86.9 / +68.8 ps
   * - Hold at FF, every mode: partition / top / flat
     - at least +5 ps
     - +7.7 / +6.7 / +6.7 ps (flat with the fast corner alone)
     - +6.8 / +9.0 / +8.1 ps
   * - Mean ``clk`` insertion at SS: top registers / inside the partition
     - at most 330 / 150 ps
     - 314.2 / 139.5 ps (sign-off, view)
     - 312.9 / 139.3 ps (sign-off, view)
   * - Hold cells: top / partition
     - at most 1,500 / 800
     - 1,216 / 610
     - 1,218 / 366
   * - Placed cells of the block
     - no more than run S5's 125,927, goal 125,000
     - 126,051 (**missed**)
     - 124,481
   * - Full-load power in the power table: block / top cells
     - at most 105.0 / 29.0 mW
     - 106.53 / 29.55 mW (**missed**)
     - 107.01 / 30.16 mW (**missed**)
   * - Full-load power of each partition's cells
     - no higher than in run S5 (9.32, 9.12, 9.51, 9.62 mW)
     - 9.32, 9.12, 9.51, 9.62 mW
     - 9.27, 9.09, 9.48, 9.60 mW
   * - Cell leakage at SS, full load
     - no higher than in run S5 (1.797 mW)
     - 1.529 mW
     - 1.449 mW
   * - Idle and one partition busy, share of full load
     - at most 15% / 40%
     - 2.3% / 32.6%
     - 2.0% / 32.9%
   * - SLVT share, clock gating share
     - at most 32%, at least 95%
     - 4.5%, 99.6%
     - 3.8%, 99.6%
   * - Both levels' drop at 1.25 x full load, VDD / VSS
     - at most 3%
     - 2.08% / 1.67%
     - 2.07% / 1.66%
   * - Top channels
     - at most 12 um
     - 10.7 and 11.9 um
     - 10.7 and 11.9 um

Two targets are missed, both on power. The partitions draw 0.13 mW less than
in S8 and the top's cells 0.61 mW more, so the block draws 0.48 mW more than
release 1.2. The top's power moves by up to 1.7 mW between layouts that
differ only in the partition's views, through the wire of its clock tree, and
release 1.2's 29.55 mW was one of the lowest of those layouts. The run record
gives the attempts of both releases on power and what limits each target.

What the release contains
=========================

The views, their manifest and the integration notes are as in release 1.0:
``make handoff`` builds GDS, LEF, Liberty at three corners, netlists, SPEF and
the SDC of each mode for both levels in ``build/handoff``. The integration
notes give the insertion of ``clk`` (312.9 ps at SS, 212.0 ps at FF) that the
chip's tree must make up at each instance.

Open and known
==============

- The top's DRC item, as above. The memory vendor's layouts must replace the
  empty SRAM and register-file cells in the GDS.
- The missed power targets, as above.
- The README lists the known weaknesses that hold for this release.
