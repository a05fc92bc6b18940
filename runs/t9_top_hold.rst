T7 to T9: the top's hold repair and clock tree
==============================================

Run T6 placed 90,008 top cells against 44,131 after synthesis. With the four
partitions (20,006 cells each) that is 170,032 placed cells against the
estimate of about 104,000. Runs T7, T8 and T9 found where the added cells came
from and fixed each large class at its cause. All three are layouts of the
frozen RTL on run P6's partition views, with 8 threads. The partition itself
was not changed.

Where the cells came from
-------------------------

``make added-cells`` counts the cells of the final netlist that synthesis did
not write, by the names that the layout steps give them, and traces every hold
buffer to the pin that it pads. On T6 it gave:

.. list-table::
   :header-rows: 1

   * - Class (T6)
     - Cells
     - Cause
   * - Hold buffers
     - 18,909
     - 14,530 on scan shift paths. The chains were stitched by location, so
       neighbouring flops sat on different branches of a 488 ps tree, and the
       5% derates on the uncommon part of the clock path cost more than a
       shift path's clock-to-output.
   * - Design-rule repeaters
     - 15,436
     - The router's repairs buffered against crosstalk on about 16,600 nets
       into and over the partitions (RSZ-9972). Sign-off does not time
       crosstalk and no limit asks for this buffering.
   * - Setup repair
     - 9,687
     - Mostly buffers from timing-driven placement.
   * - Clock tree
     - 3,220
     - RVT buffers from BUFx2 up.
   * - Ports, other
     - 16
     -

Fixes
-----

- The clock-tree stage stitches the chains again in the tree's depth-first
  order, nearest branch first, and gives each chain an equal run of that
  order. On T9, 20,914 of the 22,371 shift paths join two flops on one leaf
  net, and the hold cells on scan paths fell from 14,530 to 24. Each
  partition's chain follows its top segment directly. The 16 hops from a top
  segment into a partition's ``scan_in`` need no hold buffer on T9, so no
  lockup latch was added.
- The crosstalk buffering is off at every top stage.
- The tree is built from LVT BUFx8 to BUFx24 with a BUFx24 root. It needs 1,811
  buffers, and the clock-tree stage's setup slack rose from +4.2 to +31.8 ps.
  Insertion at SS fell only from 488 to 414 ps, because the partition pins
  must lead the top's registers by the partitions' own 189 ps and the tree
  reaches them at about 225 ps. The SRAM clock pins stay on siblings of
  register leaves, as since T5.
- Hold is no longer repaired before the tree, against ideal clocks (T7), and
  since T8 it is repaired only once, on extracted wires after detailed
  routing. In T7 the repairs after the tree and after global routing, on
  estimated wires, padded 1,497 endpoints, and 809 of them ended with more
  than 40 ps of hold slack at FF.
- Port budgets count from the registers' mean clock arrival when the
  constraints are read. The route, final and timing stages read them before
  the parasitics, so the inputs started about 9 ps late at FF. On T7 the worst
  input hold (``tile_req_data[39]`` in shift mode) read +13.8 ps in the flow
  and +4.6 ps at sign-off. Since T8 the constraints are read again after each
  extraction. Read in that order on T7's layout, the same check reads +4.8 ps
  in the flow.
- Since T9 the outputs that a partition pin drives alone (six scan outputs)
  get a port buffer. T8 had none on three of them, which the sign-off
  electrical check failed, and a repeater on the others only by chance.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - T6
     - T7
     - T8
     - T9
   * - Top cells in the final layout
     - 90,008
     - 56,973
     - 55,554
     - 55,604
   * - Hold cells (hold buffers + port buffers sized to delay cells)
     - 18,909 + 0
     - 5,688 + 0
     - 3,689 + 552
     - 3,741 + 466
   * - of them on scan / return / ports / other paths
     - 14,530 / 1,332 / 1,981 / 1,066
     - 30 / 1,938 / 2,664 / 1,056
     - 28 / 1,484 / 2,173 / 556
     - 24 / 1,417 / 2,142 / 624
   * - Design-rule repeaters
     - 15,436
     - 151
     - 147
     - 146
   * - Clock-tree buffers
     - 3,220
     - 1,811
     - 1,811
     - 1,811
   * - Setup / hold, flow
     - +38.7 / +10.0 ps
     - +106.9 / +11.5 ps
     - +118.5 / +11.9 ps
     - +121.7 / +12.0 ps
   * - Setup / hold, sign-off (all modes and corners)
     - +63.4 / +8.9 ps
     - +117.0 / +4.6 ps
     - +120.6 / +9.9 ps
     - +121.6 / +11.9 ps

The sign-off figures of T7, T8 and T9 come from runs of the command with
``--only`` that left out DRC, bench, coverage and mutants (T8's only slack,
clocks and electrical). T8's run failed only its electrical check, on the
three scan outputs named above. The closing run S3 rebuilt T9's layout from a
clean checkout and signed it off whole.

What limits the rest
--------------------

The hold cells now pad paths that cross the boundary of the top's registers:
inputs into the memory return register (``u_mem_ret``, about 1,600 cells),
outputs, and the partitions' return pins into ``u_ret_merge`` (about 1,400).
At FF the top's registers sit at about 270 ps and the partitions' flops at
about the same point, each behind a tree of its own, so these paths share only
the root of the top's tree, and the 5% derates on the rest, plus the 8 ps of
hold uncertainty, leave them short of the margin.

The repair on extracted wires also pads further than its margin of 10 ps asks.
On T9, 1,125 of the 1,331 endpoints that hold cells pad end with more than
40 ps of hold slack at FF, and they hold 3,277 of the 4,207 hold cells. For
example ``u_part0/ret_data[5]`` into ``u_ret_merge.g_part[0].pixel_data[5]``
reads +55.8 ps behind three delay cells, and -4.8 ps without them. In a
scratch session on T9's database, with those three cells removed, one hold
repair put back a single HB2 cell and the path read +21.7 ps. The cause of the
larger padding in the flow's repair was not found, and no trimming step was
added. It costs area and some power, not timing.

Trials
------

Two trials on T7's clock tree, in scratch folders outside the build, settled
where to repair hold: without the repair after global routing the top needed
4,328 hold buffers, and with hold repaired only on extracted wires 4,167, with
the same final hold slack of +11.9 ps in the flow. A third, with the router's
own hold terms for block copies turned off as well, changed nothing and was
dropped.
