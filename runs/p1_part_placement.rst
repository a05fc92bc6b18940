P1: first placement of the partition
====================================

Run P1 took ``cdec_part`` through synthesis, floorplan, scan swap, placement
and stitching on the flow of commit 4b51013, with the partition RTL of that
hour (two decode contexts, before it was first committed).

The core was sized from the synthesized area at 54% and 1.5 to 1, with the
four line-buffer macros in a row on the south edge and the two tile-buffer
macros on the north edge. Setup met with margin at placement, and the only
hold misses were the fill inputs, which go straight into their boundary
registers and were left for hold repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis / after placement
     - 15,210 / 16,340
   * - Flops
     - 4,213, four chains of 1,052 or 1,053
   * - Core
     - 108.864 x 72.630 um, aspect 1.499
   * - Utilization at placement
     - 54.5%
   * - Setup WNS at SS / FF (ideal clocks)
     - +89.4 / +263.4 ps
   * - Hold WNS at SS / FF
     - -6.7 / -6.6 ps, all at ``fill_data`` inputs
   * - Global route in a trial session
     - no overflow, setup +80.7 ps

The run showed that placed timing was within the issue's bound of -55 ps and
that the floorplan left no congestion, so the flow went on to the clock tree
and routing. Equivalence of the placed netlist against the RTL passed with
``scan_en`` and ``test_mode`` held at 0.
