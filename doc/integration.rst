=================
Integration notes
=================

``bingata_cdec`` is a hard block of 287.28 x 250.56 um in the ASAP7 PDK. It
holds four copies of the hardened partition ``cdec_part`` in a 2 x 2 array, the
three metadata SRAMs in its west column and its own logic in bands next to its
pins. It routes signals on M1 to M7 and carries its supply on an M8 and M9 mesh
that the chip's bumps feed from above. You place it as one macro, join its
signal pins at three of its edges, and land bumps on its M9 straps. The
behaviour at the ports and registers is given in the interface specification,
and these notes add what you need to place, time, power and test the block.

``make handoff`` collects the views of both levels in ``build/handoff`` (see
Views). Figures below come from run S12, the release run of release 1.3.

Pins
====

Every signal pin sits at the die edge, 8 routing tracks or more from its
neighbour, on M4 at the west edge and on M5 at the north and south edges. The
east edge has no pins. The positions below are the span of each group along
its edge, measured from the lower left corner of the block in its abstract.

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
     - x 38.4 to 283.0
     - in 450 ps, out 500 ps, 4 fF
   * - Tile return
     - ``tile_ret_valid``, ``tile_ret_ready``, ``tile_ret_data[511:0]``,
       ``tile_ret_tag[15:0]``, ``tile_ret_quad[3:0]``
     - north
     - M5
     - x 53.0 to 263.8
     - in 450 ps, out 500 ps, 4 fF
   * - Memory request
     - ``mem_req_valid``, ``mem_req_ready``, ``mem_req_addr[31:0]``,
       ``mem_req_id[7:0]``
     - south
     - M5
     - x 50.7 to 96.0
     - in 610 ps, out 555 ps, 10 fF
   * - Memory return
     - ``mem_ret_valid``, ``mem_ret_data[511:0]``, ``mem_ret_id[7:0]``,
       ``mem_ret_credit``
     - south
     - M5
     - x 38.4 to 254.6
     - in 610 ps, out 555 ps, 10 fF
   * - Register port
     - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_ack``, ``cfg_write``,
       ``cfg_addr[5:0]``, ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
     - west
     - M4
     - y 170.5 to 224.2
     - 2.0 ns in and out, 10 fF
   * - TAP
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - west
     - M4
     - y 119.4 to 120.9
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
     - y 151.6, 138.6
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
     - Insertion to the registers, SS / FF (run S12)
   * - ``clk``
     - 1111 ps in func and mbist, 10 ns in shift
     - core
     - 317.0 / 215.1 ps (mean)
   * - ``cfg_clk``
     - 5 ns in func and mbist, 10 ns in shift
     - register port
     - 167.6 / 108.1 ps (mean)
   * - ``tck``
     - 20 ns in every mode
     - TAP
     - 133.8 / 87.1 ps (mean)

The block was timed with 30 ps of setup and 8 ps of hold uncertainty on every
clock and 5% OCV. Because the port budgets are taken at the registers, the
color cache and the fabric must be clocked at the same moment as the block's
registers. Your tree must therefore deliver ``clk`` to the block's pin about
317 ps at SS (215 ps at FF) ahead of the neighbouring flops. The partitions'
flops inside the block stand a designed 35 ps behind the block's other
registers at FF (48 ps at SS), and no port of the block reaches them. The Liberty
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
flops alone. Chains 1, 3, 9 and 10 shift their data out inverted. The lengths
below are from the chain report of run S12 (``reports/scan_chains.rpt``) and the
scan shift check on its netlists. The spare flops are on no chain.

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
     - 1,360 or 1,361 flops
     - 1,256 flops
     - 2,616 or 2,617 flops
   * - 16
     - ``cfg_clk``
     - 624 flops
     -
     - 624 flops

A full load of the longest chain takes 2,617 shift cycles, or 26.2 us at
10 ns. TAP flops, reset synchronizers and the port transfer flops are not
scanned.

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
run has ended, and read its done and fail bits by Capture-DR.
The bits are given in the interface specification (JTAG TAP).

Power
=====

The block has one supply (``VDD`` and ``VSS``), characterized at 0.63 V (SS),
0.70 V (TT) and 0.77 V (FF). Its supply pins are the M9 straps, which run north to south over the full height,
1.5 um wide, one strap of each net every 5 um. VDD straps are centred at
x = 3.934 + 5k um and VSS straps at x = 1.434 + 5k um, 56 of each.
In the DEF
the supply pins are only short stubs at the die edge, and the abstract carries
the whole straps.

The grid was designed and its drop judged for bumps on a 50 um grid, centred on
the block, with VDD and VSS alternating and a 16 um footprint that covers
three straps of its own net. The bump feed points in the top's sign-off
configuration follow this plan.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Bump row (y, um)
     - x = 43.64
     - x = 93.64
     - x = 143.64
     - x = 193.64
     - x = 243.64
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
positions. Full-load power in the top's sign-off (run S12, typical corner, the
workload run of the testbench) is 115.8 mW, with each partition copy counted at
its own measured 17.365 mW. This is an estimate, because the SRAMs have a typical
view only. Idle draws 2.6% and one busy partition 32.9% of the full-load cell
power of 67.8 mW (own check, run S12). The power table in ``doc/`` splits these
figures by level and workload.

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
     - 1.48% / 1.13% (run S12)
   * - ``cdec_part``, M6 pins to the cells
     - 0.4%
     - 0.189% / 0.172% (run S12)
   * - Both levels together
     - 2.4%
     - 2.09% / 1.63% at 1.25 times full load, against 3% (run S12)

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
netlist reads the partition by its netlist of the same release.

Release 1.4 is release 1.3's layout of both levels with a metal-only patch in
the partition (the specification, Patches). Five spares of the partition's
``g15`` group are in use: ``spare_g15_nand2_0``, ``spare_g15_nand2_1``,
``spare_g15_nor2_0``, ``spare_g15_inv_0`` and ``spare_g15_oai21``, on the new
nets ``patch_port_held_0``, ``patch_port_held_1``, ``patch_port_idle``,
``patch_busy_n`` and ``patch_enable_next``. The partition's views show the
patch as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Against release 1.3
   * - ``cdec_part.gds``
     - New wires and vias on the 12 nets of the patch, V1 to V5 and M2 to M6,
       outside the reserved M6 bands. The base layers equal ``eco/base``.
   * - ``cdec_part.v``, ``cdec_part_*.spef``
     - The five spares connected as the patch lists, and the new and rerouted
       nets
   * - ``cdec_part.lef``
     - The same file: its pins and blockages are release 1.3's
   * - ``cdec_part_*.lib``
     - Written again from the patched layout. The arcs of ``disp_valid``,
       ``preq_credit``, ``ret_credit`` and ``mbist_start``, which reach the
       gate's enable register through two more gates, move by up to 55 ps
       at SS and 26 ps at FF. Every other arc moves by under 0.5 ps, and
       the templates are numbered anew (run S15).

The top's own layout, netlist and parasitics are release 1.3's. Its GDS is
merged again with the patched partition's, and its timing views are written
again from the patched partition's views. Each copy of the partition holds
the patch.

``eco/base/`` holds the base-layer digest of each level's GDS of release 1.3,
written by ``make base-layers``. An ECO's GDS must match it on every base
layer: ``make base-layers-compare`` compares the rebuilt base and the patched
GDS of both levels with it. A digest that
differs names the layer, and any change to a cell's place or cell, to fill or
to a macro's place fails it.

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

The block is not signed off. The partition passes its sign-off (run S12), and
the top's verdict is open (run S12) with one item listed in the pending file of
the sign-off configuration:

- DRC at the top found 533 M4.W.3 markers, all over the register files inside
  the partition copies. There the sign-off command reads the register files as
  empty cells, while the partition's own run, which fills them, passes DRC on
  the same GDS. The project's own check ``nested_markers`` stands in and
  places every marker over a register file. The deck samples windows (151 of
  754 at the top, 36 of 96 in the partition), and two more draws at the top
  (628 and 623 markers) found the same rule only. Windows that no draw took
  were not checked.

The other weaknesses that matter to you:

- Hold is thin. The partition has +7.5 ps and the top +6.4 ps at FF at
  sign-off, and flat timing across the hierarchy reads +6.2 ps at FF (run
  S12).
- The return credit loop has no slack, so a quad that waits a cycle for its
  grant costs its partition a cycle of throughput.
- The top holds 44,380 cells after synthesis, against 16,000 planned, and
  52,767 in its final layout, of which 780 are spares and 1,218 hold cells.
- Full-load power is 107.15 mW (run S12), over release 1.2's 105.0 mW and
  over release 1.3's bound of release 1.2.2's 106.51 mW and the spares' own
  0.06 mW.
- Some mutants survive the testbench, within the sign-off bars. The
  specification lists release 1.4's six survivors with the reason for each.
- Timing with the SRAMs and the power that includes them are estimates, because
  the kit's SRAM views are typical only.
