P2: partition to GDS
====================

Run P2 took ``cdec_part`` from placement to GDS and views on the flow of
commit adbb8a6, in seven attempts at four threads.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Attempt
     - Failure
     - Fix
   * - 1
     - Detailed routing stopped at once: 1,044 register-file pins had no
       access point, half a track off M4.
     - The floorplan lays the M4 tracks through the line-buffer pins and
       rounds the row count so that the north macros' pins land on them too.
   * - 2, 3
     - 131 violations at the west pins of the second tile buffer, where the
       router stacked vias onto pins on M5 tracks; filler placement failed on
       a single-threshold list.
     - An M5 obstruction over each macro's pin column, and fillers of all
       three thresholds.
   * - 4
     - One same-net V5 spacing fault in a narrow M6 lane beside a reserved
       band.
     - 30% of M6 held back from global routing (15% and 45% were also
       clean).
   * - 5
     - The row change had moved the aspect to 1.484.
     - The core width is recomputed from the row count.
   * - 6
     - One hold-buffer net at 331 ps slew against 320 ps.
     - Repair on extracted wires after detailed routing.
   * - 7
     - Sign-off's port_buffers: ``disp_valid``, ``preq_credit``,
       ``ret_credit`` and ``rst_n`` drove logic with no buffer.
     - The clock tree stage buffers every input that still needs one.

The last attempt passed 12 groups of ``--only timing,layout``: setup +134.4
ps and hold +10.9 ps at sign-off, no overflow and no router violations, clock
skew 23 ps, 18,499 cells and 3,095 um2 of standard cells. Utilization read
55.9% at sign-off and 56.2% in the project's own check, against 54 +/- 2, so
the floorplan now sizes the core for 6% growth of the cell area after
placement (commit d989e1e). About 1,700 hold buffers, 9% of the cells, sit
mostly on inputs whose minimum input delay is 0.
