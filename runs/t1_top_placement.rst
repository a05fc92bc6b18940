T1: first placement of the top
==============================

Run T1 placed ``bingata_cdec`` on the flow of commit db7d82b. The partitions
were an early view written from their ports at the plan's 115 x 77 um, so
every figure here is an estimate.

Fences for the three bands, made from the units' instance names, stopped
detailed placement (DPL-0036, 13,611 sites short), because repair buffers and
unnamed logic then had only the channels. The fences were dropped, and the
units settled into their bands by their pins and macros alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 50,701, with 25,657 flops and 4,051 inferred clock gates
   * - Die
     - 283.82 x 265.68 um; west column 32.83 um, north band 36.72 um,
       south band 58.32 um
   * - Channels between partitions
     - 11.14 um between columns, 11.56 um between rows (limit 12)
   * - Setup WNS at SS, hold WNS at SS / FF
     - +103.3 ps, +31.2 / +10.4 ps
   * - Grid-only static drop at the floorplan, fed at 16 um bumps
     - VDD 1.65%, VSS 1.21% at an assumed 84.4 mW

The run decided the die's outline from real band sizes instead of the plan's
estimate (295 x 205 um), because the return storage made the south and north
bands far deeper than planned. It also showed the top's size problem that run
S1 records.
