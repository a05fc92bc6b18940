P17, P18 and T31 to T38: the clock trees around the spare groups
================================================================

These runs brought the spare groups of release 1.3 into both flows
(commit 36a4145 and its working tree, with each run's change on top) and found
the settings that keep both trees within release 1.2.2's figures. Each level
was rebuilt from its floorplan, at 8 threads, from release 1.2.2's synthesis
(run S10). The groups themselves came out as planned in every run: 270 cells
in 18 groups in the partition, 780 in 52 at the top, every one fixed, tied and
unconnected at the last stage.

Partition: a buffer after the root gate
---------------------------------------

With the groups in place and the tree settings of run S10, the partition's
tree took one more level. The tree builder put a ``BUFx24`` (``clkbuf_0``) in
the middle of the core, between the root gate and five branch buffers, where
run S10's tree drove three branch buffers straight from the root gate at the
west edge. The latest register's clock path read, at SS on the placement's
parasitics::

    run S10: clk 17.4, root gate 44.0, clkbuf_2_0 87.3, leaf 132.2, ... 167.3 ps
    run P17a: clk 18.3, root gate 41.5, clkbuf_0 74.7, clkbuf_2_4 114.5, leaf 149.7, gate copy 184.6 ps

The spare flops were first hung on their nearest gated register's net before
the tree was built (P17), then taken off the clock while it was built and
hung on a leaf afterwards (P17a), which left the sinks as in run S10 and
changed nothing. Moving the three control groups 6 um east (P17b), leaving
them out (P17c), and changing the sink clusters or the distance between
buffers (P17d to P17g) did not either. With 25 ps of skew in place of 15 the
builder kept the branches on the root gate (P17h), and that setting was kept.

.. list-table::
   :header-rows: 1
   :widths: 10 50 22 18

   * - Run
     - Change against run S10's settings
     - Tree at the clock-tree stage, SS
     - View insertion, SS
   * - S10
     - none, no spares
     - 148.0 to 161.7 ps, depth 4 to 6, 66 buffers
     - 139.3 ps
   * - P17
     - spares, flops hung before the tree
     - not logged
     - 159.0 ps
   * - P17a
     - spares, flops hung after the tree
     - 163.3 to 178.4 ps, depth 5 to 6, 76 buffers
     - 163.2 ps
   * - P17b
     - P17a, control groups 6 um east
     - 162.0 to 173.9 ps, depth 5 to 6
     -
   * - P17c
     - P17a without the control groups
     - 161.1 to 172.9 ps, depth 5 to 6
     -
   * - P17d to P17f
     - P17a, sink clusters at most 20, 40 or 60 um wide
     - 164.3 to 179.3 ps, depth 5 to 6
     -
   * - P17g
     - P17a, 80 um between tree buffers
     - as P17a
     -
   * - P17h
     - P17a, 25 ps of skew
     - 151.4 to 168.8 ps, depth 4 to 6, 73 buffers
     - 147.8 ps
   * - P17i
     - P17a, 40 ps of skew
     - 163.1 to 179.0 ps, depth 5 to 6
     -

Partition: hold on the scan inputs
----------------------------------

Run P17h read +7.5 ps of hold in the flow's final timing, but sign-off read
+3.0 ps at FF, on the paths from ``scan_in[1]`` and ``scan_in[2]`` into the
first flop of their chains. The wider tree puts those flops up to 20 ps after
the register mean that the input budget counts from, and one hold cell on
each input left too little. Hold repair to 10 ps in place of 6 (P18) gave
+7.5 ps at sign-off for 36 more hold cells.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - Run S10
     - P17h
     - P18
   * - Sign-off setup at SS / hold at FF
     - +68.9 / +6.8 ps
     - +93.7 / +3.0 ps
     - +91.1 / +7.5 ps
   * - Mean insertion, sign-off / timing view
     - 139.3 ps (view)
     - 148.0 / 147.8 ps
     - 148.1 / 146.8 ps
   * - Hold cells
     - 366
     - 360
     - 402
   * - Placed cells, spares aside
     - 18,301
     - 18,284
     - 18,326

Top: BUFx8 on the trunk
-----------------------

On P17h's views the top's tree came out two levels deeper than in run S10
(T31), and again on P18's (T34): 8 to 14 buffers from the port to a register
against 5 to 10, and a mean arrival at the registers of 336 ps in the final
layout against 300 ps. The tree with the spares on run S10's views (T32), and
without the top's spares on P17h's views (T33), came out as in run S10, so
neither the groups nor the views alone made the difference. In T34 the trunk
to the root gates ran through ``BUFx8`` stages of 50 to 54 ps, and the
branches to every other root gate and to the partition pins were padded with
short stages to match (at SS, placement parasitics)::

    run S10: clk 14.9, clkbuf_0 (BUFx24) 31.9, clkbuf_1_0 (BUFx24) 42.2, leaf (BUFx24) 45.4, gate[4] 13.1 ps
    run T34: clk 14.8, clkbuf_0 (BUFx24) 31.8, clkbuf_1_0_0 (BUFx24) 41.8, clkbuf_2_2_0 (BUFx8) 53.8,
             clkbuf_4_7 (BUFx8) 25.2, leaf (BUFx12f) 14.4, gate[4] 0.3 ps
    run T34, gate[14]: 11 buffers of 13 to 43 ps from the port, against 6 in run S10

A larger skew bound (T35) changed the tree but not its depth, and a sharper
slew aim (T38) took 2,158 buffers. With ``BUFx12f`` and larger on the trunk
(T37) the tree kept 6 to 11 levels and the mean arrival came to 316.9 ps in
the final layout. Only ``BUFx16f`` and ``BUFx24`` (T36) gave 346 ps. T37's
setting was kept.

.. list-table::
   :header-rows: 1
   :widths: 10 42 24 12 12

   * - Run
     - Top's change, partition views
     - Tree at the clock-tree stage
     - Mean arrival, clock-tree stage
     - Mean arrival, final
   * - S10
     - none, run S10's
     - 929 buffers, depth 5 to 10
     - 308.8 ps
     - 296.9 ps
   * - T31
     - spares, P17h's
     - 1,104 buffers, depth 7 to 12
     - 347.3 ps
     - 336.5 ps
   * - T32
     - spares, run S10's
     - 934 buffers, depth 5 to 10
     - 316.6 ps
     -
   * - T33
     - no spares at the top, P17h's
     - 851 buffers, depth 5 to 10
     - 318.1 ps
     -
   * - T34
     - spares, P18's
     - 876 buffers, depth 8 to 14
     - 349.4 ps
     - 335.7 ps
   * - T35
     - T34, 40 or 50 ps of skew
     - 775 buffers, depth 6 to 11
     - not logged
     -
   * - T36
     - T34, trunk of ``BUFx16f`` and ``BUFx24``
     - 672 buffers, depth 5 to 10
     - 346.0 ps
     -
   * - T37
     - T34, trunk of ``BUFx12f`` to ``BUFx24``
     - 788 buffers, depth 6 to 11
     - 328.4 ps
     - 316.9 ps
   * - T38
     - T34, slew aim at 0.45 of the default
     - 2,158 buffers, depth 8 to 14
     - 351.2 ps
     -

T37's top read +68.9 ps of setup at SS and +6.4 ps of hold at FF at sign-off
(``--only slack,clocks,power``). Its cells drew 30.45 mW on sign-off's own
workload against 30.17 mW in run S10: 0.23 mW more in the tree buffers,
0.22 mW more in the clock gates, 0.18 mW less in the rest, and 0.017 mW in the
spares. The partition of P18 drew 9.57 mW on its own workload against 9.43 mW
in run S10, spread over its logic (+0.055 mW), gates (+0.032 mW), tree
(+0.027 mW) and spares (0.010 mW). Release 1.3's run S11 gives the power
table's figures.

Partition: SLVT cells from setup repair
---------------------------------------

Release run S11 read 1.711 mW of cell leakage at SS in the power table, against
1.536 mW in run S10. The partition's SLVT share was 4.5% against 3.0%: its
setup repair after the tree swapped the threshold of 1,844 cells, against 1,150
in run S10, and about 290 more SLVT cells in each copy account for the rise.
Run P19 kept timing repair at every stage to RVT and LVT cells, clock gates
aside. Its SLVT share fell to 2.6%, but the repairs changed the placement, the
tree came out deeper again, and the timing view's insertion rose to 156.9 ps,
over the partition's limit of 150 ps, with +56.2 ps of setup in the flow. The
change was not kept, and the leakage target stays missed.
