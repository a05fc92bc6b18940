===========
Release 1.0
===========

Release 1.0 of ``bingata_cdec`` is commit 28e0f3d. Its RTL is the frozen RTL
of commit 9a7427f, and its layouts are those of the release run S3, which
rebuilt both levels from that commit in a clean checkout with ``make -j2
signoff THREADS=8``. Later commits change only documents and records.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Sign-off (run S3)
     - Open items
   * - ``cdec_part``
     - SIGNOFF PASS
     - none
   * - ``bingata_cdec``
     - SIGNOFF OPEN
     - ``drc``, under a ``tool:`` row: 502 M4.W.3 markers, all over the
       register files inside the partition copies

The top is not signed off. Its one open item is the sign-off command's DRC
at the top, which reads the register files inside the hardened partition as
empty cells. The own check ``nested_markers`` stands in for it and passes on
three draws of DRC windows. Every other check of both levels passes.

On the same run the power ratios were measured from the activity of the final
netlists (idle 2.0% and one partition 32.7% of full load), and memory BIST and
the TAP passed in simulation on the final netlists, with a clean run and a run
whose stuck bits the status names. The README's target table gives every
figure.

What the release contains
=========================

``make handoff`` builds the views from the repository, for both levels, into
``build/handoff`` with a manifest:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - Layout
     - ``cdec_part.gds``, ``bingata_cdec.gds`` (SRAMs and register files as
       empty cells)
   * - Abstract
     - ``cdec_part.lef``, ``bingata_cdec.lef``
   * - Timing
     - Liberty of each level at the slow, typical and fast corner
   * - Netlist
     - the final netlist of each level
   * - Parasitics
     - SPEF of each level at the slow and fast corner
   * - Constraints
     - the SDC of each level in the func, shift and mbist modes

The integration notes give the pins, clocks, resets, test access, supply and
drop budget, and the views. The power table gives each level's power on the
three workloads. The drop maps of both levels and the records of the run are
in ``runs/``.

Open and known
==============

- The top's DRC item is open, as above. The memory vendor's layouts must
  replace the empty SRAM and register-file cells in the GDS.
- The known weaknesses listed in the README hold for this release: the return
  credit loop has no slack, the hold repair pads further than its margin, and
  four mutants survive that change no output.
