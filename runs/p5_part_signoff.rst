P5: partition sign-off with wide M5 straps
==========================================

Run P5 rebuilt ``cdec_part`` on commit fbef547, with the core M5 straps as
wide as the macro straps (0.216 um), and ran the whole sign-off with
``--record``, which wrote ``runs/signoff.csv``.

.. image:: cdec_part_p5.png
   :width: 560

The line-buffer macros stand on the south edge and the tile-buffer macros on
the north edge; the dark horizontal bands are the M6 tracks kept free for the
top's buses.

26 checks passed and one failed::

    FAIL  ir   fail drop/VSS: 0.41386 % (at most 0.4), 2.9 mV at clkbuf_leaf_60__05411_ (53.298, 27.54)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - P3
     - P5
   * - Setup / hold slack
     - +61.1 / +6.9 ps
     - +68.3 / +3.3 ps
   * - Clock skew / insertion
     - 29.7 / 256 ps
     - 33.5 / 249 ps
   * - Placed cells, standard-cell area
     - 20,293, 3,343 um2
     - 20,772, 3,370 um2
   * - Utilization
     - 55.6%
     - 55.9%
   * - Static drop VDD / VSS
     - 1.26% / 1.14%
     - passes / 0.414%
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The remaining hot spot is a pair of clock leaf buffers at the west end of a
row between the second and third line-buffer macros, right beside the halo.
The core M5 straps stop at the halo, so the nearest VSS strap is 2 um away
along the M1 and M2 rails. It stays open in ``signoff/pending``. Note also
that hold inside the partition is only 3.3 ps, while flat timing across the
hierarchy has read 4 to 6 ps worse than a block alone.
