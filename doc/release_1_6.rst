===========
Release 1.6
===========

Release 1.6 of ``bingata_cdec`` is commit 1858cff. Its layouts are those of
the release run S19, which rebuilt both levels from that commit in a clean
checkout with ``make -j2 signoff THREADS=8``. Later commits change only
documents and records. ``runs/s19_release.rst`` gives the working runs that
led to it.

The release mends the TAP's memory BIST status. In release 1.5 a Capture-DR
of the MBIST register could read bits [1:0] as 00 after a start that the core
had taken: three to five ``tck`` edges after the end of a run, and at the
first capture after ``tck`` had stopped through the whole run. A tester takes
00 for a run that ``rst_n`` abandoned.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Change
   * - ``cdec_jtag_tap``
     - Bit 0 reads 1 from a start that the core has taken until bit 1 reads
       1. It is held while the synchronized done is high and done is not yet
       shown, and for one ``tck`` edge after the synchronized running falls.
       The fail bits read 0 while bit 1 reads 0.
   * - Top sign-off configuration
     - The reason of the fail-bit crossing states what the scheme relies on:
       the fail bits are steady while done is 1, and the TAP shows them with
       done only once the synchronized done has stayed high
   * - Top tree stage
     - Each root gate's enable flop, pulled onto its gate after the tree is
       built, is hung on the nearest leaf buffer of ``clk``
   * - Top ECO list
     - Hold is repaired after the clock buffers, at the ends that miss the
       margin only

The ``mbist_tap`` run of the testbench captures the status 3 to 12 ``tck``
edges after the end of a run and at the first capture once ``tck`` runs
again after a run with it stopped, in Run-Test/Idle and in Update-DR. It
fails on release 1.5's RTL (seven captures read 00) and passes on the mended
RTL, on the synthesized and on the final netlist. ``make tap-status`` checks
at every ``tck`` edge from a taken start until done that bit 0 or bit 1 reads
1, at seven ``clk`` periods, and fails on release 1.5's TAP.

The interface specification gives the status timing that results, and two
of its sentences were corrected: ``STATUS`` shows the core's state from the
first read after ``cfg_rst_n`` is released, and a register write in flight
when ``rst_n`` falls is acknowledged within 5 ``cfg_clk`` cycles.

The partition's RTL and flow are unchanged, and its layout equals release
1.5's (the same base-layer digest). The top is laid out anew from the mended
RTL.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Sign-off (run S19)
     - Open items
   * - ``cdec_part``
     - SIGNOFF PASS
     - none
   * - ``bingata_cdec``
     - SIGNOFF OPEN
     - ``drc``, under a ``tool:`` row: 500 M4.W.3 markers, all over the
       register files inside the partition copies

The top is not signed off. Its one open item is the sign-off command's DRC at
the top, which reads the register files inside the hardened partition as
empty cells. The own check ``nested_markers`` stands in for it. Every other
check of both levels passes.
