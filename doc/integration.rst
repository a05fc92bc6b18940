=================
Integration notes
=================

``bingata_cdec`` is a hard block of 289.01 x 250.56 um in the ASAP7 PDK. It
holds four copies of the hardened partition ``cdec_part`` in a 2 x 2 array, the
three metadata SRAMs in its west column and its own logic in bands next to its
pins. It routes signals on M1 to M7 and carries its supply on an M8 and M9 mesh
that the chip's bumps feed from above. You place it as one macro, join its
signal pins at three of its edges, and land bumps on its M9 straps. The
behaviour at the ports and registers is given in the interface specification,
and these notes add what you need to place, time, power and test the block.

``make handoff`` collects the views of both levels in ``build/handoff`` (see
Views). The views are full layouts of both levels from the current RTL, and
each figure below names the run that made it.

Pins
====

Every signal pin sits at the die edge, 8 routing tracks or more from its
neighbour, on M4 at the west edge and on M5 at the north and south edges. The
east edge has no pins. The positions below are the span of each group's pin
centres along its edge in the final layout of run S19, measured from the lower
left corner of the block.

.. list-table::
   :header-rows: 1
   :widths: 20 30 7 7 14 22

   * - Interface
     - Pins
     - Edge
     - Layer
     - Span (um)
     - Budget outside, load
   * - Tile request
     - ``tile_req_valid``, ``tile_req_ready``, ``tile_req_data[63:0]``
     - north
     - M5
     - x 39.9 to 284.5
     - in 450 ps, out 500 ps, 4 fF
   * - Tile return
     - ``tile_ret_valid``, ``tile_ret_ready``, ``tile_ret_data[511:0]``,
       ``tile_ret_tag[15:0]``, ``tile_ret_quad[3:0]``
     - north
     - M5
     - x 57.9 to 268.8
     - in 450 ps, out 500 ps, 4 fF
   * - Memory request
     - ``mem_req_valid``, ``mem_req_ready``, ``mem_req_addr[31:0]``,
       ``mem_req_id[7:0]``
     - south
     - M5
     - x 72.9 to 107.1
     - in 610 ps, out 555 ps, 10 fF
   * - Memory return
     - ``mem_ret_valid``, ``mem_ret_data[511:0]``, ``mem_ret_id[7:0]``,
       ``mem_ret_credit``
     - south
     - M5
     - x 41.4 to 257.6
     - in 610 ps, out 555 ps, 10 fF
   * - Register port
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_ack``, ``cfg_write``,
       ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
     - west
     - M4
     - y 210.0 to 245.7
     - 2.0 ns in and out, 10 fF
   * - TAP
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - west
     - M4
     - y 103.6 to 107.5
     - 2.0 ns after the falling edge of ``tck`` in, 2.0 ns out, 10 fF
   * - Scan and test
     - ``scan_in[16:0]``, ``scan_out[16:0]``, ``scan_en``, ``test_mode``
     - west
     - M4
     - y 0.7 to 220.0
     - 4.0 ns in and out in shift mode, 10 fF
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - west
     - M4
     - y 166.2, 134.0
     -

The budgets are those of the interface specification (Port timing), with a
``BUFx4`` driving each input. They are taken from the clock at the block's
registers, not at the ``clk`` pin. In the SDC of each mode every port delay
therefore names a register near the mean arrival of the block's tree as its
``-reference_pin``. No logic sits between a pin and its flop, except that
``tile_ret_ready`` and ``mem_req_ready`` drive the load enable of their output
registers.

The abstract blocks M1 to M8 over the whole block, and M9 holds the supply
straps, so chip wiring must go round the block.

Clocks
======

The three clocks are asynchronous to each other, and every signal between them
passes a synchronizer or a request and acknowledge handshake, or is held data
that a synchronized bit qualifies (the memory BIST fail bits, by done). You need no
phase relation between them. ``cfg_clk`` may stop between register accesses.
The block needs it only for register accesses and for the register image
fetch after ``rst_n``, and tile traffic runs without it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 42

   * - Clock
     - Period
     - Domain
     - Mean insertion to the registers, SS / FF (run S19)
   * - ``clk``
     - 1111 ps in func and mbist, 10 ns in shift
     - core
     - 358.0 / 247.2 ps
   * - ``cfg_clk``
     - 5 ns in func and mbist, 10 ns in shift
     - register port
     - 133.5 / 85.1 ps
   * - ``tck``
     - 20 ns in every mode
     - TAP
     - 100.0 / 64.3 ps

The block was timed with 30 ps of setup and 8 ps of hold uncertainty on every
clock and 5% OCV. Because the port budgets are taken at the registers, the
color cache and the fabric must be clocked at the same moment as the block's
registers. Your tree must therefore deliver ``clk`` to the block's pin ahead
of the neighbouring flops by its mean insertion in the table. The
partitions' flops inside the block stand a designed 35 ps behind the block's
other registers at FF, and no port of the block reaches them. The Liberty
views count all of this into every arc from ``clk``, so a chip-level timing
run on them shows the result directly.

Resets
======

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through a
synchronizer in their own domain. The registers behind the synchronizers have
synchronous resets, so each clock must run while its reset is low.

.. list-table::
   :header-rows: 1
   :widths: 14 12 36 38

   * - Reset
     - Domain
     - Hold low
     - After release
   * - ``rst_n``
     - ``clk``
     - at least 8 ``clk`` cycles with ``clk`` running
     - The core sweeps its tags (256 cycles) and fetches the register image,
       then raises ``tile_req_ready`` and pulses its 10 memory credits. This
       takes at most 2,000 ``clk`` cycles while ``cfg_clk`` runs.
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - at least 6 ``cfg_clk`` cycles, the shortest pulse the testbench
       applies
     - Registers hold their reset values. The core takes the register image
       a few ``cfg_clk`` cycles after ``rst_n`` is released. If ``cfg_rst_n``
       is low at that moment, the core waits for its release. A
       ``cfg_rst_n`` that asserts later leaves the core's copies as they are.
   * - ``trst_n``
     - ``tck``
     - any length. It clears the TAP directly.
     - IDCODE is selected. Tile traffic is never affected.

At power-up, assert all three resets with the clocks running, release
``cfg_rst_n`` and ``trst_n``, then release ``rst_n``. The first tile request
transfers once ``tile_req_ready`` rises, and ``STATUS.READY`` then reads 1.
The fabric must clear its credit count and drop its outstanding returns
whenever ``rst_n`` is low, and send no beat until it holds a new credit. The
effect of each reset on its own, in mid-traffic, is given in the interface
specification (Resets).

Test access
===========

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Settings
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1, ``clk`` and ``cfg_clk`` at 10 ns,
       every clock gate held open
   * - mbist
     - ``test_mode`` = 0, ``scan_en`` = 0, BIST started through the TAP and run
       at ``clk``

The block has 17 scan chains, each from ``scan_in[n]`` to ``scan_out[n]``.
Chain 4p + c (p and c from 0 to 3) runs on ``clk`` through a segment of top
flops and then through chain c of partition p. Chain 16 holds the ``cfg_clk``
flops alone. In run S19 chains 0, 1, 4, 5, 7, 8, 9, 10, 11, 13 and 16
shift their data out inverted. The lengths below are from that run's chain
report and its scan shift check on the final netlists. The spare flops are on
no chain.

.. list-table::
   :header-rows: 1
   :widths: 20 14 22 22 22

   * - Chains
     - Clock
     - Top segment
     - Partition segment
     - Length
   * - 0 to 15
     - ``clk``
     - 1,403 or 1,404 flops
     - 1,256 flops
     - 2,659 or 2,660 flops
   * - 16
     - ``cfg_clk``
     - 629 flops
     -
     - 629 flops

TAP flops, reset synchronizers and the port transfer flops are not scanned.

The TAP follows IEEE 1149.1 with a 4-bit instruction register:

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, 0x10C40001, selected after Test-Logic-Reset
   * - 0100
     - MBIST
     - 8 bits of BIST control and status
   * - 1111
     - BYPASS
     - 1 bit, also for every other code

Memory BIST tests all 27 SRAMs (3 at the top, 6 in each partition) in parallel
at ``clk`` with March C-. A run takes 2,560 ``clk`` cycles for the 256-word
SRAMs and is followed by a metadata invalidation. Start it with an Update-DR of
the MBIST register with bit 0 set, only while ``STATUS.IDLE`` is 1 and no
memory return is outstanding, send no tile request from that read until the
run has ended, and read its done and fail bits by Capture-DR. The start and
an instruction load take effect on the falling edge of ``tck`` in Update-DR
and Update-IR, so ``tck`` may stop low after either. Done reads 0 from the
Update-DR of the start until a few ``tck`` edges after the new run ends, and
running reads 1 until done does. The fail bits read 0 while done reads 0. A start that is in flight when ``rst_n`` asserts is
dropped, and ``rst_n`` never starts a run. The bits are given in the
interface specification (JTAG TAP).

Power
=====

The block has one supply (``VDD`` and ``VSS``), characterized at 0.63 V (SS),
0.70 V (TT) and 0.77 V (FF). Its supply pins are the M9 straps, which run
north to south over the full height, 1.5 um wide, one strap of each net every
5 um. VDD straps are centred at x = 3.934 + 5k um and VSS straps at
x = 1.434 + 5k um. The layout of run S19 has 56 VDD straps, from x = 8.934 to
283.934 um, and 57 VSS straps, from x = 6.434 to 286.434 um. In the DEF
the supply pins are only short stubs at the die edge, and the abstract carries
the whole straps.

The grid was designed and its drop judged for bumps on a 50 um grid, centred on
the block, with VDD and VSS alternating and a 16 um footprint that covers
three straps of its own net. The bump feed points in the top's sign-off
configuration follow this plan, taken from the layout of run P22, and the
layout of run S19 puts the bumps at the same points.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Bump row (y, um)
     - x = 44.504
     - x = 94.504
     - x = 144.504
     - x = 194.504
     - x = 244.504
   * - 225.28
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 175.28
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 125.28
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 75.28
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 25.28
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

If your bumps lie elsewhere, the top's drop must be run again with their
positions. Full-load power in the top's sign-off (typical corner, the workload
run of the testbench) is 117.9 mW in run S19, with each partition copy
counted at its own measured 17.730 mW from the same run. This is an
estimate, because the SRAMs have a typical view only. Idle draws 3.0% and
one busy partition 33.4% of the full-load cell power of 68.16 mW (own check
``power_ratio``, run S19). The power table splits these figures by level and
workload.

The static drop may reach 3% at 1.25 times full-load power, which is 2.4% at
full load. The drops of the two levels add, so the limit is split between them:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Level
     - Share at full load
     - Measured, VDD / VSS
   * - ``bingata_cdec``, bumps to the partition's M6 pins
     - 2.0%
     - 1.38% / 1.40% (run S19)
   * - ``cdec_part``, M6 pins to the cells
     - 0.4%
     - 0.189% / 0.164% (run S19)
   * - Both levels together
     - 2.4%
     - 1.96% / 1.95% at 1.25 times full load, against 3% (run S19)

Views
=====

``make handoff`` builds or collects the views below in ``build/handoff`` and
writes ``MANIFEST.rst`` beside them. The manifest gives each file's make
target, the script that wrote it, its build time, its SHA-256, and the commit
of the checkout with whether its tree was clean. Both levels have the same set
of files, named ``bingata_cdec*`` and ``cdec_part*``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.gds``
     - Layout with the kit's standard cells merged in. The SRAMs and register
       files are empty cells (see Memories).
   * - ``LEVEL.lef``
     - Abstract with pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), each written in a session of its own from the routed layout and
       its parasitics
   * - ``LEVEL.v``
     - Final netlist
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - Parasitics of the routed layout
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_mbist.sdc``
     - Constraints of each mode, written by the router from the final layout
       with every variable and port budget resolved

The timing models come from the implementation mode of the constraints, which
has the functional clocks and times ``scan_en`` (and at the top ``test_mode``)
as data inputs, so every port has its arcs. They are written without driving
cells on the inputs, because a model would otherwise count the driver into
every arc. The SPEF files are extracted from the routed DEF with OpenRCX, as
sign-off extracts them. The kit has one set of extraction rules, so the slow
and fast SPEF hold the same parasitics and the corners differ by their
libraries alone. The SDC files choose their reference registers on the
extracted parasitics, so slack read with them can differ from the flow's own
reports by a few ps.

The partition's views are given for timing it alone. Inside the top it is
placed four times in R0. Its supply pins are its M6 straps, and its abstract
leaves a third of its M6 tracks free in horizontal bands for the top's buses.

Spare cells and the base layers
===============================

Both levels carry groups of spare cells for metal-only ECOs, as the
specification describes under Spare cells. The views carry them as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Spare cells
   * - ``LEVEL.gds``
     - Every spare and its tie cells, fixed in their rows, with their tie
       wiring
   * - ``LEVEL.v``
     - Every spare as an instance ``spare_gNN_TYPE``, its inputs on the nets
       ``spare_gNN_lo`` and ``spare_gNN_hi``, its outputs open, and each spare
       flop's clock pin on a leaf net of the level's tree
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - The tie nets and the spare flops' leaf loads
   * - ``LEVEL.lef``, ``LEVEL_*.lib``
     - Nothing of their own. The spares have no pins at the level's edge and
       no path to a port, and the timing models include the spare flops'
       clock pins among the partition's leaf loads.

The top's GDS holds each partition's GDS, spares included, and the top's
netlist reads the partition by its netlist of the same build. Both levels are
full layouts of the current RTL, with no patch applied, so every spare of
both levels is free.

``eco/base/`` holds the base-layer digest of each level's current GDS (the
partition from run P21, the top from run S18), written by ``make
base-layers``. ``make base-layers-compare`` compares the GDS of each level in
the build with it, and the clean rebuild of run S19 matches both digests. A
later metal-only ECO's GDS must match them on every base layer. A digest that differs names the layer, and any change to a cell's
place or cell, to fill or to a macro's place fails it.

Memories
========

The kit has no layout for its SRAMs and register files, so they are empty
cells in both GDS files. You must replace each with the memory vendor's
layout of the same size and pin positions before tape-out. Their LEF and
Liberty views are the ASAP7 platform's own and are not copied into
``build/handoff``. The Liberty views are typical only, and the constraints
derate them by 10% each way.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Macro
     - Count
     - Instances
   * - ``fakeram_256x128``
     - 2
     - ``u_meta_cache.u_way0.u_ram``, ``u_meta_cache.u_way1.u_ram``
   * - ``fakeram_256x64``
     - 1
     - ``u_meta_cache.u_tag.u_ram``
   * - ``fakeregfile_64x64``
     - 16
     - ``u_line_buf.g_macro[0..3].u_sram.u_macro`` in each partition
   * - ``fakeregfile_128x64``
     - 8
     - ``u_tile_buf.g_macro[0..1].u_sram.u_macro`` in each partition

Known weaknesses
================

The block is not signed off. The partition passes its sign-off (run S19).
The top's sign-off of the same run gives the verdict OPEN, with DRC as its
only open item, and the pending file of the sign-off configuration lists
each miss with its figure. The top's DRC found 500 M4.W.3 markers in run S19
(533 in runs S12 and S15), all over the register files inside the partition
copies. There the sign-off command reads the register files as empty cells,
while the partition's own run, which fills them, passes DRC on the same GDS.
The project's own check ``nested_markers`` stands in and places every marker
over a register file. The deck samples windows, and windows that no draw took
are not checked. Two further draws of the windows in run S19 found 802 and
899 markers, also all over the register files.

The other weaknesses that matter to you:

- Hold is thin. At FF the partition has +8.3 ps and the top +10.0 ps at
  sign-off, and flat timing across the hierarchy reads +9.9 ps (run S19).
- The return credit loop has no slack, so a quad that waits a cycle for its
  grant costs its partition a cycle of throughput.
- The top holds 47,049 cells after synthesis against 16,000 planned, and
  55,575 in its final layout, of which 780 are spares and 1,235 hold cells
  (run S19).
- Full-load power is 107.56 mW in the power table of run S19, so release
  1.2's 105.0 mW and release 1.3's bound of 106.57 mW are missed, as they
  were in runs S12, S15 and S16 (107.15, 107.15 and 107.01 mW).
- Some mutants survive the testbench, within the sign-off bars. The
  specification lists the eight survivors with the reason for each.
- Timing with the SRAMs and the power that includes them are estimates, because
  the kit's SRAM views are typical only.
