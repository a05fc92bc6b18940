P27 to P30 and T42 to T52: attempts at the clock insertion limits
=================================================================

Release 1.1 set the mean ``clk`` insertion at SS to at most 330 ps at the top's
registers and 150 ps inside the partition. Release 1.6 (run S19) reads 358.0
and 154.5 ps at sign-off. These runs are attempts at both limits. Each is
commit 7c1282a with the patch of the same name in ``p27_clock_insertion/``
applied (``git apply``), built from its floorplan with ``make cdec_part-views``
or ``make bingata_cdec-final`` in a build folder of its own, at 8 threads (T45,
T46 and T48 at 7, P28 and P29 at 4). A top run lays the top on release 1.6's
partition views unless it names another partition run. None of them is kept:
release 1.6's layouts stand, and run S20 signs them off again.

How the figures were read
-------------------------

- Insertion: the sign-off mean arrival of ``clk`` at SS (``mean_clock_arrival``
  of sign-off's SDC helpers), timed on the run's final database with its
  extracted slow SPEF. On release 1.6's layouts this reads 154.5 and 358.0 ps,
  as sign-off did in run S19 (154.545 and 358.03 ps).
- Power: the router's power report at SS with its default activity, on the
  same database and SPEF, for the level's own cells and SRAMs (a partition's
  power at the top is not in it). It is not the power table's figure, which
  needs a sign-off run; it serves to compare layouts of one level.
- Cells, SLVT share, setup and hold: the flow's figures after the final stage.
  Placed cells include the spares (270 and 780).

Release 1.6's layouts on these terms:

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion
     - Tree buffers
     - Clock / total power
     - Leakage
     - Cells
     - SLVT
   * - ``cdec_part`` (S19)
     - 154.5 ps (view 158.7)
     - 76
     - 1.77 / 34.81 mW
     - 0.943 mW
     - 18,545
     - 4.2%
   * - ``bingata_cdec`` (S19)
     - 358.0 ps
     - 923
     - 9.84 / 40.36 mW
     - 1.440 mW
     - 55,575
     - 6.4%

Partition: what sets its insertion
----------------------------------

The ``clk`` pin sits at the middle of the west edge of the 117 x 79 um core,
and the root clock gate (``ICGx8DC``) stands 15 um from it. The gate drives
four branch buffers, one in each quarter of the core, which drive 64 leaf
buffers, which drive 346 clock gates (93 inferred gates and 253 copies) of up
to 16 flops each. Most registers sit four cells behind the pin, and the tree
holds almost no padding (single-load buffers). A register's path at SS reads:
driver and pin 19.2 ps, root gate 26.7, wire 10 to 17, branch buffer 35 to 38,
wire 7 to 15, leaf buffer 30, gate copy 32. The branch buffers of the east half
stand 62 to 70 um east of the root gate and take edges of up to 70 ps; their
registers come 172 to 182 ps after the pin against 164 to 170 ps in the west
half (means of groups, late arrivals at SS with derates). The same flow gave
146.9 ps in the timing view of run S15 and 158.7 ps in run S19 on another
placement.

.. list-table:: Partition runs
   :header-rows: 1

   * - Run
     - Change
     - Insertion (view)
     - Tree buffers
     - Clock / total power
     - Cells, SLVT
     - Setup / hold
   * - P27
     - trunk nets (those that drive only buffers and gates) at twice the width
       and spacing on M4 to M6
     - 158.9 ps (161.4)
     - 76
     - 1.78 / 34.85 mW
     - 18,455, 4.4%
     - +91.4 / +10.1 ps
   * - P28
     - ``clk`` driven in the constraints by ``BUFx4f`` SLVT, the smallest
       buffer that the top's tree puts at a partition pin, in place of ``BUFx4``
       RVT
     - 156.6 ps (166.1)
     - 100
     - 2.88 / 36.29 mW
     - 18,604, 5.3%
     - +109.6 / +10.3 ps
   * - P29
     - P28 and gate copies of up to 24 flops
     - 147.5 ps (155.1)
     - 125
     - 2.34 / 35.82 mW
     - 18,555, 4.5%
     - +60.5 / +10.4 ps
   * - P30
     - gate copies of up to 24 flops in place of 16 (the same layout at 4
       and 8 threads)
     - 150.0 ps (150.4)
     - 81
     - 1.66 / 34.57 mW
     - 18,447, 4.7%
     - +53.0 / +10.3 ps

- P27: the wider wires made the tree slower. The root gate's delay rose from
  26.7 to 27.3 ps and the wire to a near branch buffer from 10.6 to 11.6 ps:
  the trunk's delay lies in its drivers, and the wider wire adds capacitance
  where its lower resistance gains little over these lengths.
- P28: on release 1.6's own layout the change reads 147.1 ps, since the pin
  then takes 12.1 ps in place of 19.2. The flow reads the same constraints,
  so the partition was laid out again, and that layout's tree came out with
  100 buffers and 166.1 ps in its view; its registers read 156.6 ps.
- P29: 147.5 ps, but the tree took 125 buffers and drew 0.56 mW more at SS
  than release 1.6's.
- P30: 149.95 ps, within the limit by 0.05 ps, with fewer gate copies (210
  further copies against 253), a tree of depth 4 to 5 in place of 4 to 6, and
  0.12 mW less in the clock network. It was not kept because the top laid out
  on its views (T46 to T48 below) missed its own limit and drew more power.

Top: what sets its insertion
----------------------------

The ``clk`` pin sits on the west edge at y = 166 um, behind the SRAM
``u_way1``. The tree builder builds an H-tree from the middle of the core
(112, 132 um) and balances every branch, gated ones too, against the latest.
The latest are the registers of the root gates at the west and middle
(``g_gate[0]``, and in T46 to T48 ``g_gate[1]`` and ``g_gate[3]``): their
paths hold no padding beyond the port's own buffer, while every other branch
holds one to six single-load buffers to wait for them. Their clock goes from
the pin to the middle of the core and back west:

- The port's buffer stood at (23.1, 195.8) um, 30 um north of the pin and
  outside the box between the pin and the branch point, and the wire from it
  to the branch point took 26.5 ps with a 83 ps edge.
- The west branch buffer stands at (32.7, 146.1) um, near the pin, and its
  wire from the branch point took 16.7 ps.
- ``g_gate[0]`` is reached at 220.5 ps after five tree buffers, and its
  subtree of 2,388 flops, over the west column and into the middle, takes
  three more buffer levels and the gate copies, 144 to 156 ps.

.. list-table:: Top runs
   :header-rows: 1

   * - Run
     - Change
     - Insertion
     - Tree buffers
     - Clock / total power, leakage
     - Cells, SLVT
     - Setup / hold
   * - T42
     - root gates with more than 48 sinks copied, each copy beside its part
     - 334.4 ps
     - 1,151
     - 11.99 / 41.78 mW, 1.474 mW
     - 55,875, 6.2%
     - +27.8 / +10.5 ps
   * - T43
     - as T42 with 96 sinks
     - 342.4 ps
     - 1,069
     - 10.58 / 41.24 mW, 1.522 mW
     - 55,514, 7.5%
     - +138.5 / +11.6 ps
   * - T44
     - the port's buffer moved into the box between the pin and its load
     - 330.8 ps
     - 923
     - 9.84 / 40.60 mW, 1.522 mW
     - 55,609, 7.7%
     - +149.7 / +10.3 ps
   * - T45
     - T44, and the repair after global routing mends the cells of paths under
       60 ps alone
     - 334.7 ps
     - 923
     - 9.83 / 39.90 mW, 1.400 mW
     - 55,591, 5.5%
     - +97.2 / +10.7 ps
   * - T46
     - T44 on P30's views
     - 338.3 ps
     - 1,115
     - 10.47 / 41.55 mW, 1.425 mW
     - 55,628, 6.3%
     - +74.8 / +11.4 ps
   * - T47
     - T45 on P30's views
     - 339.1 ps
     - 1,115
     - 10.48 / 41.20 mW, 1.431 mW
     - 55,569, 6.3%
     - +66.4 / +10.9 ps
   * - T48
     - T47 and T43's root-gate copies
     - 358.8 ps
     - 1,138
     - 10.75 / 41.01 mW, 1.416 mW
     - 55,483, 6.3%
     - +50.1 / +10.7 ps
   * - T49
     - T44, and the repair after global routing mends the cells of paths under
       its 10 ps margin alone
     - 331.8 ps
     - 923
     - 9.83 / 39.84 mW, 1.391 mW
     - 55,604, 5.3%
     - +59.3 / +10.4 ps
   * - T50
     - T44, and that repair keeps each cell's threshold
     - 333.7 ps
     - 923
     - 9.84 / 40.18 mW, 1.405 mW
     - 55,980, 5.3%
     - +125.6 / +10.6 ps
   * - T51
     - T44, and power recovery after that repair down to 60 ps of slack
     - 333.8 ps
     - 923
     - 9.83 / 40.17 mW, 1.411 mW
     - 55,705, 5.5%
     - +75.3 / +10.8 ps
   * - T52
     - T44 with the buffer legalized alone, no other cell moved
     - 332.8 ps
     - 923
     - 9.83 / 39.81 mW, 1.428 mW
     - 55,599, 6.1%
     - +95.7 / +10.6 ps

- Root-gate copies (T42, T43): copies take a level out of the large subtrees,
  and T42 came to 334.4 ps, but the tree grew by 228 buffers, since the trunk
  must reach 56 more gates, each with leaves of its own. Its clock network drew
  2.1 mW more at SS, setup in the flow fell to +27.8 ps, and the SRAMs of
  ``u_meta_cache``, hung on the part of ``g_gate[0]`` that the original gate
  kept, stood 22 to 32 ps behind the register mean at the tree stage. With
  copies only for the six gates of more than 96 sinks (T43) the gain was 16 ps
  and the cost 0.74 mW. On P30's views (T48) they made the tree later, not
  earlier.
- The port's buffer (T44): moved 29.6 um to (23.1, 166.2) um, it shortens the
  common path of every register, and the tree's mean arrival at the clock-tree
  stage fell from 360.3 to 337.5 ps with the same 923 buffers and the same
  clock power. Sign-off's measure reads 330.8 ps on the final layout. The
  change redraws the rest of the flow, though: the repair after global routing,
  which sizes all cells together, swapped more cells to SLVT (7.7% against
  6.4%), and leakage at SS rose by 0.08 mW; the top held 34 more cells.
- The repair after global routing (T45, T49 to T51): mending failing paths
  alone (T45, T49) kept SLVT at 5.3 to 5.5% and lowered leakage and power below
  release 1.6's, but it rebuilt less logic, so 16 to 29 more cells stayed;
  sizing without threshold swaps (T50) added 405 cells, and power recovery
  after the full repair (T51) 130. Held to the buffer alone (T52), the move
  still changed the tree step's setup repair, and 24 more cells stayed. The
  mean arrival moved by up to 4 ps with the repair, which also changes the tree
  a little.
- On P30's views (T46 to T48) the top's placement changed, its tree took 1,115
  buffers, 120 of them more under ``g_gate[4]`` and 55 more under
  ``g_gate[6]``, and the clock network drew 0.6 mW more at SS; ``g_gate[1]``
  and ``g_gate[3]`` joined ``g_gate[0]`` as the latest branches.

Result
------

- Partition: P30 meets the limit at 150.0 ps on its own, and no other
  partition attempt does. Kept, it moves the top to a new placement, and every
  top laid out on its views (T46 to T48) draws more power than release 1.6's
  top, a listed miss that may not grow. Its insertion is set by the west-edge
  pin and root gate driving a core 117 um wide through four branch buffers,
  with the layout moving it by up to 12 ps from one placement to the next.
- Top: the best sign-off figure is T44's 330.8 ps, and T49's 331.8 ps with
  lower power and leakage; none reaches 330 ps, and each adds 16 to 34
  placed cells to the block's count, a listed miss of release 1.6 that may not
  grow. The insertion is set by the west-edge pin feeding an H-tree built from
  the middle of the core, so that the latest registers, those of the west
  column's root gates, take the way out to the middle and back, and by the
  three-level subtrees of the units that span the channels.
- Release 1.6's layouts are kept, and run S20 signs them off again.
