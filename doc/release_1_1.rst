===========
Release 1.1
===========

Release 1.1 of ``bingata_cdec`` is commit 22d838c. Its RTL and testbench are
those of release 1.0, and its layouts are those of the release run S5, which
rebuilt both levels from that commit in a clean checkout with ``make -j2
signoff THREADS=8``. Later commits change only documents and records. The
note of release 1.0 (commit 28e0f3d, run S3) stays beside this one.

The release lowers each level's clock insertion and the cells that layout adds
for hold and setup, through the clock trees and the repair steps. The run
record of runs P7 to P9 and T10 to T15 in ``runs/`` gives each change with its
cause and figures.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Sign-off (run S5)
     - Open items
   * - ``cdec_part``
     - SIGNOFF PASS
     - none
   * - ``bingata_cdec``
     - SIGNOFF OPEN
     - ``drc``, under a ``tool:`` row: 352 M4.W.3 markers, all over the
       register files inside the partition copies

The top is not signed off. Its one open item is the sign-off command's DRC
at the top, which reads the register files inside the hardened partition as
empty cells. The own check ``nested_markers`` stands in for it and passes on
three draws of DRC windows (352, 665 and 785 markers, all of rule M4.W.3 and
all over the register files). Every other check of both levels passes.

Targets of the release
======================

.. list-table::
   :header-rows: 1
   :widths: 36 20 22 22

   * - Target
     - Limit
     - Run S3
     - Run S5
   * - Setup at SS, every mode: partition / top / flat
     - at least +55 ps
     - +85.3 / +121.6 / +73.4 ps
     - +122.6 / +91.0 / +79.5 ps
   * - Hold at FF, every mode: partition / top / flat
     - at least +5 ps
     - +6.6 / +11.9 / +7.8 ps
     - +7.7 / +5.7 / +7.2 ps
   * - Mean ``clk`` insertion at SS: top registers / inside the partition
     - at most 330 / 150 ps
     - 420.2 / 188.6 ps
     - 312.4 / 138.6 ps
   * - Hold cells: top / partition
     - at most 1,500 / 800
     - 4,207 / 1,707
     - 1,213 / 610
   * - Placed cells of the block
     - at most 125,000
     - 135,628
     - 125,927 (**missed**)
   * - Full-load power in the power table: block / top cells
     - below 108.34 / 29.72 mW
     - 108.34 / 29.72 mW
     - 111.10 / 33.69 mW (**missed**)
   * - Idle and one partition busy, share of full load
     - at most 15% / 40%
     - 2.0% / 32.7%
     - 2.3% / 34.4%

Two targets are missed. The block's placed cells miss theirs by 927: the clock
gate copies that bring both levels' insertion under its target cost 2,143
cells, and the run record gives the three attempts on the count and what
limits it. Full-load power rose by 2.8 mW, all of it in the top's cells, whose
clock network the gate copies and the SLVT tree made costlier, while the
partitions' cells fell by 1.2 mW. Only one variant was tried against the
power, and the README lists the miss with its cause.

What the release contains
=========================

The views, their manifest and the integration notes are as in release 1.0:
``make handoff`` builds GDS, LEF, Liberty at three corners, netlists, SPEF and
the SDC of each mode for both levels in ``build/handoff``. The integration
notes give the new insertion of ``clk`` (312.4 ps at SS, 216.1 ps at FF) that
the chip's tree must make up at each instance.

Open and known
==============

- The top's DRC item, as above. The memory vendor's layouts must replace the
  empty SRAM and register-file cells in the GDS.
- The block's placed cells and full-load power, as above.
- The README lists the known weaknesses that hold for this release.
