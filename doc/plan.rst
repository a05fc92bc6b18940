===========================
bingata-cdec specification
===========================

bingata-cdec is a lossless color decompressor for the read path of one render
backend. It serves 8x8-pixel tiles of 4x MSAA RGBA8 color, fetched at random,
and returns them to the color cache at 512 bits per cycle. The GPU has 16 render
backends, each with one bingata-cdec. The block is built in the ASAP7 PDK
for a core clock of 900 MHz (1111 ps) at the SS corner (0.63 V, 100 C).

The design has one top level, ``bingata_cdec``, and one hardened partition,
``cdec_part``, which is placed four times as ``u_part0`` to ``u_part3``. You
will find what is seen at the ports and registers in the interface
specification.

Data flow
=========

A tile request arrives from the color cache on the north edge. The top looks
up the tile's 128-bit header in the metadata cache and fetches the header's
512-bit sector from memory on a miss. A fast-clear tile is expanded at the top
into 16 quad beats of its clear color, and no partition is woken. Any other
tile is dispatched to one of the four partitions.

The partition fetches the tile's payload, one sector per memory request, into
its compressed-line buffer. It decodes one pixel per cycle into the
reconstructed-tile buffer, which drains one pixel (128 bits) per cycle in quad
order. The top gathers the four pixels of a quad into one 512-bit beat and
returns it with the request tag and the quad index. Four partitions at one
pixel per cycle give one beat per cycle, which is 512 bits at 900 MHz, or
57.6 GB/s.

Tile format
===========

Pixels and samples
------------------

A tile has 8x8 pixels of 4 samples each. A sample is 32-bit RGBA8 with R at
[7:0], G at [15:8], B at [23:16] and A at [31:24]. Channels are numbered
c = 0 to 3 for R, G, B and A. All channel arithmetic is modulo 256.

Pixels are in quad order everywhere: in the payload, in the decoder, in the
tile buffer and at the return port. Pixel index i (0 to 63) gives quad
q = i >> 2 and position p = i & 3. Quads are in raster order, four to a row, so
qx = q & 3 and qy = q >> 2. The pixel's coordinates are
x = 2*qx + (p & 1) and y = 2*qy + (p >> 1).

Header
------

Each tile has a 128-bit header. Four headers fill a 512-bit header sector.
The sector address is ``HEADER_BASE`` + (tile_index >> 2), computed in 32 bits
with wrap-around. The header of tile_index is bits [128*k +: 128] of that
sector, where k = tile_index[1:0].

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [1:0]
     - Mode: 0 clear, 1 compressed, 2 raw. Mode 3 is reserved and is handled
       exactly as clear.
   * - [5:2]
     - Clear-color index (0 to 15), used by clear and reserved tiles
   * - [9:6]
     - Payload length in sectors, minus 1 (1 to 16 sectors)
   * - [15:10]
     - Reserved, ignored
   * - [47:16]
     - Payload sector address, in units of 512-bit sectors
   * - [63:48]
     - Fragment-0 residual widths, 4 bits per channel: R [51:48], G [55:52],
       B [59:56], A [63:60]
   * - [79:64]
     - Delta residual widths, 4 bits per channel: R [67:64], G [71:68],
       B [75:72], A [79:76]
   * - [127:80]
     - Reserved, ignored

A width field above 8 is handled as 8. Raw tiles ignore the width fields and
use 8 for all channels.

Payload bit stream
------------------

Stream bit b is bit (b mod 512) of payload sector b / 512, and payload sector s
is at the payload sector address + s. Bits past length * 512 read as zero, so
a header with too short a length gives wrong pixels but does not stall
the decoder.

A compressed payload starts with the fragment-count section in bits [127:0].
Bits [2i+1:2i] hold pixel i's fragment count minus 1, so a pixel has 1 to 4
fragments. From bit 128 the pixel fields of pixels 0 to 63 follow back to back,
least significant bit first. Each field contains, in this order:

1. The sample map, 8 bits, present only if the pixel has 2 or 3 fragments.
   Sample s (0 to 3) uses the fragment named by map[2s+1:2s]. With 1 fragment
   every sample uses fragment 0, and with 4 fragments sample s uses
   fragment s. A map entry that names a fragment the pixel does not have gives
   fragment 0's value, because missing fragments have zero deltas.
2. The fragment-0 residuals of channels R, G, B and A, w0[c] bits each.
3. For each fragment f from 1 to count - 1, the delta residuals of channels R,
   G, B and A, w1[c] bits each.

A residual is a two's complement number of its width, sign-extended to 8 bits.
A width of 0 means a residual of 0. The field width is therefore
(8 if the count is 2 or 3, else 0) + sum(w0) + (count - 1) * sum(w1), which is
at most 128 bits.

Fragment 0 of each channel is pred + residual (mod 256), where pred is the
median predictor on the fragment-0 values of the neighbors in the same tile,
L at (x-1, y), T at (x, y-1) and TL at (x-1, y-1):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Position
     - pred
   * - (0, 0)
     - 0
   * - y = 0, x > 0
     - L
   * - x = 0, y > 0
     - T
   * - otherwise
     - median(L, T, TL) of the three as unsigned 8-bit values

Fragment f of 1 or more is fragment 0 + delta_f (mod 256) in each channel.

A raw payload has no fragment-count section. All pixels have 4 fragments,
all widths are 8 and prediction is off. Pixel i's field is stream bits
[128*i +: 128] and holds samples 0 to 3 unchanged, sample s at [32*s +: 32].
A raw payload is 16 sectors, and its header gives length 15. The partition
fetches length + 1 sectors for a raw tile as for a compressed one, and reads
zeros for fields past them.

All samples of a clear tile (and of a mode 3 tile) equal
``CLEAR_COLOR``\ [index]. A clear tile needs no memory access beyond its
header.

Encoding
--------

The reference model encodes each tile with the smallest width in each channel
that holds all of the tile's residuals of that kind (w0 for fragment 0, w1 for
the deltas). If the compressed form exceeds 16 sectors
(8192 bits), the tile is stored raw. A raw tile has no fragment-count section,
so it fits the 16-sector limit.

Pixel fields are stored in quad order because the latency budget below holds
only in that order. The median predictor's neighbors are also decoded earlier
in quad order.

Units
=====

Top
---

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``tile_req``
     - Request skid buffer on the ungated clock, so ``tile_req_ready`` comes
       from a flop and a request does not meet a stopped clock.
   * - ``meta_cache``
     - 2-way, 256-set header cache, indexed by tile_index[7:0] and tagged with
       tile_index[31:8]. Two ``fakeram_256x128`` hold the headers (one per
       way) and one ``fakeram_256x64`` holds both ways' tags, valid bits and
       the replacement bit. A fill takes the way that holds the tag, else an
       invalid way, else the way that the replacement bit names, and then
       points the bit at the other way. A 16-entry miss table merges misses
       to one header sector, and up to 16 requests wait on its entries. A
       fill re-reads the tag word and writes it back, and fills to one set
       are serialized. A returning header goes straight to the
       requests waiting for it.
   * - ``dispatch``
     - Sends each compressed or raw tile to an enabled partition that holds a
       dispatch credit, round robin.
   * - ``clear_expand``
     - Returns 16 quad beats of a clear color without waking a partition.
   * - ``mem_req``
     - Arbiter between header misses and the four partitions' sector
       requests, one request per cycle, with an output register and a skid
       buffer.
   * - ``mem_ret``
     - Input register, a 10-beat in-order return FIFO, a fill slice with two waiting beats and
       a fill register per partition, the 256-bit fill buses, and the credit
       output.
   * - ``ret_merge``
     - Quad assembly per partition, round-robin arbiter with
       ``clear_expand``, output register and skid buffer.
   * - ``cfg_regs``
     - Registers on ``cfg_clk`` and their request and acknowledge crossing to
       ``clk``.
   * - ``jtag_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS and the memory BIST data register.
   * - ``mbist``
     - March test of the three top SRAMs, and start and status to each
       partition's controller.
   * - ``clock_ctrl``
     - Root clock gates of the top units and their always-on wake logic.

Each top unit is one module, named ``cdec_`` followed by the unit name
(``cdec_meta_cache``, for example).

Partition
---------

``cdec_part`` has one parameter, ``CONTEXTS``, which is 3.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``part_ctx``
     - Three decode contexts. Each holds a tile's header fields, tag,
       fragment-count section, prefix-sum state and window pointers.
   * - ``part_fetch``
     - Four tile descriptors, the sector requests, and one valid bit per
       sector slot. A dispatch is accepted when a descriptor is free.
   * - ``part_line_buf``
     - Ring of 32 sector slots, four ``fakeregfile_64x64`` side by side
       (256 bits by 64 rows). Slot k is rows 2k (half 0) and 2k+1 (half 1).
   * - ``part_parse``
     - Fragment counts and sample-map flags, and the prefix sum of field
       widths.
   * - ``part_extract``
     - 512-bit window of two rows and a two-stage shifter to a 128-bit field.
       The shift select is registered and replicated per slice to bound its
       fanout.
   * - ``part_predict``
     - Median predictor with a row buffer of the previous row's fragment-0
       values, and the delta adders.
   * - ``part_expand``
     - Sample map to four 32-bit samples.
   * - ``part_tile_buf``
     - Two ``fakeregfile_128x64`` side by side, 128 bits by 128 rows (two
       tiles), drained one pixel per cycle in quad order.
   * - ``part_mbist``
     - March test of the six partition SRAMs.
   * - ``part_clock``
     - The partition's single root clock gate, its wake logic and its reset
       synchronizer, on the ungated clock.

Each SRAM sits in a wrapper (``*_sram_*``) with its BIST multiplexer and
enable gating. Clock gates (``*_clock_gate``) and synchronizers (``*_sync``)
are wrappers too.

Partition pipeline
------------------

Fetch and decode overlap. The fetch unit requests a tile's sectors in order as
ring slots become free. Each sector has a valid bit, and decoding of a tile
starts as soon as its first sector is in the buffer.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Stage
     - Unit
     - Work
   * - Fetch
     - ``part_fetch``
     - Takes a descriptor, issues sector requests against request credits,
       marks a sector valid when both halves are written
   * - Fill
     - ``part_line_buf``
     - Writes half a sector (256 bits) per cycle into its slot
   * - Front end
     - ``part_ctx``, ``part_parse``
     - Reads the fragment-count section and runs the prefix sum, one field
       offset per cycle
   * - Window
     - ``part_extract``
     - Keeps two rows (512 bits) in the window and aligns the field to bit 0
       in two stages
   * - Unpack
     - ``part_extract``
     - Splits the field into sample map and sign-extended residuals
   * - Predict
     - ``part_predict``
     - Forms fragment 0 from the median and the residual, then fragments 1 to
       3 from their deltas
   * - Expand
     - ``part_expand``
     - Selects each sample's fragment
   * - Store and drain
     - ``part_tile_buf``
     - Writes the pixel, and sends one pixel per cycle in quad order against
       return credits

The left-neighbor loop (predict, then add the residual) closes in one cycle.
With more than one context the next tile's front end works while the current
tile's last pixels decode, so no gap opens between tiles. With the three
contexts of ``cdec_part`` the latency run measures a gap of 0 cycles (run
S19).

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1111 ps (func, mbist), 10 ns (shift)
     - Core, at both levels
   * - ``cfg_clk``
     - 5 ns (func, mbist), 10 ns (shift)
     - Register port, top only
   * - ``tck``
     - 20 ns in all modes
     - TAP, top only

The three clocks are asynchronous to each other. Setup uncertainty is 30 ps and
hold uncertainty 8 ps on all clocks, and OCV is 5% early and late. Setup is
checked at SS (0.63 V, 100 C), and hold at SS and FF. Signals between
clocks cross through a ``*_sync`` wrapper or a request and acknowledge
handshake. The memory BIST fail bits are held data that the synchronized done
bit qualifies. The TAP takes them at the first ``tck`` edge that sees done,
and shows them with done two edges later. From the Update-DR of a start until
the core has taken it, the TAP shows done and the fail bits as 0, so a capture
never reads the last run's result as the new one's. The TAP shows running
until it shows done, and for one edge after the synchronized running falls,
because the two synchronizers can resolve the end of a run an edge apart. The TAP's instruction and its
BIST request change on the falling edge of ``tck`` in Update-IR and
Update-DR, as IEEE 1149.1 has it, so they take effect while ``tck`` is
stopped low after those states.

Clock trees
-----------

Both levels build their trees from SLVT buffers, the fastest cells at SS. In
the partition the ``clk`` pin drives the root gate (``u_clock.u_clock_gate``,
an SLVT ``ICGx8DC``) directly. The gate is placed at the west edge, beside
the pin and beside the flop that drives its enable, and two or three levels
of buffers spread the gated clock over the core. Synthesis infers one clock
gate for each register enable. In layout each such gate is copied, so that
one copy clocks at most 16 neighbouring flops and no leaf buffer stands
between a gate and its flops. The reset synchronizer and the wake logic take
the ungated clock through buffers that bring them to the register mean.

A register file needs 50 ps of hold on every input, and its writes have more
than 150 ps of setup to spare. Each register-file clock pin is therefore
driven by a buffer of its own beside a tree buffer, and clocked 25 ps ahead
of the register mean at SS. The scan chains are stitched along the tree's
leaves at both levels, so that most shift paths join two flops on one leaf
net.

At the top the ``clk`` port drives an SLVT ``BUFx24`` root. The tree reaches
the root gates of the units in ``clock_ctrl``, the four partition pins and
the SRAMs, whose clock pins hang on buffers of their own beside register
leaves at the register mean. The gates that synthesis inferred are copied as
in the partition, but one copy clocks up to 24 flops. The tree's buffers range
from ``BUFx4f`` to ``BUFx24``, so that a leaf that drives a few gates gets a
small one. The tree builder sizes every gate by its load, and the gates enter
it as ``ICGx2`` LVT. It also moves each root gate towards its loads, so the
flop that drives the gate's enable is moved beside the gate once the tree is
built (at most 2.1 um apart at the top and 1.8 um in the partition).

The partitions' flops are clocked a designed 35 ps behind the top's register
mean at FF. Balanced at SS, the partitions' tree shrinks more from SS to FF
than the top's, so the partitions' flops came 5 to 11 ps ahead at FF and the
return paths into ``ret_merge`` needed delay cells, while they had more than
150 ps of setup at SS. The tree builds the lag as a latency on each partition
``clk`` pin. The lag at SS follows from the partition's insertion *I* at each
corner, read from its timing views, and from the ratio *r* = 0.64 of the
top tree's delays at FF and SS. The ratio is a setting of the flow, taken from
trial trees, and it gave the lag at FF within about 5 ps of the 35 asked for
there::

    lag(SS) = (lag(FF) + r x I(SS) - I(FF)) / r

The top's sign-off times the paths across the partition pins through the
partition's views, and flat timing reads them whole.

With the spare groups in place, the partition's tree is built with 25 ps of
skew, where 15 ps put a buffer between the root gate and its branches and
raised the insertion by about 15 ps, and the top's trunk is built of
``BUFx12f`` and larger, where ``BUFx8`` stages of 54 ps on the trunk raised
the top's mean insertion to 336 ps (runs P17 and T34).

The top's root-gate enable flops are pulled onto their gates once the tree is
built, which can leave a flop far from the leaf buffer that the tree gave it.
Sign-off read up to 82 ps of clock slew at TT on such flops against its limit
of 60 ps (runs S11 and S16). The tree stage therefore hangs each pulled flop
on the nearest leaf buffer of ``clk``, which is at most 17.8 um away in run
S19. The routed top then takes a scripted ECO. It gives every enable flop
more than 40 um from its clock driver a buffer of its own at its clock pin,
and pads the hold ends that miss the 10 ps margin. In run S19 no enable flop
is that far, so the ECO adds no clock buffer, and its hold repair pads 17
ends. The largest clock-pin slew at TT of the registers and SRAMs is then
39.1 ps at sign-off, at the tag SRAM (``u_meta_cache.u_tag.u_ram``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (run S19)
     - ``cdec_part``
     - ``bingata_cdec``
   * - Mean ``clk`` insertion at the registers, SS / FF
     - 158.7 / 109.9 ps in the timing views, 154.5 / 98.4 ps at sign-off
     - 358.0 / 247.2 ps
   * - Partition flops behind the top's register mean, SS / FF
     - -
     - 41.7 / 35.0 ps designed
   * - Clock gate copies
     - 253
     - 1,011
   * - Clock buffers (``make added-cells``)
     - 88 (12 for register files)
     - 1,007 (3 for SRAMs)

Both insertions at SS are over the limits that release 1.1 set, 330 ps for
the top's registers and 150 ps inside the partition, so these limits are
missed in run S19.

The memory return register (``mem_ret.beat_data``) gets no designed skew. Its
hold from the ``mem_ret`` ports costs about 43 ps at FF, two delay cells an
input. Clocking it earlier would save them, but it feeds the entry registers
flop to flop with about 20 ps of hold at FF, so any lead above about 10 ps
moves the delay cells to those paths. At the clock-tree stage, the endpoints
below +10 ps of hold at FF were:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Lead of ``beat_data`` at FF
     - Port paths below +10 ps
     - Entry paths below +10 ps
   * - 0 ps
     - 520
     - 0
   * - 15 ps
     - 518
     - 411
   * - 35 ps
     - 518
     - 1,642
   * - 55 ps
     - 0
     - 4,985

A partition input is held 10 ps after the reference edge (the partition's
register mean). A register of the top drives every data input. At FF its
clock-to-output and the wire to the pin take at least 47.1 ps (run S3), and
the partitions' flops stand 35 ps behind the top's registers, so the data
changes at least 12 ps after the reference. The top's sign-off reads the same
paths through the partition's timing view, and flat timing reads them whole.
Where the top's launch comes earlier, as on a few ``disp_*`` paths, the top's
own hold repair pads the path.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released through
a synchronizer in their domain. ASAP7 scan flops have no asynchronous
reset, so the registers past a synchronizer use synchronous resets. While
the synchronized ``rst_n`` is asserted, all root clock gates are forced open so
that the synchronous resets see clock edges. The flops that offer or accept a
transfer at a port (``tile_req_ready``, ``tile_ret_valid``, ``mem_req_valid``,
``mem_ret_credit``, ``cfg_ack``) are the exception. They are cleared
asynchronously by their domain's synchronizer output, so they drop at once
when the reset asserts. They are not scanned. Each partition receives the raw
``rst_n`` pin and synchronizes it on its ungated clock.

.. list-table::
   :header-rows: 1
   :widths: 13 47 40

   * - Reset
     - Effect of this reset alone
     - First access after release
   * - ``rst_n``
     - Must be held for at least 8 ``clk`` cycles. All tiles in flight are
       dropped, in the top and in all partitions. ``cfg_regs`` keeps its
       values, and a write in flight is acknowledged and reaches the core
       with the image. A BIST start in flight is dropped with the run it
       would have begun, and a request that the TAP still holds from before
       the reset starts no run.
     - The core writes all 256 tag words invalid (256 cycles) and takes the
       whole register image from ``cfg_regs`` with the first request after
       its reset, which ``cfg_regs`` raises once it sees the core out of
       reset. A request raised before the reset is never taken. Then
       ``tile_req_ready`` rises,
       the 10 initial memory credits are pulsed, and the first request is
       served with the registers as software last wrote them.
   * - ``cfg_rst_n``
     - The registers return to their reset values, and ``cfg_ack`` stays low.
       The core keeps the copies it last received and goes on serving tiles.
     - A register keeps a different value in the core until software writes
       it again, because a write changes only its own register in the core.
       A read returns the reset value.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected, asynchronously
       and without a synchronizer, as IEEE 1149.1 intends. There is no
       functional effect, and a BIST run in progress goes on.
     - A data-register scan without an instruction load reads IDCODE.

The port-level rules for each reset, including writes during ``rst_n``, are
given in the interface specification.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mode
     - Settings
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0. Normal operation.
   * - shift
     - ``test_mode`` = 1, ``scan_en`` = 1. ``clk`` and ``cfg_clk`` run at
       100 MHz, and all clock gates are held open through their test pins.
   * - mbist
     - ``test_mode`` = 0. A BIST run is started through the TAP, and the SRAMs
       are driven by their BIST multiplexers at 1111 ps.

Scan chains
-----------

The top has 17 chains. Chain 4p + c (p = 0 to 3, c = 0 to 3) runs through a
top segment on ``clk`` and then through chain c of partition p, whose
chains are ``scan_in[3:0]`` and ``scan_out[3:0]``. Chain 16 holds the
``cfg_clk`` flops alone, so no chain crosses clocks. TAP flops, reset
synchronizer flops and the port transfer flops are not scanned, and no chain
ends on a synchronizer's first stage. In RTL ``scan_out`` is tied low, and the
flow swaps in scan flops, stitches the chains by placement, and stitches them
again along the clock tree once it is built.

The top's ``scan_en`` is buffered by location before design-rule repair:
leaf buffers (``BUFx6f``) for at most 64 flops within 50 um, whose ``SE``
pins take 1.02 fF each at SS, and upper buffers for at most 16 of those, until
the port drives at most four pins. This takes 416 buffers where design-rule
repair took 815 (runs S9 and S8). In the partition the repair's own tree of
224 buffers stays: built by location there, the enable moved the placement
enough that the partition's clock insertion rose to its 150 ps limit (runs
P14 and P15).

Sizes and margins
=================

Throughput
----------

A maximum-width tile is 16 sectors. At full load each partition uses 16
sectors in 64 cycles, so the four together need one sector per cycle, which is
the peak of the memory return. Full throughput at maximum width therefore needs
header hits and a fabric that returns one beat per cycle. Lost cycles cannot be
made up, because the return needs a pixel from each partition in each cycle.
The workload run prints the sustained rate as ``FIGURE return_gbps``, which
must be at least 57.6.

Latency
-------

The requirement allows at most 30 cycles from the last compressed sector at the
memory return to the first quad at the tile return, without contention. For a
one-sector tile the budget is:

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Step
     - Cycles
   * - Input register, return FIFO, top fill register, partition fill
       register, line-buffer writes of both halves
     - 6
   * - Line-buffer read into the window, fragment counts, first offset
     - 3
   * - Shifter (two stages) and unpack
     - 3
   * - Predictor, deltas, sample select, tile-buffer write of pixel 0
     - 3
   * - Pixels 1 to 3 of the first quad
     - 3
   * - Tile-buffer reads of the quad's four pixels
     - 4
   * - Partition output register, top return register, quad assembly,
       arbiter, output register
     - 4
   * - Total
     - 26

Raster order would add 6 cycles for the second pixel row of the first quad and
miss the limit. The latency run prints the figure as
``FIGURE first_quad_cycles``.

Memory return buffer
--------------------

Beats arrive only against credits. Inside the block a credit takes 6 cycles to
come round, from the credit flop through the input register and the FIFO write
to the cycles that move the beat on toward its fill bus. The fabric may take up
to 4 cycles from a credit to its beat. A loop of 10 cycles at one beat per
cycle needs 10 credits, so the in-order FIFO holds 10 beats.

Each partition has a fill slice behind the FIFO. The slice sends a beat over
the 256-bit fill bus in two cycles, the lower half straight from the FIFO head
or a waiting entry, and the upper half from a 256-bit register. Two more beats
can wait in the slice. A partition's fill bus drains one beat in two cycles
while the FIFO can deliver one per cycle, so a run of beats to one partition
builds a backlog. Without waiting entries the FIFO head would stall on a busy
fill bus, credits would run out and the other fill buses would stand idle.

The waiting entries of all four slices take the FIFO head beat through one
gate, which passes it only in a cycle in which some slice queues a beat and
holds it at zero otherwise. At full load a waiting entry is written in few
cycles, but without the gate the data pins of all eight entries (4,136 flops)
followed the head beat in every cycle: 0.91 mW in run S8, while their clock
pins drew 0.001 mW. The gate is 517 cells, shared by the slices, against
2,068 for a gate in each slice. In run S10 the top's registers draw 0.94 mW
less at full load than in run S9, which had no gate.

Note that full load leaves no headroom. Four partitions need exactly one sector
per cycle, which is the memory return's peak, so a return slot lost at the FIFO
head is never recovered, and each loss eats into the few cycles of data that
the line buffers hold ahead of decode. Full throughput is therefore stated for
a fabric that keeps its returns near request order: every beat leaves the
fabric within 8 positions of its request's place in the request stream. Any
other order is still returned correctly, at a rate that can fall below the
peak.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Beats waiting per fill slice
     - Reorder within 8 (estimate)
     - Uniformly random (estimate)
   * - 1
     - 0.991
     - 0.929
   * - 2
     - 1.000
     - 0.992
   * - 3
     - 1.000
     - 0.9993

These figures are beats per cycle from a queueing model with round-robin
requests from four busy partitions, a 10-cycle credit loop and a fabric that
always has a beat due. Two waiting beats hold the full rate at the stated
order, so the return path holds 10 beats in the FIFO and 2.5 beats in each fill
slice. The workload run measures the rate on the RTL, and the random-mix run
shuffles freely with no rate target.

A header return goes to the metadata cache over one header bus, one header a
cycle. A header beat whose miss entry named k of its sector's headers stays at
the FIFO head for k cycles (at most 4), and lookups wait while a header beat
is queued, so that no request joins an entry after its headers have passed.
The hold never waits on a dispatch or a result, so the fills behind it always
drain.

Line-buffer ring
----------------

The line buffer is a ring of 32 sector slots. A tile's sectors take
consecutive slots, and a slot is freed once its fill has landed and decoding
has moved past both of its rows. Waiting for the fill matters when a header
states more sectors than the tile's fields use: decoding can finish before the
last of them returns, and a slot freed early would be requested again under an
id that is still outstanding. The fetch unit requests the next sector whenever a slot is free
and a descriptor has sectors left to fetch. Decoding reads a sector only once
its slot has been given to the decoding tile and that tile's fill has landed,
because the slot's valid bit can still belong to an earlier tile's late fill.

A sector's round trip is about 55 cycles (estimate). It takes about 9 cycles
from the free slot through the partition boundary and the request arbiter, 40
in the fabric, and 6 from the memory return into the line buffer. At full load
a partition uses one sector every 4 cycles, so about 14 sectors must be in
flight to hide the round trip. The other 18 slots (72 cycles of decoding)
absorb the shuffled return order and waits at the fill bus.

Freeing by sector is what makes this work at full load. If the buffer were
freed by whole tiles in two 16-sector slots, the next tile could be fetched only
when the current one ended. With one tile of 64 cycles still decoding, the 55
cycles of round trip would leave 9 cycles for arbitration and reordering. A
first sector that arrived behind five of its tile's other sectors would then
stall the decoder.

Partition credits
-----------------

Each partition port is registered on both sides of the boundary, so a ready
signal would arrive a cycle late. Flow control across the boundary uses
credits instead. Senders reset their counters to the full count and no initial
pulses are sent.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Credit
     - Count
     - What one credit stands for
   * - ``DISP_CREDITS``
     - 4
     - A free tile descriptor in the partition
   * - ``PREQ_CREDITS``
     - 4
     - A free entry for a sector request in ``mem_req``
   * - ``RET_CREDITS``
     - 8
     - A free pixel entry (two quads) in the partition's ``ret_merge`` slice

The return loop sets the pixel credits. A credit leaves the top's credit flop,
is registered at the partition's pin, and sends a pixel that is registered
twice more before it lands in its quad slot, and the slot is freed only when
its quad is granted. That loop is 8 cycles, so 8 credits sustain one pixel per
cycle only if the partition sends in the cycle that the credit arrives. The
tile buffer therefore reads up to two pixels ahead of its credits into a small
output queue. Note that the loop has no slack: a quad that waits a cycle for
its grant costs its partition a cycle.

Area and outline
----------------

The figures below come from synthesis and the floorplan of the current RTL.
Macro areas are taken from the kit's abstracts.

.. list-table::
   :header-rows: 1
   :widths: 18 26 26 30

   * - Level
     - Cells after synthesis
     - Macros
     - Outline
   * - ``cdec_part``
     - 16,797, and 3,259 um2 in the final layout (run S19)
     - 1,498 um2 (4 x 8.36 x 28.0 um, 2 x 8.36 x 33.6 um)
     - core 8,820 um2, 115.0 x 76.7 um (1.5 to 1), die 117.2 x 78.8 um,
       53.9% used in the final layout of run S19, spares included
   * - ``bingata_cdec`` logic
     - 47,049 (run S19)
     - 3,511 um2 (2 x 16.72 x 84 um, 16.72 x 42 um)
     - die 289.01 x 250.56 um, 72,414 um2 (run S19)

The partition's core is sized from its synthesized area with every flop
counted at its scan flop's size, plus 6% for the clock tree, hold repair and
port buffers that come after placement, at 54% and 1.5 to 1. The core is
rounded to whole rows and sites, so a change of a few cells leaves the
outline as it is. With three decode contexts the partition is 16,797 cells
against the 22,000 that were planned. Two contexts (18,091 cells in a trial
synthesis with another script) already close the gap between tiles, and the
third was kept because the plan sizes ``CONTEXTS`` to the value nearest the
planned count.

The top is larger than the 16,000 cells that were planned because its storage
on the return path is larger. The input register, the 10-beat FIFO and the
four fill slices hold about 9,300 flops, and the return side (8 pixel credits
per partition, the output register and its skid buffer) about 5,200. The
top's synthesized netlist must stay under 48,000 cells, 1.5 times the
32,000 of its limits, which it does.

Layout adds cells for the clock trees, hold and setup repair, port buffers
and the spare groups. ``make added-cells`` counts them by class from the
final netlists, the spares apart. The table gives run S19.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Level
     - After synthesis
     - Final layout
     - Added by layout
   * - ``cdec_part``
     - 16,797
     - 18,275 and 270 spares
     - 463 hold, 88 clock tree, 253 clock gate copies, 371 setup repair,
       319 design rule, 406 other, 270 spares
   * - ``bingata_cdec``
     - 47,049
     - 54,795 and 780 spares
     - 1,235 hold, 1,007 clock tree, 1,011 clock gate copies, 1,962 setup
       repair, 430 scan enable tree, 2,181 design rule, 625 other, 780 spares
   * - Block, four partitions and the top
     - 114,237
     - 127,895 and 1,860 spares
     -

The block is larger than the 104,000 cells of the plan (four partitions of
22,000 and a top of 16,000) because the top holds the return storage
described above. The clock gate copies keep each level's insertion low, as
the clock trees above describe. Most of the top's hold cells pad the inputs
from ``mem_ret`` into the memory return register, each of which needs about
43 ps at FF. The scan chains of both levels follow the
leaves of their clock trees, which keeps the shift paths free of hold cells.
Hold repair pads only the ends that miss its margin: in the partition,
padding the ends that met it too had given 244 more delay cells a copy, most
of them a second or third cell on an input port (run S8 against S9).

The die follows from the partition array and three bands of top logic around
it. Synthesis gives each band's cell area, and cells fill 51% of each band
(run S19):

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Dimension
     - Derivation
     - Size
   * - Array
     - 2 x 117.2 um wide and 2 x 78.8 um high (partition dies), with channels
       of 10.7 um between the columns and 11.9 um between the rows
     - 245 x 170 um
   * - West column
     - the three ``meta_cache`` macros stacked, 218 um with their spacing,
       and 1,931 um2 of west logic beside them
     - 34.56 um
   * - North band
     - the return logic over 247 um, rounded up to the 2.16 um grid
     - 25.9 um
   * - South band
     - 6,032 um2 of request and return
       logic over 247 um, rounded up to the 2.16 um grid
     - 49.68 um
   * - Die
     - core 281.66 x 246.24 um, with edge margins
     - 289.01 x 250.56 um

Floorplan
=========

Top floorplan
-------------

The four partitions sit in a 2 x 2 array in the middle of the die, all in R0,
with channels of at most 12 um between them. The top's logic lies in three
regions, each next to its pins:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Region
     - Contents
   * - North band
     - ``tile_req`` at the west end, ``clear_expand``, ``ret_merge``, and the
       tile request and return pins across the array's width
   * - South band
     - ``mem_req``, ``mem_ret`` with its FIFO and fill queues, and the memory
       pins. Each partition's fill queue sits below that partition's column.
   * - West column
     - ``meta_cache`` and its three SRAMs stacked along the west edge with
       their pins facing east (MY), ``dispatch``, ``cfg_regs``,
       ``jtag_tap``, ``mbist``, ``clock_ctrl``, and the register, test,
       clock and reset pins

Each partition takes fill and sends memory requests on its south edge, returns
pixels on its north edge, and receives dispatches on its west edge. The south
partitions' returns and the north partitions' fill buses run vertically over
the other row on M7. Dispatches to the east partitions run horizontally over
the west ones on the partition's reserved M6 tracks. Partitions route M1 to
M6, and the top routes up to M7. The macros block M1 to M4, so top signals may
cross them on M5 to M7.

Partition floorplan
-------------------

Fill enters at the south, where the four line-buffer macros stand in a row.
The decode pipeline runs north from them, and the two tile-buffer macros stand
at the north edge next to the return pins. The macros have their pins on one
vertical edge on M4, so they are placed at the core edge in R0 or MY, keeping
the M4 pins horizontal and facing the logic. The core's M5 straps stop at
each macro's halo, so every macro is moved by at most half a strap pitch until
the rows that its halo cuts end within 0.26 um of a strap pair on both sides.
A row end 2 um from a strap put a clock buffer over the partition's drop share.
The partition keeps a third of its M6 tracks free, in horizontal bands, and its
abstract shows them as free.

Spare cells
===========

Both levels carry groups of spare cells in their base layers, so that a
functional fix found after the base layers are frozen needs new metal and vias
only. Such fixes are expected in control logic beside the root gates, their
enable flops and the state machines, and the mix and the places of the groups
serve those. Every spare of the current layouts is free.

Mix
---

Every group holds the same 15 cells in one row, 5.616 um wide (104 sites),
named ``spare_gNN_TYPE`` by group and type.

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 50

   * - Type
     - Cell
     - Count
     - Use
   * - ``tie_lo``, ``tie_hi``
     - ``TIELOx1``, ``TIEHIx1`` (RVT)
     - 1 + 1
     - Hold the group's inputs, and give a fix its constants
   * - ``inv_0``, ``inv_1``
     - ``INVx1`` (RVT)
     - 2
     - Polarity of an enable or a request
   * - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
     - ``NAND2xp5``, ``NOR2xp33`` (RVT)
     - 2 + 2
     - Two-input terms. Two of each let one group build an AND or OR with an
       inverted input, or a set-reset pair.
   * - ``aoi21``, ``oai21``
     - ``AOI21xp5``, ``OAI21xp5`` (RVT)
     - 1 + 1
     - A term held by a condition, such as a request kept until its grant
   * - ``xnor2``
     - ``XNOR2xp5`` (RVT)
     - 1
     - A compare or a toggle of a count bit
   * - ``buf_x2``, ``buf_x4``
     - ``BUFx2``, ``BUFx4f`` (RVT)
     - 1 + 1
     - Repeaters for a rewired net. A metal-only fix can't resize a cell, so
       two drives are kept.
   * - ``flop``
     - ``SDFHx1`` (RVT)
     - 1
     - A cycle of delay or a state bit. Synthesis maps the levels'
       registers to ``DFFHQNx1``, which scan turns into this cell.
   * - ``clock_gate``
     - ``ICGx2`` (SLVT)
     - 1
     - An enable on a clock. Every gate of both trees is SLVT, and a gate
       taken into a tree must keep its insertion.

A metal-only fix can't change a threshold either, so the logic spares are
RVT, like most of the levels' logic, and leak least. Each input is tied to the
value that leaves the cell's off transistors in series, where they leak least:
the inputs of ``NOR2`` and ``AOI21`` are held high, and every other input low.

Size and places
---------------

The groups make about 1.5% of each level's placed cells, enough for a fix of
about ten gates and a flop in each control region, while the area that they
take from placement (1.52 um2 a group) stays under 0.4% of each core.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 14 22

   * - Level
     - Groups
     - Spare cells
     - Share of placed cells
     - Distance limit, all / 95%
   * - ``cdec_part``
     - 15 on a 5 x 3 lattice over the core, 3 at ``part_clock``,
       ``part_fetch`` and ``part_ctx``
     - 270
     - 1.46% of 18,545 (run S19)
     - 30 / 22 um
   * - ``bingata_cdec``
     - 45 on lattices over the bands and channels, 7 by the control of
       ``clock_ctrl``, ``dispatch``, ``mem_req``, ``mem_ret``, ``ret_merge``
       and ``meta_cache``
     - 780
     - 1.40% of 55,575 (run S19)
     - 35 / 26 um

A lattice point stands at the middle of each cell of an even grid over its
region. The top's regions are the south band (9 x 2), the north band (9 x 1),
the west column (1 x 6), the channel between the partition rows (8 x 1) and
the one between the columns (1 x 4). The control groups stand where run S10
placed the root gates of ``clock_ctrl`` and the state registers of the named
units (the flow's settings give each point). The placement puts each group in
the row nearest its point, on the nearest free sites.

Every register and every root gate of a level must lie within the distance
limit of the centre of a complete group, measured in x plus y, and 95% of the
registers within the second figure. On a lattice the farthest point of a cell
lies half a pitch away in each direction: 11.5 + 12.8 um in the partition and
16.4 + 14.1 um in the top's west column, the widest cell. The limits add about
5 um for groups moved off macros and for registers at the region edges.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Distance to the nearest complete group (run S19)
     - Limit
     - ``cdec_part``
     - ``bingata_cdec``
   * - Registers, farthest
     - 30 / 35 um
     - 25.9 um
     - 28.9 um
   * - Registers, 95%
     - 22 / 26 um
     - 18.7 um
     - 22.9 um
   * - Root gates, farthest
     - 30 / 35 um
     - 5.9 um
     - 25.2 um

A group with a spare in use no longer counts as complete.

Tie-off and the spare flops
---------------------------

Each group's ``tie_lo`` and ``tie_hi`` drive nets of their own
(``spare_gNN_lo``, ``spare_gNN_hi``) that reach only the group's spare inputs.
No spare input sits on a supply rail, so a fix cuts and adds only metal and
vias. Every spare output is left unconnected.

The spare flop is the one exception to the ties. Its ``D``, ``SE`` and ``SI``
are held low, but its ``CLK`` sits on a clock leaf, because a register whose
clock pin is tied is unclocked, and the timing sign-off refuses an unclocked
register. The flop is taken off the clock while the tree is built and then
hung on the leaf net of its nearest register, so it moves no branch of the
tree and stands behind the same gate as its neighbours. Its clock pin is its
cost, and the power breakdown gives the spares' power, the flops' clock pins
included, as a class of its own. The gated share
counts the levels' own flops only, since a spare holds no state, and the spare
flops sit behind gates in any case. The spare flops are on no scan chain, and
the chains keep their counts and lengths. A fix that takes a spare flop into
use leaves it off the chains, unless the fix also stitches it in. The spare
clock gate has ``CLK``, ``ENA`` and ``SE`` tied low and is on no tree.

In the flow
-----------

The placement stage of each level creates the groups before global placement,
from the flow's settings, as fixed instances with don't-touch cells and tie
nets, so that the rest is placed around them and a clean rebuild gives the
same base. Every later stage checks that each spare still stands with its
cell, its fixed status, its ties and its open outputs, and stops otherwise.
Repairs, sizing, buffering and the removal of unread buffers leave them
alone, and the repairs report the held tie nets as left as they are. ``make added-cells``, the flow's
figures, the design targets and the power breakdown count the spares apart
from the hold, setup-repair and design-rule cells. ``make spare-report`` checks
the groups, their ties and the distance limits in each level's final layout,
and ``make spare-report-test`` shows it failing on a spare output tied into a
net and on a spare input moved off its tie.

Base layers
-----------

A metal-only ECO may change the routing and via layers from the lowest layer
that the flow routes on, upward: V1, M2, V2 and so on up to M9 and V9, with
their pin and label shapes, and the M1 landing pads inside the router's V1
vias. Every other layer is a base layer and must not change: the wells, fins,
active, gate and gate cut, the select and threshold layers, LIG, LISD, V0, M1
outside the router's vias, and the cell boundaries, cell interiors included.

``make base-layers`` writes a digest of each level's GDS on the base layers,
one line a layer. The digest sums a value of every shape over the flattened
layout, so it does not depend on the order of shapes and cells or on cell
names. The digests of the current layouts are committed in ``eco/base/``
with the generator's name and the run (P21 for the partition, S18 for the
top). ``make base-layers-compare`` compares the GDS of each level in the
build with them, so it shows that a clean rebuild gives the same base layers,
and a later metal-only ECO is compared with them in the same way. ``make
base-layers-test`` shows the comparison passing on a partition rewritten in
another order and on one with an added V1 via,
and failing on one inverter moved by a site, on one inverter swapped for the
next drive, and on a register file moved by a site.

Patches
-------

The current layouts of both levels are full runs of the repaired RTL through
the normal flow, which ``make cdec_part bingata_cdec`` builds into
``build/cdec_part`` and ``build/bingata_cdec``. No patch is applied to them,
and ``make -j2 signoff`` runs the release flow without a patch stage. The
tree keeps a patch stage for a functional fix after the base layers are
frozen. Release 1.4 was made with it, and its release notes give that patch.
The stage's files (``flow/cdec_part/patch.mk``, ``patch.list``,
``patch.tcl`` and ``patch_paths.tcl``, ``flow/bingata_cdec/patch.mk`` with
``make frozen-top``, ``flow/lib/patch.tcl`` and ``eco/base/rtl``) are not
included by the build or run by CI. They run in a checkout of commit
0aa371f, where ``make cdec_part bingata_cdec`` builds release 1.3's layouts
as the base and ``make cdec_part-patch bingata_cdec-patch`` builds the
patched release on them into ``build/patch``. A fix on the current layouts
would take the same steps, with the current layouts as its base and
``eco/base/`` as the digests it must match.

The RTL is fixed and synthesized again, and the changed registers' fan-in
cones, compared with the base netlist's, give the gates to add. These are
mapped onto the spares of the nearest group and written as a list,
one edit a line with its reason, in ``flow/LEVEL/patch.list``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edit
     - Meaning
   * - ``use SPARE ROLE``
     - The spare is taken into use and keeps its name. ROLE says what it now
       does.
   * - ``connect INSTANCE/PIN NET``
     - The pin leaves its net, a tie net included, and joins NET, which is
       made if it is new.

The patch stage reads the level's final database from the base build,
applies the list, takes the wires off every net whose pins changed, and
routes those nets alone, in the global and the detailed router's incremental
modes. It stops on any cell added, removed, moved or resized, on a spare
connected off its tie that the list does not name, on any router violation
or wiring fault, and on a signal wire in the reserved M6 bands or over the M5
pin columns. A further stage reports the worst setup and hold slack through
every net of the patch, in every mode at both corners.

Where only the partition is patched, the top is not built again. Its
database, netlists, parasitics and stage reports are copied, after a check
that the patched partition's abstract equals the base's, and its timing,
timing views and GDS are made again on the patched partition's views and
layout.

Sign-off of a patch compares the patched netlist with the synthesis of the
fixed RTL and with the RTL. A ``[frozen]`` table compares each level with its
base DEF: ports, pins, pin order, outline, placement, base layers and the
clock tree, and the netlist as well at a top that is not patched. The DEF
stands in for the database because the sign-off command's database reader
refuses the router's newer schema. The command refuses a start whose content
equals the final layout, which an unpatched top's must, so ``make
frozen-top`` compares the top's final DEF with its start byte for byte
instead. ``make base-layers-compare`` holds the patched GDS of both levels to
the base digests, and the spare report fails on a used spare that the list
does not name.

Power
=====

Grid and IR drop
----------------

Bumps sit on a 50 um grid over the whole die, alternating VDD and VSS, so each
rail's bumps are 100 um apart along a row. M8 and M9 form a full mesh with
several straps of each net per 50 um, and feed M7, which reaches each
partition's M6 straps. The partition grid is M1 rails with M2, M5 and M6
straps, and its supply pins are its M6 straps. Sign-off feeds the top at each
bump's footprint.

The static drop must stay within 3% at 1.25 times full-load power, which is
2.4% at full load. The drops of the two levels add, so the limit is split:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Share at full load
     - At 1.25 x full load
   * - ``bingata_cdec`` (bumps to the partition's M6 pins)
     - 2.0%
     - 2.5%
   * - ``cdec_part`` (M6 pins to the cells)
     - 0.4%
     - 0.5%
   * - Together
     - 2.4%
     - 3.0%

For IR each SRAM adds 1.2 mW (64x64), 1.5 mW (128x64), 3.0 mW (256x128) and
2.2 mW (256x64). A partition's SRAMs alone draw 7.8 mW. The top's IR run draws
each partition's measured full-load power, cells and SRAMs together, as
``cdec_part`` macro power at its M6 supply pins. The run fails if that figure
is missing, because without it the top would pass with most of its load absent.
``make macro_power`` writes the figure from the partition's latest sign-off
report, as its cells' full-load power plus 7.8 mW for its register files
(9.930 mW of cells and 17.730 mW in all in run S19), and refuses a report
that did not judge the current partition GDS. The own check ``ir_drop`` adds
the top's drop at each partition copy to the partition's own worst drop,
scales the sum to 1.25 times full load and holds each rail to 3%. In run S19
it gives 1.96% on VDD and 1.95% on VSS.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Full-load power
     - Estimate
   * - One partition: 7.8 mW SRAMs, about 10 mW cells
     - about 18 mW
   * - Top: 8.2 mW SRAMs, about 13 mW cells
     - about 21 mW
   * - Block
     - about 93 mW, 1.4 W/mm2

The top's sign-off measures 117.9 mW at TT on the workload (run S19), with
each partition copy counted at its own 17.730 mW, and the power table gives
each level's share on the three workloads.

Full-load power
---------------

The power table counts each level's cells over the full-load window at TT on
sign-off's parasitics, and each SRAM and register file at the figure above
while one of its enables is asserted. ``make power_breakdown`` splits the
cells' figure by class, by unit and by clock gate. At full load the block
draws 107.56 mW in run S19, of which 39.40 mW are the SRAMs and register
files and 0.069 mW the spare cells.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Cells at full load, run S19 (mW)
     - Top
     - One partition
     - Target
   * - Clock tree, root gates, inferred gates and their copies
     - 10.97
     - 2.28
     -
   * - Register clock pins
     - 3.79
     - 2.16
     -
   * - Registers otherwise, logic and repair cells
     - 15.36
     - 4.86
     -
   * - Spare cells, their flops' clock pins included
     - 0.02
     - 0.01
     -
   * - All cells
     - 30.14
     - 9.31 (``u_part0``)
     - 1.2: top at most 29.0, each partition no higher than in run S5

A register's clock pins are its power with every other pin held. The top's
tree switches in every cycle above the gates, which is why its buffers are
small at the leaves and its gate copies clock up to 24 flops each. The top's
512-bit beat, output and pixel registers are written in every cycle at full
load; its entry, slot and fill registers only when written. The return skid
register is loaded only when the output register can't take a beat, so it
stays idle while the return flows. Release 1.2's targets of 105.0 mW for the
block and 29.0 mW for the top's cells, and release 1.3's bound of 106.57 mW
(run S10's 106.51 mW and the spares' 0.06 mW), were missed in runs S12, S15,
S16 and S19, whose power tables give 107.15, 107.15, 107.01 and 107.56 mW for
the block and 29.83, 29.83, 29.61 and 30.14 mW for the top's cells. In run
S19 ``u_part1`` and ``u_part2`` (9.62 and 9.73 mW) also draw more than in
run S5, so the partition target is missed too. The top's cells move by
up to 1.7 mW between layouts that differ only in the partition's views,
through the wire and buffers of the top's clock
tree (runs T23, T26 and T28 against T29, and T31 to T37).

Clock gating
------------

Each partition has one root clock gate behind its ``clk`` pin. The top has a
root gate on each unit, including the per-partition slices of ``mem_ret`` and
``ret_merge``. The top does not gate the partitions' clocks. A root gate's
enable comes straight from a flop next to the gate, because the gate sees the
clock ahead of the tree and the enable path is short by the insertion delay.

The enable flop takes its unit's request at every edge of the ungated clock,
so a gate closes one cycle after its unit goes idle. It passes the first edge
after the request falls and stops every later edge until the request rises
again. While the synchronized ``rst_n`` is asserted every enable flop is set.
Otherwise the request is high in each cycle in which one of the conditions
below holds.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Gate
     - Request
   * - ``meta_cache``
     - A request waits in ``tile_req``, a lookup, fill or sweep is in progress
       or pending, a miss entry is open, a result waits, or a BIST run is
       active
   * - ``dispatch``
     - A compressed or raw result waits, a partition port register holds a
       dispatch, a credit pulse is in flight, or a partition has not returned
       all of its dispatch credits
   * - ``clear_expand``
     - A clear result waits, or beats of a clear tile are being sent
   * - ``mem_req``
     - A sector request or credit pulse is in a port register or a queue, the
       skid buffer or the output register holds a request, a request was
       offered in the previous cycle, a header miss waits, or a partition
       holds a dispatch credit (it may still request sectors of that tile)
   * - ``mem_ret``
     - A beat is in the input register or the FIFO, credits are owed or a
       credit is being sent, the initial credits are due, a memory request is
       outstanding, or a request is at ``mem_req`` or was offered in the
       previous cycle
   * - Fill slice of partition p
     - A beat for partition p is in the input register, the FIFO or the
       slice, or the slice is sending a half on the fill bus
   * - ``ret_merge``
     - The output register or the skid buffer holds a beat, the last beat of
       a tile was offered in the previous cycle, a complete quad or a clear
       beat waits, or the last pixel of a quad is arriving
   * - Pixel slice of partition p
     - Pixels or quads of partition p are held, return credits are owed or
       being sent, or partition p holds a tile
   * - ``mbist``
     - A BIST run, its start or its invalidation sweep is pending or in
       progress
   * - Partition (``part_clock``)
     - A unit of the partition is busy, a port register holds a transfer, or
       ``disp_valid``, ``preq_credit``, ``ret_credit`` or ``mbist_start`` is
       high at the pins

A unit whose gate is closed takes an arriving input one cycle later than an
open unit would, because its enable must see the request first. At the top
the enable (``clock_on``) also qualifies each unit's ready and issue signals,
so a unit acts only at edges that its gate passes. The partition captures
every pin that can arrive while it sleeps in its always-on flops. The pin
opens the gate for the edge at which the gated logic takes the capture
register, and the capture register holds it open for the edge after that,
by which time the unit that the transfer made busy has raised ``busy``. A
partition therefore takes a transfer at the same edges whether its gate was
open or closed, and its wake costs no cycle at the ports.

For this the enable of ``part_clock`` takes the four capture registers as
well as the pins and ``busy``. A unit that a captured transfer makes busy
raises its busy signal at the edge that takes the transfer, which is too late
for that edge's enable. Without the capture registers the next edge would be
stopped and the unit would lose a cycle. Releases up to 1.3 had this fault,
and release 1.4 mended it with a patch on spare cells (see Patches). The
table gives, for each pin that ``part_clock`` captures on the ungated clock,
what would happen without its capture register in the enable.

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 54

   * - Pin
     - Capture register
     - Edge lost without it
     - Effect without it
   * - ``disp_valid``
     - ``dispatch_valid``
     - yes
     - ``part_fetch`` takes the dispatch at the first gated edge and raises
       ``busy`` there, so the next edge is stopped and the first sector
       request leaves one cycle later than from an open partition.
   * - ``mbist_start``
     - ``bist_start``
     - yes
     - ``part_mbist`` sets ``running`` at the first gated edge, so the next
       edge is stopped and the first March step comes one cycle late. A BIST
       run is seen only through the TAP, and its length has no bound there.
   * - ``preq_credit``
     - ``request_credit``
     - no
     - ``part_fetch`` counts the credit at the first gated edge. A request
       that waits for a credit keeps ``busy`` high, so no work waits for the
       next edge.
   * - ``ret_credit``
     - ``return_credit``
     - no
     - ``part_tile_buf`` counts the credit at the first gated edge, and a
       word that waits for a credit keeps ``busy`` high.

The capture registers cost one more open edge for each credit pulse that
reaches an otherwise idle partition, since the capture register holds the
gate open for the edge after the one that counts it. A dispatch or a BIST
start needs that edge anyway. An idle block receives no transfer, so idle
power does not change. In the one-partition run the credits of the busy
partition arrive while it is busy, apart from the few that return after its
last request and its last pixel.

A single request into an idle block shows these costs at the ports. The
figures below count ``clk`` cycles between the edges at which the two
transfers take place, with ``mem_req_ready`` and ``tile_ret_ready`` held
high. They hold for a request
that transfers after the last return beat of every earlier tile while no
memory request is outstanding, because every gate on its path has closed by
the time the request reaches it.

.. list-table::
   :header-rows: 1
   :widths: 34 28 10 28

   * - From
     - To
     - Cycles
     - Wake included
   * - Tile request whose header misses
     - Header fetch at ``mem_req``
     - 8
     - ``meta_cache`` 1, ``mem_req`` 1
   * - Tile request whose header hits, compressed or raw tile
     - First sector request at ``mem_req``
     - 14
     - ``meta_cache`` 1, ``dispatch`` 1
   * - Header beat at ``mem_ret``, compressed or raw tile
     - First sector request at ``mem_req``
     - 14
     - ``dispatch`` 1
   * - Tile request whose header hits, clear tile
     - First beat at ``tile_ret``
     - 10
     - ``meta_cache`` 1, ``clear_expand`` 1, ``ret_merge`` 1
   * - Header beat at ``mem_ret``, clear tile
     - First beat at ``tile_ret``
     - 10
     - ``clear_expand`` 1, ``ret_merge`` 1

A gate of ``meta_cache``, ``dispatch``, ``clear_expand``, ``mem_req`` or
``ret_merge`` that stays open after its unit is idle shortens one of these
figures by a cycle. The idle_wake and idle_power runs time every such request
against them, so the bench fails on one of these gates that closes later than
stated here. The gates of
``mem_ret``, of the fill and pixel slices and of the partitions open ahead of
their work, so a wake costs no cycle at the ports, and the ``mbist`` gate is
seen only through the TAP. The bench cannot see whether these five kinds of
gate close. An open gate costs only idle power, which the power ratio check
measures.

A transfer is never presented to flops whose clock may be stopped. Either the
capture register is always on, or the receiver's ready comes from an always-on
flop and rises only once its gate is open. The ``mem_ret`` slices stay open
while any request they serve is outstanding. The ``cfg_clk`` registers have
no root gate. They are written through load enables, which synthesis turns into
clock gates, so ``cfg_rst_n`` always sees edges and reads need no wake-up. A root gate closes only after the SRAM
enables behind it are low, and all SRAM enables are zero in idle and in an
idle partition.

The always-on flops are ``tile_req``, the transfer flops, the wake logic, the
reset synchronizers and the TAP, about 300 in all (estimate). That is under 2%
of the top's flops alone, well within the 5% that the gating target leaves.

Power targets
-------------

Power ratios compare standard-cell power, from final-netlist activity, between
the workload run (full load), the idle_power run and the one_partition run.
SRAM power is left out of the ratios.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Target
     - Limit
     - Estimate
   * - Idle power, share of full load
     - at most 15%
     - mostly leakage
   * - One partition busy, share of full load
     - at most 40%
     - about 35%
   * - SLVT cells, share of all cells
     - at most 32%
     -
   * - Flops behind a clock gate
     - at least 95%
     - over 98%

The one-partition estimate counts the busy partition (19% of full-load cell
power), a quarter of the top's data path (about 7%), and the idle floor of
the three other partitions (at most about 9%). Idle power is mostly leakage,
and SLVT cells leak the most, so SLVT should be kept to the critical paths.

Verification
============

The testbench is self-checking and compares each returned beat with the
reference model's expected tiles. You select a run with the plusarg
``+test=NAME``, and each run ends with ``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - workload
     - All four partitions decoding maximum-width tiles (tiles 512 to 767), with
       headers warmed and the return never stalled. Prints
       ``FIGURE return_gbps`` over a steady-state window and gives the
       full-load activity.
   * - latency
     - One-sector tiles without contention. Prints
       ``FIGURE first_quad_cycles`` and the gap between tiles in one
       partition.
   * - random_mix
     - Hits, misses, clear, raw and compressed tiles of all lengths, random
       ``tile_ret_ready`` and ``mem_req_ready``, and clear-color and
       ``HEADER_BASE`` writes between phases.
   * - set_conflict
     - Two and three misses to one set from different header sectors (tiles
       5, 261, 517 and 773), returned in all orders. Checks at most one
       header fetch per request.
   * - reset_core
     - ``rst_n`` alone in mid-traffic with one partition idle and one
       decoding, and with a register write in flight as it falls, then clear
       and compressed requests in the first cycle that ``tile_req_ready``
       allows.
   * - reset_cfg
     - ``cfg_rst_n`` alone in mid-traffic, with register writes around it,
       and ``trst_n`` alone, each followed by an access in the first cycle
       after release.
   * - idle_wake
     - Single requests after long idle spells, to an idle top and to each
       idle partition, each timed against the wake figures under Clock
       gating.
   * - mbist_tap
     - IDCODE read through the TAP, and a BIST run started and its status
       read, also with ``tck`` stopped after the Update-DR of the start and
       with a capture right after it. Captures 3 to 12 ``tck`` edges after
       the end of a run, and the first capture once ``tck`` runs again after
       a run with it stopped, must read running or done.
   * - one_partition
     - ``PART_ENABLE`` = 0001 with maximum-width tiles, for the one-partition
       power ratio.
   * - idle_power
     - The block idle after configuration, for the idle power ratio. After
       the window a header hit, and a miss after ``INVALIDATE``, are timed
       against the wake figures.
   * - late_fill
     - Tiles back to back to one partition, the first stating more sectors
       than its fields reach, with those sectors returned late, so that a
       later tile's sector is due for a ring slot that still waits. Every
       stated sector must be requested exactly once and every tile decode
       from its own sectors. The run ends with misses to 20 header sectors
       held in the fabric, of which exactly 16 must be fetched together
       before lookups wait.

The bench also asserts that no handshake completes while its domain is in
reset, that no control output is unknown after reset, and the protocol rules
of the interface specification.

Mutants that change no output
-----------------------------

Eight mutants of the sign-off command's draws survive the bench: 7, 14, 97,
103 and 105 in the partition, and 25, 104 and 107 at the top.
Mutants 14 and 103 hold a partition's gate open, and 25 a partition's pixel
gate. None of them changes an output under any input sequence that the
interface allows, but the command's proof did not decide them, so they stay
counted as survivors. The reasons follow from the RTL, and no run of the
bench is meant to catch them.

.. list-table::
   :header-rows: 1
   :widths: 12 33 55

   * - Mutant
     - Change
     - Why no output changes
   * - 7, partition
     - ``u_expand.pixel_index`` loads ``fragment_index`` in every cycle
       instead of only when ``fragment_valid`` is high
     - ``pixel_index`` goes only to the write address of the tile-buffer
       register files. A register file uses that address only while its
       ``macro_write`` is high, which in function mode is ``pixel_valid``.
       ``pixel_valid`` is high only after an edge at which ``fragment_valid``
       was high, and at that edge both designs load the same value. In BIST
       mode the address is ``bist_address``.
   * - 14, partition
     - The test enable of the partition's root gate is stuck high, so the
       gate passes every edge
     - Every unit of the partition holds its state while it is idle, and
       acts only on a transfer or on its own busy state. A transfer is taken
       at the same edges with the gate open or closed (see Clock gating), so
       the extra edges change no register that reaches an output. In reset
       the synchronized reset is asserted at once, so an extra edge there
       only applies the reset.
   * - 97, partition
     - ``u_mbist.tile_write`` stays high in the last March element (up r0)
     - The extra writes store ``bist_data``, which is 0 in that element, into
       tile-buffer words that the element before (down r1 w0) left at 0. The
       contents, the data read back and the fail flags are unchanged.
   * - 105, partition
     - ``u_extract.coarse_valid`` loses its synchronous reset
     - ``coarse_valid`` takes ``select_valid``, which keeps its reset. Reset
       opens the partition's gate from its second edge, so ``select_valid``
       is 0 from the second edge of the synchronized reset and
       ``coarse_valid`` from the third. ``rst_n`` is low for at least 8
       cycles, so both designs leave reset in the same state. Inside reset
       ``coarse_valid`` reaches only ``field_valid``, which is held in reset,
       the gate enable, which reset already sets, and data registers that are
       read only while ``field_valid`` is high.
   * - 103, partition
     - ``field_valid`` is stuck high in ``u_extract.busy``, so the
       partition's request never falls and its gate stays open
     - The same as for 14: the gate only passes edges at which every unit
       holds its state. ``busy`` reaches nothing but the gate's enable.
   * - 25, top
     - Bit 2 of the sum ``part_tiles[p] + dispatched[p]`` in
       ``u_clock_ctrl`` is stuck at 1, so a partition's tile count never
       falls to 0 and ``part_active`` stays high
     - ``part_active`` reaches nothing but the request of the partition's
       pixel gate, whose clock drives only that partition's registers in
       ``u_ret_merge``, so the mutant only adds edges. The gate is closed
       only while ``part_busy`` is low (no pixel held, no full quad, no
       credit owed or leaving) and the partition holds no tile, so no
       ``ret_valid`` comes. At such an edge every one of those registers
       keeps its value: ``pixel_valid`` takes the low ``ret_valid``, the
       quad slots and pointers move only on a held pixel or a granted quad,
       and the credit count stays at 0.
   * - 104, top
     - The condition ``compare_miss && !merge_any`` that clears an entry's
       returned flag as the entry is taken is inverted in
       ``u_meta_cache``, so the flag of the first free entry is cleared in
       every other cycle instead
     - An entry is taken only in a COMPARE cycle, which always follows an
       IDLE cycle that issued the lookup, with the clock on. Between the two
       no entry is taken or freed, so the first free entry is the same one,
       and the mutant clears its flag at the IDLE cycle's edge. A flag is set
       only for an entry whose header returns, which is never a free one, so
       the entry is taken with its flag clear in both designs. Clearing the
       flag of a free entry in other cycles changes nothing that a free
       entry drives.
   * - 107, top
     - The function-mode write enable of line-buffer register file 1 in
       ``u_part2`` is stuck high
     - The register file rewrites the row named by ``fill_slot_q`` and
       ``fill_half_q`` with ``fill_data_q`` in every cycle, which is the last
       fill it took, so the row already holds that data. Between fills only
       a BIST run writes the line buffer, and the interface allows a run only
       in an idle block with no memory return outstanding. No sector is valid
       after the run, and decoding reads a row only once a new fill of its
       sector has landed, which writes the row again.

The project's own checks cover what the sign-off command does not measure:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - What it covers
   * - four_state_reset
     - Four-state simulation of the netlist from reset, with no control
       output unknown after reset
   * - scan_shift
     - Shift simulation through all chains of the final netlist
   * - power_ratio
     - Idle and one-partition ratios, SRAM enables in idle, SLVT share and
       gated flop share
   * - floorplan_check
     - Partition utilization and aspect, top channel widths, keep-outs, pin
       sides, macro orientation, chains and routing layers
   * - tap_status
     - The TAP's BIST status crossing at core clock periods faster and
       slower than ``tck``. The held fail bits are settled at ``tck`` for
       two edges before done rises there and show only with done, and
       every ``tck`` edge from a start that the core has taken until done
       shows reads running or done.

Sign-off covers timing in all modes at both corners, equivalence, clock
crossings, the power grid, static IR drop and the layout checks at each level.

RTL freeze
==========

The RTL is frozen at commit 9a7427f, with coverage of 90% of lines and
branches reached by the bench and mutants within their bars at both levels.
The outlines that the utilization targets give at that commit are a partition
core of 115.0 x 76.7 um (die 117.2 x 78.8 um) and a top die of
287.3 x 250.6 um. From here on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message.
