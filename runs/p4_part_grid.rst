P4: the partition's power grid
==============================

Run P3's drop map showed each register file drawing its whole current, about
8.9 mA, from the middle of its M4 supply bars, through the single core M5 strap
that happened to cross it. The vias of that strap carried 1.3 to 1.8 mA each,
and the macro sat 8.8 mV below the supply. The cells' own worst was 0.34%, at
row ends beside the macro halos.

The grid was re-solved on P3's layout in a scratch session, the way sign-off
solves it, before the flow changed:

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst macro
     - Worst cell
   * - P3's grid
     - 1.26%
     - 0.34%
   * - M5 macro straps, 1.08 um pitch
     - 0.30%
     - 0.34%
   * - the same, core M5 at 2.7 um
     - 0.30%
     - 0.24%
   * - 0.216 um macro straps, core M5 at 2.7 um (taken)
     - 0.19%
     - 0.24%
   * - the same, 0.216 um core straps
     - 0.19%
     - 0.19%

Run P4 (commit 1986b7f) rebuilt the partition with the macro straps, the
halved core M5 pitch, a buffer on every output whose driver has other loads
(the scan outputs lacked one), and the tree's skew bound tightened from 30 to
15 ps. Its sign-off run passed electrical and VDD drop, and failed two items::

    fail drop/VSS: 0.49714 % (at most 0.4), 3.48 mV at clkbuf_leaf_60__05411_ (53.298, 27.54)
    fail synth/test=mbist_tap,...: BENCH FAIL, after: mbist_tap: memory BIST with read faults in
         u_meta_cache.u_way1,u_part2.u_line_buf until 15000 ns, expecting 00100110

The gate-level failure was the bench's: sign-off's flattened partition names
its line buffers ``u_u_line_buf``, so the fault that named
``u_part2.u_line_buf`` never armed there (commit 6892a58). The VSS drop led to
the wide core straps of run P5.
