P7 to P9 and T10 to T15: clock insertion, hold and repair at both levels
========================================================================

Release 1.0 (run S3) met timing with wide margins, but its clock trees and
repair steps cost cells and power: 20,006 placed cells in each partition and
55,604 at the top, against 16,877 and 44,131 after synthesis, with 188.6 ps of
clock insertion inside the partition and 420.2 ps at the top's registers at
SS. These runs found the causes and changed the flow of both levels. The RTL,
the testbench and the top's port budgets did not change. Every run is a layout
of the frozen RTL with 8 threads unless the table says otherwise, and every
figure below is the flow's own unless it says sign-off.

Partition
---------

- **Insertion.** In S3 a flop saw six RVT stages of 40 to 53 ps each at SS:
  the root gate, two or three buffers, its inferred clock gate and a leaf
  buffer, behind a 52 um wire from the pin to the root gate. An LVT buffer list
  alone made it worse (201 ps, more levels). The tree is now SLVT, the root
  gate stands at the pin with no buffer ahead of it, and each inferred gate is
  copied so that one copy clocks at most 16 flops, which takes the leaf level
  out (253 copies). The timing view's insertion fell to 138.6 ps at SS and
  93.9 ps at FF.
- **Register files.** The tree builder gave them a branch of their own, up to
  28 ps after the register mean, and each input needs 50 ps of hold, so about
  400 delay cells padded their inputs. Their clock pins are now set aside
  before the tree and hung on buffers of their own 25 ps ahead of the mean
  (95 hold cells in P7).
- **Scan.** The chains were stitched by location, and 431 hold cells padded
  shift paths. They are now stitched again along the tree, as at the top since
  T9: 4,644 of 5,020 shift paths join two flops on one leaf net, and no hold
  cell pads a shift path.
- **Input ports.** With a minimum input budget of 0, 722 delay cells padded
  the inputs, mostly at SS, where the derates on an early reference and a late
  capture cost about 15 ps. P7 set the budget to 45 ps from the top's launch in
  S3 (clock-to-output and wire of at least 47.1 ps at FF). That ignored the
  35 ps lag that the top now builds (below): on T11 the data reached the
  dispatch pins only 2.8 ps after the partition's reference at FF, and the top
  padded 96 paths. P9 uses 10 ps (47.1 less the 35 ps lag, less 2 ps), and
  the top pads the few paths whose launch comes earlier (21 in T14).
- **Placer buffering and hold over-padding.** The placer kept 688 buffers of
  its own repair passes, and the hold repair on extracted wires went on
  padding ends that already met its margin. P8 undoes the placer's buffering
  and bounds the hold repair as at the top (below): 18,515 cells against
  19,012 in P7.

.. list-table::
   :header-rows: 1

   * - ``cdec_part``
     - S3
     - P7
     - P8
     - P9
   * - Insertion in the timing view, SS / FF (ps)
     - 188.6 / 111.2
     - 145.4 / 97.9
     - -
     - 138.6 / 93.9
   * - Hold cells
     - 1,707
     - 605
     - 522
     - 610
   * - Setup-repair cells
     - 832
     - 845
     - 476
     - 467
   * - Clock buffers, gate copies
     - 363, 0
     - 114, 253
     - 78, 253
     - 78, 253
   * - Placed cells
     - 20,006
     - 19,012
     - 18,515
     - 18,589
   * - Sign-off setup / hold (ps)
     - +85.3 / +6.6
     - +110.6 / +8.5
     - +121.9 / +8.6
     - +122.6 / +7.7

P7 ran with 4 threads. P8's whole sign-off passed every check but ``record``,
which compares its figures with those recorded for S3. P9 adds the 10 ps
budget and the via resistances of the extraction (below), and its sign-off
was run for the timing, layout and power groups only.

Top
---

- **Insertion.** The top's registers set the 420 ps: a five-level tree over
  the whole die above the units' root gates (275 to 318 ps, wires of about
  100 um), and 130 to 180 ps below them through a root gate, buffers, an
  inferred gate up to 80 um from its flops and leaf buffers. The partition pins
  were only balanced to the registers. SLVT buffers (run T10) and gate copies
  as in the partition (T12) took the mean to 312.4 ps at SS in T14.
- **Return paths.** Balanced at SS, the partitions' flops came 5 to 11 ps
  ahead of the top's at FF, because the partitions' RVT tree shrank more from
  SS to FF (0.59) than the top's (0.64). The return pins into ``ret_merge``
  missed hold by up to 21.5 ps, behind 1,417 hold cells, while those paths had
  over 150 ps of setup at SS. The tree now builds each partition's flops a
  designed 35 ps behind the register mean at FF, as a latency on the
  partition's ``clk`` pin (the specification derives the SS figure). No hold
  cell pads a return pin in T14. The common clock path did not grow: on the
  worst boundary hold paths at FF the CRPR credit was 8.1 to 14.4 ps in S3 and
  8.2 to 14.5 ps with the SLVT tree and the lag, at the clock-tree stage of
  the same placement. The gain came from moving the partitions' flops.
- **Setup repair.** Of S3's 7,249 setup-repair cells, 6,044 were the
  timing-driven placer's own buffers, kept from passes at an overflow of 0.3
  and 0.18 (1,162 on ``scan_en``). They are now undone, and design-rule repair
  on the final placement needs about 2,900.
- **Hold over-padding.** On S3's detailed route the hold repair reached its
  10 ps margin after 1,932 delay cells and then added 1,724 more while the
  worst slack stood at the margin. None of the 1,142 over-padded endpoints
  read its worst hold at SS (at least +91 ps there), so the corner was not the
  cause. The repair now pads only ends that miss the margin, and must leave
  60 ps of setup: without that bound a delay cell at an adder's register input
  left 49.5 ps of setup at SS.
- **Extraction.** T10's sign-off read hold at FF of +4.6 ps where the flow read
  +8.9 ps on the same path. The flow's SPEF gave the capture clock 5 ps less
  delay than sign-off's: the technology LEF gives the cut layers no
  resistance, so every via counted as a short. Both levels now give the cut
  layers the platform's via resistances before each extraction.
- **Loop on a clock leaf net.** With gate copies, T12 ended with a loop of M1
  on ``clknet_leaf_38__023572_``, through the long CLK pin of an
  ``ICGx8DC`` copy, that the router's mending step kept and a second route of
  the net drew again. A loop joins a net to itself, and sign-off's routing and
  LVS checks find no open or short in it, so the flow now lists loops in
  ``reports/route_loops.rpt`` and fails only on other faults.

.. list-table::
   :header-rows: 1

   * - ``bingata_cdec``
     - S3
     - T10
     - T11
     - T14
   * - Partition views
     - S3
     - S3
     - P7
     - P9
   * - Mean ``clk`` insertion SS / FF (ps)
     - 420.2 / 273.0
     - 311.1 / 205.0
     - 347.5 / -
     - 312.4 / 216.1
   * - Hold cells
     - 4,207
     - 1,013
     - 1,354
     - 1,213
   * - On ``mem_ret`` inputs / return pins
     - 1,623 / 1,417
     - 873 / 0
     - 1,044 / 0
     - 1,032 / 0
   * - Setup-repair / design-rule cells
     - 7,249 / 146
     - 2,078 / 2,982
     - -
     - 1,939 / 2,877
   * - Clock buffers, gate copies
     - 1,811, 0
     - 1,847, 0
     - 1,904, 0
     - 1,103, 1,131
   * - Placed cells
     - 55,604
     - 50,795
     - 51,112
     - 51,571
   * - Setup / hold (ps)
     - +121.6 / +11.9 (sign-off)
     - +99.1 / +4.6 (sign-off)
     - +88.0 / +10.1
     - +79.5 / +10.1

T10 ran with 4 threads on S3's partition views. On P7's views (T11) the top's
mean rose to 347.5 ps with the same tree; the gate copies of T12 and T14 took
it back below 330 ps.

What did not work
-----------------

- A hand-built trunk from the port to the bands and the partition pins, on M6
  and M7, with the tree builder or padding buffers balancing each node, and
  root gates moved with their enable flops to the middle of their registers:
  470 to 648 ps at the clock-tree stage, because the tree builder still added
  two to four levels under every node. One buffer beside each partition pin
  driving both the pin and its ``ret_merge`` root gate doubled the common path
  on ``u_part1``'s return paths (CRPR 8.2 to 17.5 ps) but raised the mean to
  358.7 ps.
- A lead on ``mem_ret``'s beat registers. They feed the entry registers flop to
  flop with about 20 ps of hold at FF, so a lead above 10 ps moves the padding
  there (the specification gives the figures). The 1,032 delay cells on the
  ``mem_ret`` inputs stay: each input needs about 43 ps at FF, and the largest
  delay cell gives about 36 ps.
- Barring the three largest clock gates from the copies (T13) to avoid the loop
  above: 2,420 clock buffers, a mean of 353.4 ps and 52,916 cells.
- Groups of 24 in place of 16 (T15, to the clock-tree stage): the copies are
  made by halving, so a 512-flop gate still gives 32 groups. It saved 94
  copies and 33 cells, with a mean of 326.0 ps at that stage against T14's
  329.7.
- A partition lag of 50 ps at FF in place of 35 (T11's placement, clock-tree
  stage): 337.7 ps against 356.7, within the spread between trees, and it
  costs the paths into the partitions' inputs.

Block size
----------

Four P9 partitions and the T14 top hold 125,927 placed cells against the
target of 125,000 (135,628 in S3). The gate copies that took both levels'
insertion under its target cost 2,143 cells (253 in each partition and 1,131
at the top); without them the block would be about 124,000, with the top's
insertion at 347.5 ps (T11). The three attempts on the count were the placer's
buffering (about 5,400 cells at the top and 500 in each partition), the hold
repair's stop at its margin (about 1,700 at the top), and larger copy groups
(T15, 33 cells). What remains above synthesis is mostly design-rule repair
(2,877 at the top, most of it buffer trees on ``scan_en`` and wide enables),
port buffers (587) and the ``mem_ret`` delay cells.

Not checked
-----------

P7 to P9 and T10 to T14 were judged by the flow and by sign-off's timing and
layout groups. The whole sign-off, flat timing, the power table and the own
checks ran only in the release run S5, whose record gives them.
