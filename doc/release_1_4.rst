===========
Release 1.4
===========

Release 1.4 of ``bingata_cdec`` is commit 0aa371f. Its layouts are those of
the release run S15, which rebuilt both levels from that commit in a clean
checkout with ``make -j2 signoff THREADS=8``. Later commits change only
documents and records. Two earlier release runs, S13 and S14, stopped on faults of the make files that
the working build had hidden, and ``runs/s15_patch.rst`` gives both. The
notes of releases 1.0 (commit 28e0f3d, run S3),
1.1 (commit 22d838c, run S5), 1.2 (commit e6d53d2, run S8), 1.2.1 (commit
61ce2a6, run S9), 1.2.2 (commit 11dde68, run S10) and 1.3 (commit b02298e,
run S12) stay beside this one.

The release mends the gated clock edge that a partition lost on every wake,
as a metal-only patch on release 1.3's layouts. The enable of the partition's
root gate now also takes the four registers that capture a transfer while the
partition sleeps, so a partition takes a dispatch at the same edges whether
its gate was open or closed. The first sector request after a header hit or
a header return leaves at 14 cycles, where release 1.3 took 15. The
specification's clocking section gives the fault at its cause, pin by pin,
and the fixed wake table.

The RTL is fixed in ``part_clock`` alone, and the top's RTL is release 1.3's.
The layouts of both levels are release 1.3's, rebuilt from release 1.3's
sources, with five spare cells of the partition's ``part_clock`` group taken
into use by new metal and vias on 12 nets. No cell was added, removed, moved
or resized, and the base layers of both levels equal ``eco/base``. The top's
layout is unchanged, and its timing, views and GDS take the patched
partition. The specification's section Patches describes the patch flow, and
``runs/s15_patch.rst`` is its record.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Sign-off (run S15)
     - Open items
   * - ``cdec_part``
     - SIGNOFF PASS
     - none
   * - ``bingata_cdec``
     - SIGNOFF OPEN
     - ``drc``, under a ``tool:`` row: 533 M4.W.3 markers, all over the
       register files inside the partition copies; ``frozen``, under a
       ``tool:`` row: the command refuses a start equal to the final layout,
       which the top's release 1.3 layout is

The top is not signed off. Its DRC item is release 1.3's, and the own check
``nested_markers`` stands in for it. The frozen check can't run at a top whose
layout is unchanged, and ``make frozen-top`` stands in, finding the top's
final DEF equal to its release 1.3 start. ``equiv`` and ``rtl`` pass at both
levels, and ``frozen`` passes at the partition with no cell changed and 12
nets rerouted.

Targets of release 1.4
======================

.. list-table::
   :header-rows: 1
   :widths: 36 24 20 20

   * - Target
     - Limit
     - Run S12 (release 1.3)
     - Run S15
   * - Wake figures of a compressed or raw tile
     - as the fixed specification: 14 cycles
     - 15 cycles
     - 14 cycles, all five figures timed
   * - Layout change
     - metal and vias only, on spares
     - -
     - 5 spares, 12 nets, +27.0 um of wire, +37 vias
   * - Setup at SS, every mode: partition / top / flat
     - at least +55 ps
     - +91.1 / +68.9 / +68.9 ps
     - +91.0 / +68.9 / +68.9 ps
   * - Hold at FF, every mode: partition / top / flat
     - at least +5 ps
     - +7.5 / +6.4 / +6.2 ps
     - +7.5 / +6.4 / +6.2 ps
   * - Mean ``clk`` insertion at SS: top registers / inside the partition
     - as in run S12
     - 317.0 / 146.8 ps
     - 317.0 / 146.9 ps
   * - Hold cells: top / partition
     - as in run S12
     - 1,218 / 402
     - 1,218 / 402
   * - Placed cells other than spares, block; spares
     - as in run S12, less the spares in use
     - 125,291; 1,860
     - 125,291; 1,860, 20 of them in use (5 in each partition copy)
   * - SLVT share, clock gating share
     - as in run S12
     - 5.0%, 99.6%
     - 5.0%, 99.6%
   * - Idle and one partition busy, share of full load
     - as in run S12
     - 2.6% / 32.9%
     - 2.6% / 32.9%
   * - SRAM enables in idle or in an idle partition
     - none
     - none
     - none
   * - Both levels' drop at 1.25 x full load, VDD / VSS
     - at most 3%
     - 2.09% / 1.63%
     - 2.09% / 1.63%
   * - Full-load power in the power table, block
     - within 0.2 mW of run S12's 107.15 mW
     - 107.15 mW
     - 107.15 mW
   * - MBIST and TAP on the final netlists
     - clean run passes, stuck memories named
     - 00000010, 00100110
     - 00000010, 00100110 (the same memories named)
   * - Bench, coverage, mutants
     - no worse than run S12
     - all pass; 100/100%, 99.9/99.4%; 29 + 18, 30 + 19
     - all pass; 100/100%, 99.9/99.4%; 28 + 17 (**missed**), 30 + 19

The one miss is on the partition's mutants. Mutants 14 and 103 hold the
partition's gate open, and the bench caught them up to release 1.3 only
through the edge that a closed gate lost on a wake. With that edge mended an
open gate changes no output, so no test at the ports can catch them, and the
specification gives the reason under Mutants that change no output. Both
bars are still met. Every other figure of run S12 is kept: the partition's
setup moved by 0.06 ps, its insertion in the timing view by 0.02 ps, and the
power table by less than its two decimals. The power misses of releases 1.2
and 1.3 stay, with the figures of run S12.

What the release contains
=========================

``make handoff`` builds the views of both levels in ``build/handoff`` as in
release 1.3, now from the patched partition and the top on it. The
partition's LEF is release 1.3's file, and its GDS, netlist, parasitics and
Liberty views carry the patch. The top's GDS holds the patched partition, its
netlist and parasitics are release 1.3's, and its Liberty views are written
from the patched partition's. The integration notes list each difference.

``make cdec_part bingata_cdec`` still builds release 1.3's layouts, in
``build/cdec_part`` and ``build/bingata_cdec``, and ``make cdec_part-patch
bingata_cdec-patch`` builds release 1.4 on them in ``build/patch``.

Open and known
==============

- The top's DRC and frozen items, as above. The memory vendor's layouts must
  replace the empty SRAM and register-file cells in the GDS.
- The power misses of releases 1.2 and 1.3 stay.
- Mutants 14 and 103 of the partition survive, as above.
- The README lists the known weaknesses that hold for this release.
