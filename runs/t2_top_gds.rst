T2: top to GDS on an early partition view
=========================================

Run T2 took ``bingata_cdec`` through scan, the clock tree, routing and GDS on
the flow of commit adbb8a6. The partitions were still a view written from
their ports, so the figures are estimates and the GDS held no partition
layout. DRC, LVS and sign-off were not run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold WNS
     - Notes
   * - placement
     - +70.5 / 0 ps
     - +10.5 ps
     - 62.7k cells; band use west 0.31, south 0.48, north 0.48
   * - clock tree
     - +74.4 / 0 ps
     - +10.0 ps
     - insertion 502 ps at SS, tree skew 26 ps
   * - global route
     - +103.1 ps after repair
     - +10.2 ps after repair
     - no overflow
   * - detailed route, extracted
     - +95.8 / 0 ps
     - +10.1 ps
     - no violations, 85 s

Scan put 25,568 flops into 16 top segments of 1,559 or 1,560 flops, each
followed by one partition chain, and the 624 ``cfg_clk`` flops into chain 16.
The SRAM clock pins first missed their 40 ps window against the register mean
(84, 124, 46 and 61 ps), because each pin's 25 fF slowed a shared leaf buffer;
each SRAM now gets its own buffer on a nearby leaf's input net, which brought
the worst to 27 ps.
