P11 to P16 and T21 to T30: the block's cell count, the top's spread, and a gate on the fill entries
===================================================================================================

Release 1.2 (run S8) missed three of its targets: the block held 126,051
placed cells against S5's 125,927, the power table read 106.53 mW at full load
against 105.0 mW, and the top's cells 29.55 mW against 29.0 mW. The record of
T16 to T20 (``t16_power.rst``) holds the power attempts of that release; none
had been made on the cell count. These runs make three attempts on the cell
count, each at a cause read off run S8's layouts, and two more on power. Every
run is a layout of both levels from RTL to GDS with the flow of the commit
named, on 4 threads; a top run lays the top on the views of the partition run
named. Power comes from the power table's activity, as in T16 to T20: the
power_ratio check's netlist simulation of the full-load workload on the run's
own netlists, analyzed at TT with sign-off's parasitics.

Attempt 1: hold padding in the partition
----------------------------------------

Run S8's partition holds 610 hold cells, 523 of them on its input ports, and a
fill data bit reaches its register through three delay cells
(``HB3xp67``, ``HB1xp67``, ``HB1xp67``) with +29.5 ps of hold at FF, where the
margin is 6 ps. The tree step's repair put the first cell there. After global
routing, the repair that ends the routing stage found 16 ends under the margin
and added 242 delay cells. Timed again on S8's tree-step database after global
routing, the fill bit had +16.4 ps at FF and +54.3 ps at SS when its third cell
went in: by default the repair goes on padding ends that already meet the
margin. Asked to pad only the ends that miss it, the same repair adds 18 cells
and leaves +6.1 ps at FF. The top's repair on routed wires had been set so
since run S3 (``tools/pnr_hooks.tcl``); the partition's two hold repairs now
are too (run P11). P11 holds 366 hold cells against 610 and 18,353 placed
cells against 18,589 a copy, with its clock tree unchanged, and the four
copies draw 0.06 mW less at full load.

Attempt 2: setup repair before the partition's detailed routing
---------------------------------------------------------------

The same stage's setup repair resized 473 cells of S8's partition (166 to a
larger size, 283 to another threshold) to mend two endpoints, since it sizes
all cells together for slack and area. Limited to the cells of failing paths
(run P12), it leaves the clock tree as it was and takes 52 more cells out;
the four copies draw 0.04 mW less than P11's at full load (0.10 mW less than
S8's) and 0.12 mW less leakage at SS. Setup at
SS falls from +114.6 to +68.8 ps in the flow: the full sizing had given the
partition slack that no target asks for.

Attempt 3: the scan enable's buffer tree
----------------------------------------

Design-rule repair buffers ``scan_en`` for slew alone: 224 buffers for 5,024
scan flops in S8's partition and 815 for 22,392 at the top, 22 to 27 loads a
buffer. A scan flop's ``SE`` pin is 1.02 fF at SS, so a ``BUFx6f``, which may
drive 184 fF, carries 64 of them and about 50 fF of wire within 50 um.
``scan::enable_tree`` (``flow/lib/scan.tcl``) splits the loads across the
longer side until each group has at most the level's fanout within its span,
puts a buffer at each group's centre, and groups those buffers again until the
port drives at most four pins. At the top it puts in 415 buffers in three
levels, 416 in the final netlist (runs T24, T25), against 815. In the partition it took 116 (P14), but the tree builder then
built its clock tree with 118 buffers and paths of 5 to 6 levels where S8's had
66 and 4 to 6 levels, and the mean insertion at SS rose to 150.3 ps in the
flow against the 150 ps target. With the skew bound raised from 15 to 30 ps,
which the tree builder names as the limit it works to (P15), the tree had 62
buffers but the insertion was still 148.8 ps. The partition keeps the repair's
enable tree.

Two more attempts on power
--------------------------

- Setup repair on failing paths alone at the top (T22, on P11's views): setup
  at SS fell to +44.6 ps in the flow, under the +55 ps target. Not taken.
- Placement and repairs that price power (T25): the flow's placement, setup
  repair and tree step weigh 1 % of power as 1 % of area on random inputs,
  with each register's clock pin priced by its clock. Against T24, which
  differs only in this, the top's cells draw 0.72 mW less at full load and
  0.21 mW less leakage at SS, and the flow's mean insertion is 309.1 ps
  against 349.6.

- Power pricing in the partition too (P16, P12 with the same setting as T25):
  the partition's tree came out with 81 buffers against 66, its insertion
  at 151.7 ps in the flow against the 150 ps target, and its four copies
  drew 0.57 mW more at full load than P12's. Not taken.
- A higher price on power at the top (T27, T25 with 2 % of area for 1 % of
  power): 0.18 mW less for the top's cells than T25 (29.98 mW, block
  106.83 mW), 382 cells fewer and +110.9 ps of setup at SS in the flow after
  routing, but 321.0 ps of insertion against T25's 309.1. The gain lies
  inside the spread below; the weight was taken up again with the gate
  below (T29).

A gate on the fill slices' waiting entries
------------------------------------------

S8's breakdown, taken apart register by register, gives 0.906 mW to the 4,136
flops of ``mem_ret``'s waiting entries (two of 517 bits in each fill slice),
of which 0.001 mW is on their clock pins: at full load the entries are
written in few cycles, but their data pins follow the FIFO head beat in every
cycle. One gate of 517 cells, shared by the four slices, now passes the head
beat to the entries only in a cycle in which some slice queues it (commit
be22661). The testbench passes unchanged.

- T28, S9's flow with the gate: the top's cells draw 28.96 mW at full load
  and the block 105.80 mW, against S9's 30.16 and 107.01 mW, although its
  clock network drew 0.13 mW more. But its tree came out with 340.3 ps of
  insertion in the flow, over the 330 ps target, and +4.5 ps of hold at FF
  in the flow.
- T29, T28 with 2 % of area for 1 % of power, as T27: 296.9 ps of insertion,
  51,683 cells, +101.4 ps of setup at SS and +5.6 ps of hold at FF (the same
  with the fast corner alone, as sign-off times it), and 29.66 mW for the
  top's cells, 106.51 mW for the block. Its clock network drew 19.26 mW, the
  most of these runs but T23's.

The top's clock tree buffers
----------------------------

In run S10 (``s10_power_breakdown.rst``) the top's clock tree buffers draw
7.82 mW of the top's 29.66 mW, the largest class. The tree builder's report
at the clock-tree stage gives 782 leaf buffers for the ``clk`` tree, and a
count of S10's tree by driver (a script on the stage's database, not
committed) finds 809 buffers that drive only gate copies and registers: 167
of them drive one load and 350 drive two to four, against a register leaf of
13 to 16 flops under each gate copy. Of the 253 tree buffers with a single
load, 191 stand within 5 um of their load and 20 um of their driver, and 81
drive an ``ICGx8DC`` copy, whose clock pin takes 5.7 fF against 2.1 fF for
the smaller copies. They balance the tree rather than carry wire. Three trees
were built on S10's placement with only the tree step's settings changed, and
judged at that stage (runs T30a to T30c):

.. list-table:: Tree step on S10's placement (flow figures after the stage)
   :header-rows: 1
   :widths: 34 12 12 14 14

   * - Run
     - Buffers built for ``clk``
     - Leaf buffers
     - Tree wire (um)
     - Insertion at SS (ps)
   * - S10 (skew bound 30 ps)
     - 929
     - 782
     - 77,703
     - 308.8
   * - T30a, skew bound 45 ps
     - 990
     - 826
     - 77,347
     - 318.3
   * - T30b, sink clusters of up to 32 within 100 um
     - 1,201
     - 1,010
     - 79,097
     - 360.2
   * - T30c, both
     - 857
     - 731
     - 78,036
     - 375.4

A looser skew bound built more buffers, not fewer, and larger clusters built
more levels: every variant came out with more insertion than S10's, two of
them over the 330 ps target, and none was taken on. A fourth probe sized
each of S10's tree buffers down as far as its loads' arrivals moved by at
most 2 ps at either corner: 68 of 826 buffers took a smaller size (67
``BUFx16f`` to ``BUFx12f``), and the clock group's power fell by 0.11 mW in
the router's power report at SS with its default activity. The sizes that the builder gives
follow the delays that it balances, so little is left to take back that way.
None of the four went further than the tree step.

The top's spread
----------------

T26 is S8's flow on S8's partition: it repeats S8 figure for figure (51,695
cells, 311.8 ps of insertion in the flow), on 4 threads where S8 had 8. T23 is
the same top flow on P12's views, whose ports differ from S8's only in their
hold padding and in the sizes of the cells behind them. Its tree came out with
1,094 buffers against 807 and 82,621 um of wire against 76,518, its insertion
at 326.6 ps in the flow, and the top's cells at 31.25 mW against 29.55. So a
change anywhere that moves the top's placement moves its power by up to
1.7 mW and its insertion by 15 ps, through the clock tree. The tree buffers
draw about 0.095 mW for each 1,000 um of tree wire (T25 against S8: 6.91
against 6.44 mW for 81,453 against 76,518 um). The top's target of 29.0 mW
lies inside that spread; of all the top runs on the same activity, only T19
(29.26 mW, on S5's views) came under S8's 29.55 mW.

.. list-table:: Partition runs (flow figures; the top's views come from the partition run named)
   :header-rows: 1
   :widths: 16 30 11 11 11 11 10

   * - Run
     - Change against S8
     - Placed cells
     - Hold cells
     - Setup SS / hold FF (ps)
     - Insertion SS (ps)
     - Clock buffers
   * - S8
     - release 1.2
     - 18,589
     - 610
     - +115.3 / +7.3
     - 144.0
     - 78
   * - P11
     - hold padded at missing ends only
     - 18,353
     - 366
     - +114.6 / +6.5
     - 143.6
     - 66
   * - P12
     - P11, and setup repair on failing paths before detailed routing
     - 18,301
     - 366
     - +68.8 / +8.1
     - 143.3
     - 66
   * - P13
     - P12, and placement and repairs that give slack for area and power
     - 18,438
     - 400
     - +58.4 / +5.5
     - 152.7
     - 106
   * - P14
     - P11, and the scan enable tree by location
     - 18,298
     - 391
     - +79.5 / +7.3
     - 150.3
     - 118
   * - P15
     - P14, and a skew bound of 30 ps
     - 18,284
     - 379
     - +65.4 / +6.8
     - 148.8
     - 62
   * - P16
     - P12, and placement and repairs that price power
     - 18,366
     - 353
     - +117.7 / +7.1
     - 151.7
     - 81

The partition's insertion column is the flow's mean at SS after routing; the
clock buffers are the tree builder's, with the gate copies apart. P13 was
rejected on its insertion (152.7 ps) and hold (+5.5 ps), P16 on its insertion
and its power.

.. list-table:: Top runs (flow figures; power from the power table)
   :header-rows: 1
   :widths: 10 30 8 12 11 9 10 10

   * - Run
     - Change against S8
     - Views
     - Placed cells
     - Setup SS / hold FF (ps)
     - Insertion SS (ps)
     - Tree buffers, wire (um)
     - Top cells, block (mW)
   * - S8
     - release 1.2
     - S8
     - 51,695
     - +71.8 / +8.3
     - 311.8
     - 807, 76,518
     - 29.55, 106.53
   * - T21
     - scan enable tree (48 a leaf, 40 um)
     - P11
     - 50,961
     - +153.4 / +8.9
     - 338.1
     - 969, 79,495
     - not run
   * - T22
     - T21, and setup repair on failing paths alone
     - P11
     - 51,862
     - +44.6 / +7.1
     - 351.7
     - 1,178, 80,320
     - not run
   * - T23
     - none
     - P12
     - 51,188
     - +132.1 / +7.7
     - 326.6
     - 1,094, 82,621
     - 31.25, 108.13
   * - T24
     - scan enable tree (64 a leaf, 50 um)
     - P12
     - 51,172
     - +152.7 / +8.2
     - 349.6
     - 1,009, 82,290
     - 30.88, 107.76
   * - T25
     - T24, and placement and repairs that price power
     - P12
     - 51,277
     - +86.7 / +9.0
     - 309.1
     - 871, 81,453
     - 30.16, 107.01
   * - T26
     - none (S8 repeated on 4 threads)
     - S8
     - 51,695
     - +71.8 / +8.3
     - 311.8
     - 807, 76,518
     - as S8
   * - T27
     - T25, with 2 % of area for 1 % of power
     - P12
     - 50,895
     - +117.2 / +5.7
     - 321.0
     - 816, 80,063
     - 29.98, 106.83
   * - T28
     - T25, and the gate on the fill entries
     - P12
     - 51,788
     - +68.9 / +4.5
     - 340.3
     - 1,014, 76,860
     - 28.96, 105.80
   * - T29
     - T28, with 2 % of area for 1 % of power
     - P12
     - 51,683
     - +101.4 / +5.6
     - 296.9
     - 1,090, 77,703
     - 29.66, 106.51

The flow's setup and hold here are those of its final timing report, which
loads both corners in one session; T25's sign-off slack check read +86.9 ps
of setup at SS and +9.0 ps of hold at FF at the top, and +68.9 ps and +6.8 ps
in P12's partition. The tree buffer counts are those of the final netlists,
tree builder's and sizing's together. T21's and T22's tops were not taken to a
power table, since their insertion missed the 330 ps target.

What the release run took
-------------------------

Release 1.2.1 (run S9, ``s9_release.rst``) takes P12's partition and T25's
top, and came out as they did, figure for figure: with 4 x 18,301 + 51,277
cells the block holds 124,481 placed cells, under S5's 125,927 and under the
125,000 goal. Its full-load power, 107.01 mW, is 0.48 mW over S8's: the
partitions draw 0.13 mW less and the top's cells 0.61 mW more, of which
0.47 mW is in the top's tree buffers (above).

Release 1.2.2 (run S10, ``s10_release.rst``) takes P12's partition and T29's
top with the gate on the fill entries, and came out as they did, figure for
figure: 4 x 18,301 + 51,683 = 124,887 placed cells, still under the 125,000
goal, and 106.51 mW at full load, of which 29.66 mW in the top's cells, 0.50
mW under release 1.2.1 and 0.02 mW under release 1.2. Both power targets
stay missed.

What limits the power targets
-----------------------------

- The top's cells: its clock tree wire, which moves by up to 6,100 um
  (0.6 mW) between runs that differ only in the partition's views or in the
  scan enable's buffers; the attempts of T16 to T20 on its copies and
  thresholds; and the tree builder's balancing buffers, which looser bounds
  and larger clusters did not take out (T30a to T30c). The waiting banks of
  ``mem_ret`` now take the head beat only in cycles that queue it (0.94 mW
  less in the top's registers, S10 against S9), with 517 cells where a gate
  for each bank would take 2,068.
- The top's registers that remain: S10's per-cell power, grouped by register
  name, gives the data side (the register's power less that of its clock
  pins) of the 5,200 flops of ``mem_ret``'s return FIFO as 1.55 mW and of the
  4,096 flops of ``ret_merge``'s quad slots as 1.32 mW. Both are written one
  entry or one pixel group at a time, while the data pins of every entry or
  group follow the beat or pixel register in every cycle at full load, as the
  waiting entries did. A gated copy of the beat for each half of the FIFO,
  and of each partition's pixel register for each of its two slots, would
  take about 1,034 and 1,024 cells. At the waiting entries' figure of about
  0.22 uW a flop whose data pins follow a bus, the unwritten entries and
  groups draw about 1.03 and 0.79 mW, and the halves would save about 0.5 and
  0.4 mW. Both together might bring the top's cells under 29.0 mW, but not
  the block under 105.0 mW, and their 2,058 cells would take the block over
  release 1.2's bound of 125,927 cells (S10 holds 124,887); the FIFO's alone
  would leave 6 cells of that bound before layout and miss both power
  targets. Neither was built.
- The partitions: their power is in a datapath whose registers switch in
  every cycle at full load (``u_extract`` 3.5 mW and ``u_predict`` 1.4 mW of
  each copy's 9.3 mW in S8). The tree trials of P2 to P8 in T16 to T20 and
  the two repair changes above lowered the four copies by 0.10 mW together.
