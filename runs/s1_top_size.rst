S1: the top's size
==================

The first synthesis of the top RTL (commit 8b85ad7) gave 50,780 cells.
Sign-off's size check, run on that netlist, read::

    fail cells: 50770 cells (at most 48000), buffers and ties aside; 32000 planned

Two units held most of it: ``mem_ret`` with 13,033 flops (the 10-beat FIFO
and three whole entries per fill queue) and ``ret_merge`` with 8,107 flops
(12 pixel credits per partition). Synthesis had also given every six register
bits their own clock gate, 4,051 gates in all, and about 7,600 inverters sat
behind flops that have only an inverted output.

Three changes followed, each kept only where the workload still read
57.61 GB/s:

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
     - Top cells
   * - First synthesis
     - 8b85ad7
     - 50,780
   * - Up to 64 bits behind one inferred clock gate (448 gates)
     - c16fb73
     - 47,297
   * - Partition reads pixels ahead of its credits, 8 pixel credits; fill
       slices hold two waiting beats and only the upper half on the bus
     - 4e40df9
     - about 44,400 (trial synthesis)

With 8 credits and no read-ahead the workload fell to 41.9 GB/s, which is how
the length of the return credit loop was found. A fill slice with one waiting
beat saved about 3,200 more cells and kept the bench at full rate, but a
queueing estimate gave 0.991 beat per cycle at the fabric order that the
interface states for full rate, so two waiting beats were kept.
