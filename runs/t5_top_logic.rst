T5: the top on the frozen RTL
=============================

Run T5 rebuilt ``bingata_cdec`` from synthesis to GDS on commit b43cab6,
which holds the frozen RTL (9a7427f) and the flow of run T4's third layout,
on run P5's partition views.

.. image:: bingata_cdec_t5.png
   :width: 560

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - Value
   * - Cells after synthesis / in the final layout
     - 43,888 / 88,658, with 22,475 flops
   * - Standard-cell area, utilization with the blocks
     - 14,077 um2, 79.1%
   * - Global-route overflow, router violations
     - 0, 0
   * - Setup / hold at SS (func)
     - +86.2 / +18.8 ps
   * - Setup / hold at FF (func)
     - +274.9 / +10.1 ps
   * - Clock insertion at SS
     - 483 ps

The logic checks of sign-off first failed on two entries of the
configuration::

    ERROR rtl   [[inserted]] ports: u_part*/scan_in* matches no port of the final netlist
    FAIL  crossings  reset/rst_n: rst_n reaches u_part0.rst_n, which is no flip-flop

The partitions' scan inputs, which act only while ``scan_en`` is high, are now
held in the comparison, and the entry that lets ``rst_n`` into each
partition's own synchronizer comes ahead of the reset entry that takes the
rest. The run that followed passed lock, structure, crossings (9 of 9), equiv
(6 of 6) and rtl (6 of 6).

A run of ``--only ir`` on this layout, fed at the 663 VDD and 816 VSS points
of the bump footprints and with each partition at 17.4 mW, read 1.48% on VDD
against the top's 2.0% (10.4 mV). With the partition's 0.414% the two levels
add to 1.9%, inside the 2.4% that 3% at 1.25 times full load leaves. Timing,
layout and the decks were not run on this layout.
