=======================
bingata-cdec interface
=======================

``bingata_cdec`` sits between the color cache on its north edge and the memory
fabric on its south edge. Software configures it through a register port on
its own clock, and test access goes through a JTAG TAP and scan ports, all on
the west edge. Each port is registered next to its pin, and no logic sits
between a pin and its flop except where a ready input drives the load enable
of its output register.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 11 55

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1111 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, held for at least 8 ``clk`` cycles
   * - ``tile_req_valid``
     - in
     - 1
     - ``clk``
     - Tile request valid
   * - ``tile_req_ready``
     - out
     - 1
     - ``clk``
     - Request accepted, from a flop
   * - ``tile_req_data``
     - in
     - 64
     - ``clk``
     - [31:0] tile index, [47:32] request tag, [63:48] reserved and ignored
   * - ``tile_ret_valid``
     - out
     - 1
     - ``clk``
     - Return beat valid
   * - ``tile_ret_ready``
     - in
     - 1
     - ``clk``
     - Color cache takes the beat. Drives the output register's load enable.
   * - ``tile_ret_data``
     - out
     - 512
     - ``clk``
     - One quad. Pixel p of the quad at [128*p +: 128], sample s at
       [32*s +: 32] within the pixel
   * - ``tile_ret_tag``
     - out
     - 16
     - ``clk``
     - Request tag of the tile
   * - ``tile_ret_quad``
     - out
     - 4
     - ``clk``
     - Quad index, 0 to 15
   * - ``mem_req_valid``
     - out
     - 1
     - ``clk``
     - Sector request valid
   * - ``mem_req_ready``
     - in
     - 1
     - ``clk``
     - Fabric takes the request. Drives the output register's load enable.
   * - ``mem_req_addr``
     - out
     - 32
     - ``clk``
     - Sector address (units of 512 bits)
   * - ``mem_req_id``
     - out
     - 8
     - ``clk``
     - Destination of the returned beat (see below)
   * - ``mem_ret_valid``
     - in
     - 1
     - ``clk``
     - One return beat, sent only against a credit
   * - ``mem_ret_data``
     - in
     - 512
     - ``clk``
     - Sector data
   * - ``mem_ret_id``
     - in
     - 8
     - ``clk``
     - The id of the request that the beat answers
   * - ``mem_ret_credit``
     - out
     - 1
     - ``clk``
     - One credit in each cycle that it is high
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, 5 ns
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - Access request, four-phase
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - Access acknowledge
   * - ``cfg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 6
     - ``cfg_clk``
     - Word address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1
     - ``tck``
     - IEEE 1149.1 TAP inputs, ``trst_n`` active low
   * - ``tdo``
     - out
     - 1
     - ``tck``
     - TAP output, changes on the falling edge of ``tck``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift mode, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_in``
     - in
     - 17
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 17
     -
     - Scan chain outputs, tied low in RTL and stitched by the flow

Port timing
-----------

Delays are given outside the block, relative to the launching or capturing
clock edge. Inputs are driven by a ``BUFx4`` class driver, and the minimum
delay of all ports is 0.

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 18 16

   * - Interface
     - Ports
     - Input delay
     - Output delay
     - Load
   * - Tile request and return
     - ``tile_*``
     - 450 ps
     - 500 ps
     - 4 fF
   * - Memory request and return
     - ``mem_*``
     - 610 ps
     - 555 ps
     - 10 fF
   * - Register port
     - ``cfg_*``
     - 2.0 ns
     - 2.0 ns
     - 10 fF
   * - TAP
     - ``tms``, ``tdi``, ``tdo``
     - 2.0 ns after the falling edge
     - 2.0 ns
     - 10 fF
   * - Scan, shift mode only
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 4.0 ns
     - 4.0 ns
     - 10 fF

After 30 ps of setup uncertainty, ``tile_ret_ready`` has about 630 ps inside
the block to reach the load enable of about 530 output flops, and
``mem_req_ready`` about 470 ps to reach about 60. Each reset reaches only its
synchronizer, and ``test_mode`` and ``scan_en`` are held constant in each
mode.

Tile requests and returns
=========================

A tile request transfers in a cycle where ``tile_req_valid`` and
``tile_req_ready`` are both high. The color cache need not hold a request that
has not transferred. The block returns each tile as 16 beats, one per quad,
with the request's tag on ``tile_ret_tag`` and the quad index on
``tile_ret_quad``. The pixel and quad order is given under Tile format in the
specification.

A beat transfers in a cycle where ``tile_ret_valid`` and ``tile_ret_ready``
are both high. Once ``tile_ret_valid`` is high, it stays high and
``tile_ret_data``, ``tile_ret_tag`` and ``tile_ret_quad`` stay unchanged until
the beat transfers. The only exception is ``rst_n``. With ``tile_ret_ready``
held high the block can return one beat per cycle.

Each tile's quads come out in order 0 to 15. Quads of different tiles may
interleave, and tiles may finish in any order. The block only returns the tag
with its tile, so requests in flight may carry the same tag. A clear tile, for example, can
overtake a compressed tile requested before it.

Memory requests and returns
===========================

A request transfers in a cycle where ``mem_req_valid`` and ``mem_req_ready``
are both high. Once ``mem_req_valid`` is high, it stays high and
``mem_req_addr`` and ``mem_req_id`` stay unchanged until the request
transfers, except at ``rst_n``. The block issues at most one request per cycle
and can sustain one per cycle. Addresses are 32-bit sector addresses and
wrap around.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``mem_req_id``
     - Destination
   * - [7] = 1
     - Header fill. [3:0] is the miss-table entry, and [6:4] is 0.
   * - [7] = 0
     - Payload sector. [6:5] is the partition, and [4:0] the line-buffer
       sector slot.

No two outstanding requests carry the same id. The fabric answers each
request with one beat of ``mem_ret_data``, carrying the request's id on
``mem_ret_id``. Returns may come in any order. The block has no ready on the
return and takes a beat in each cycle that ``mem_ret_valid`` is high.

The fabric may send a beat only against a credit it holds. Each cycle with
``mem_ret_credit`` high gives it one credit, and each beat uses one. The block
grants 10 credits in all. They are pulsed after each ``rst_n`` release, at most
one per cycle, and each later credit returns one freed buffer entry. Any
credit-to-beat latency is correct, but full throughput needs the fabric to
send a beat within 4 cycles of receiving its credit, and to return each beat
within 8 positions of its request's place in the request stream. Returns
further out of order are correct, at a rate that can fall below the peak. At ``rst_n`` the fabric
clears its credit count and drops all outstanding returns, and it
sends no beat until it has been granted credits again.

Register port
=============

Handshake
---------

A register access is a four-phase handshake on ``cfg_clk``. All signals
are sampled and launched on the rising edge.

1. Software raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and
   ``cfg_wdata`` stable. These must stay stable until ``cfg_ack`` is seen
   high.
2. The block raises ``cfg_ack``, no earlier than the edge after ``cfg_req``
   is first sampled high. After a read, ``cfg_rdata`` is valid from that edge
   and holds while ``cfg_ack`` is high.
3. Software lowers ``cfg_req``.
4. The block lowers ``cfg_ack`` within 4 cycles of sampling ``cfg_req`` low.
   The next request may start once ``cfg_ack`` is seen low.

A read is acknowledged within 8 ``cfg_clk`` cycles. A write is acknowledged
only after the core has applied it. Outside the core's reset and its sweeps
this takes at most 32 ``cfg_clk`` cycles. A write that starts an invalidation
is acknowledged once the sweep is done. A write changes only its own register
in the core. The register port sees the core in reset from the first
``cfg_clk`` edge after ``rst_n`` falls until the second ``cfg_clk`` edge after
the core's reset synchronizer releases. A write that starts in that time is
acknowledged one cycle later than a read, without waiting for the core,
because the core takes the whole register image after its reset. A write
whose request is in flight when ``rst_n`` falls is acknowledged within 5
``cfg_clk`` cycles of the fall. Writes to unused addresses and to ``STATUS``
are ignored and acknowledged as fast as a read.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 14 26 10 16 34

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x000000F0
     - Invalidate command and partition enables
   * - 0x01
     - ``HEADER_BASE``
     - RW
     - 0x00000000
     - Sector address of the header table. A write invalidates the metadata
       cache.
   * - 0x02
     - ``STATUS``
     - RO
     -
     - Reset sequence, idle and invalidation status
   * - 0x10 to 0x1F
     - ``CLEAR_COLOR0`` to ``CLEAR_COLOR15``
     - RW
     - 0x00000000
     - RGBA8 clear color, R at [7:0], G at [15:8], B at [23:16], A at [31:24]

Other addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - ``CONTROL`` bits
     - Name
     - Function
   * - [0]
     - ``INVALIDATE``
     - Writing 1 invalidates the metadata cache. Reads 0.
   * - [3:1]
     -
     - Reserved, read 0
   * - [7:4]
     - ``PART_ENABLE``
     - Partition p is used for dispatch when bit 4+p is 1. A mask of 0 is
       handled as 0xF.
   * - [31:8]
     -
     - Reserved, read 0

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - ``STATUS`` bits
     - Name
     - Function
   * - [0]
     - ``READY``
     - The reset sequence after ``rst_n`` is done
   * - [1]
     - ``IDLE``
     - No tile is in flight. A tile is in flight from the transfer of its
       request to the transfer of its last beat. Reads 1 while ``rst_n`` is
       low and during the reset sequence after it.
   * - [2]
     - ``INVALIDATING``
     - An invalidation is in progress: after an ``INVALIDATE`` or
       ``HEADER_BASE`` write, during the tag sweep after ``rst_n``, and after a
       BIST run. Reads 0 during the March test itself.
   * - [31:3]
     -
     - Read 0

``STATUS`` is sampled through synchronizers, so a read can show a change up to
4 ``cfg_clk`` cycles late. ``cfg_rst_n`` does not clear the synchronizers,
so ``STATUS`` shows the core's state from the first read after its release.

An invalidation is started by a write of 1 to ``INVALIDATE``, by any write to
``HEADER_BASE``, and by the end of a memory BIST run. The core stops new
lookups, and ``tile_req_ready`` may fall. Header misses that are outstanding
complete and serve the requests waiting for them. Then all 256 tag words are
written invalid, lookups resume and the write is acknowledged. You must
write ``INVALIDATE`` after you update headers in memory, because the block
does not watch memory.

Shared resources and ordering
=============================

The table gives the outcome wherever requests meet on one address or
resource.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - One tile requested twice
     - It is returned twice, once with each tag. Each dispatch fetches its own
       payload, and the two lookups may share one header fetch.
   * - Misses to one header sector
     - They share one miss-table entry and one header fetch. The fill writes
       only the headers that the waiting requests named, so a request for
       another tile of that sector that comes after the entry has closed
       misses and fetches the sector again.
   * - Misses to one set from different header sectors
     - The fills are written one at a time, in any order. Each request is
       served from the header it waited for, even if a later fill evicts that
       header. A request costs at most one header fetch.
   * - Fill against lookup
     - A fill takes the SRAM port for two cycles, and lookups wait. A lookup
       that meets the fill of its own header either hits or joins the miss,
       and does not cause a second fetch.
   * - Miss table full (16 entries)
     - Lookups wait and ``tile_req_ready`` may fall. Nothing is dropped.
   * - Clear-color write while tiles that use it are in flight
     - A clear tile takes its color once, before its first beat, so all
       beats of one tile have the same color. A request accepted after the
       write's acknowledge gets the new color, and one accepted before it
       gets either.
   * - ``HEADER_BASE`` write while tiles are in flight
     - Tiles that have their header finish with it. A request accepted after
       the acknowledge uses the new base and an empty cache. One accepted
       before it may use either base, consistently for the whole tile.
   * - ``INVALIDATE`` while misses are outstanding
     - The misses complete and serve their waiting requests, and the sweep
       follows the last of them. No entry filled before the acknowledge
       survives it.
   * - ``PART_ENABLE`` change
     - Tiles already dispatched to a partition that is now disabled complete
       normally. Tiles dispatched after the acknowledge use only enabled
       partitions.
   * - Memory BIST started while tiles are in flight
     - Not allowed. Start a run only when ``STATUS.IDLE`` is 1 and no memory
       return is outstanding, and send no tile request from that read until
       the run has ended. The BIST overwrites all SRAMs, and tiles in flight
       would return wrong data.

Resets
======

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - ``tile_req_ready``, ``tile_ret_valid``, ``mem_req_valid`` and
       ``mem_ret_credit`` drop at once, without waiting for a clock edge.
       Tiles in flight are lost, and beats that arrive are dropped. A
       register write in flight is acknowledged within 5 ``cfg_clk`` cycles,
       and a write that starts while the core is in reset is acknowledged
       without waiting for it. Their values reach the core with the register
       image. A BIST start that the core has not yet taken is dropped.
     - The core sweeps the tags (256 cycles). A few ``cfg_clk`` cycles after
       the release, once the register port sees the core out of reset and
       no access is in progress, the core takes every register as it reads
       at that moment (the register image). If ``cfg_rst_n`` is low then,
       the image is taken after its release, with the reset values. A
       ``cfg_rst_n`` that asserts after the image was taken acts as
       ``cfg_rst_n`` alone, and the core keeps the image. Then
       ``STATUS.READY`` and ``tile_req_ready`` rise, and the 10 credits are
       pulsed. A request in the first cycle that ``tile_req_ready`` is high
       is accepted and served with that image and every write acknowledged
       since. This takes at most 2,000 ``clk`` cycles while ``cfg_clk``
       runs. A BIST run in progress is abandoned: MBIST bits [1:0] read 0
       until the next start, and the normal tag sweep follows. A start that
       the TAP still holds starts no run.
   * - ``cfg_rst_n``
     - ``cfg_ack`` is low. A write in progress is abandoned, and the core's
       copy of that register holds either its old value or the written one.
       The registers return to their reset values. The core keeps its
       copies, and tile traffic is not affected.
     - A request with ``cfg_req`` high at release is served as a new request,
       and a write in the first cycle after the release is applied like any
       other. Reads return the reset values until software writes the
       registers again, and the core keeps its old copy of each register
       until software writes that register.
   * - ``trst_n``
     - The TAP is held in Test-Logic-Reset. Tile traffic and a BIST run in
       progress are not affected.
     - IDCODE is selected, and the first data-register scan reads it.

JTAG TAP
========

The TAP follows IEEE 1149.1. The tester drives ``tms`` and ``tdi`` from the
falling edge of ``tck``, and the TAP samples them on the rising edge. The
instruction register has 4 bits, and Capture-IR loads 0101.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Code
     - Instruction
     - Data register
   * - 0001
     - IDCODE
     - 32 bits, 0x10C40001. Selected in Test-Logic-Reset.
   * - 0100
     - MBIST
     - 8 bits, BIST control and status
   * - 1111
     - BYPASS
     - 1 bit
   * - any other
     - BYPASS
     - 1 bit

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - MBIST bit
     - Capture-DR value
   * - [0]
     - A run is in progress, from the moment the core accepts the start
       (a start can wait for an invalidation sweep to end) until bit 1 reads
       1, so bit 0 or bit 1 reads 1 from a start that the core has taken
       until the next ``rst_n``
   * - [1]
     - A run has finished since the last start. Reads 0 from the falling edge
       of ``tck`` in the Update-DR that starts a run. Reads 1 five or six
       rising edges of ``tck`` after the run ends, or seven or eight after
       ``tck`` starts again if it stopped before the start's handshake had
       closed (about four rising edges after the Update-DR).
   * - [2]
     - A top SRAM failed in the last run. Reads 0 while bit 1 reads 0.
   * - [6:3]
     - Bit 3+p: an SRAM of partition p failed in the last run, with the same
       timing as bit 2
   * - [7]
     - 0

Update-DR with bit 0 set starts a run, and is ignored while a run is in
progress. The start is taken at the falling edge of ``tck`` in Update-DR, and
``tck`` may stop there. The instruction register is likewise loaded at the
falling edge in Update-IR. The other bits are ignored on update. A run tests all SRAMs of the
top and of the four partitions in parallel at ``clk`` with March C-
(w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0) on all-zero and all-one
words. That is 10 operations per word, or 2,560 ``clk`` cycles for the
256-word SRAMs. ``tile_req_ready`` is low from the start of the run to its
end. Lookups then wait for the invalidation that follows the run, as they do
after an ``INVALIDATE`` write.

Scan and test ports
===================

In shift mode ``test_mode`` and ``scan_en`` are 1, ``clk`` and ``cfg_clk``
run at 10 ns, and all clock gates are held open. In the other modes both are
0. Each of the 17 chains runs from ``scan_in[n]`` to ``scan_out[n]``, and
their order through the top and the partitions is given under Scan chains in
the specification.

Partition boundary
==================

``cdec_part`` is delivered as a hardened block with its abstract, timing model
and full-load power. You place it four times, all in R0. Each port is
registered next to its pin on both sides of the boundary, so each path between
the top and a partition runs from flop to flop through the top's wires and
repeaters only.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``rst_n`` is the raw pin. The partition synchronizes it on its ungated
       clock.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Partition chains, ``scan_out`` tied low in RTL
   * - ``disp_valid``
     - in
     - 1
     - One tile descriptor, sent only against a dispatch credit
   * - ``disp_raw``
     - in
     - 1
     - 1 raw, 0 compressed
   * - ``disp_addr``
     - in
     - 32
     - Payload sector address
   * - ``disp_len``
     - in
     - 4
     - Payload length in sectors, minus 1
   * - ``disp_width0``
     - in
     - 16
     - Fragment-0 widths, header bits [63:48]. The partition clamps values
       above 8.
   * - ``disp_width1``
     - in
     - 16
     - Delta widths, header bits [79:64]
   * - ``disp_tag``
     - in
     - 16
     - Request tag
   * - ``disp_credit``
     - out
     - 1
     - Pulse, one descriptor freed
   * - ``preq_valid``
     - out
     - 1
     - Sector request, sent only against a request credit
   * - ``preq_addr``
     - out
     - 32
     - Sector address
   * - ``preq_slot``
     - out
     - 5
     - Line-buffer sector slot (ring of 32)
   * - ``preq_credit``
     - in
     - 1
     - Pulse, one request taken
   * - ``fill_valid``
     - in
     - 1
     - Half a sector
   * - ``fill_slot``
     - in
     - 5
     - Sector slot of the fill
   * - ``fill_half``
     - in
     - 1
     - 0 for bits [255:0], 1 for bits [511:256]
   * - ``fill_data``
     - in
     - 256
     - Fill data
   * - ``ret_valid``
     - out
     - 1
     - One pixel, sent only against a return credit
   * - ``ret_data``
     - out
     - 128
     - Sample s at [32*s +: 32]
   * - ``ret_tag``
     - out
     - 16
     - Request tag
   * - ``ret_quad``
     - out
     - 4
     - Quad index
   * - ``ret_pixel``
     - out
     - 2
     - Position in the quad
   * - ``ret_credit``
     - in
     - 1
     - Pulse, one pixel entry freed
   * - ``mbist_start``
     - in
     - 1
     - Pulse, starts a BIST run
   * - ``mbist_done``
     - out
     - 1
     - Level, set at the end of a run until the next start
   * - ``mbist_fail``
     - out
     - 1
     - Level, a partition SRAM failed in the last run

The credit counts are 4 for dispatch, 4 for sector requests and 8 for
pixels. Each sender resets its counter to the full count, and no initial pulses
are sent. A sector's two halves arrive in consecutive cycles, half 0 first,
with the same ``fill_slot``. The top sends a fill only for a slot that has an
outstanding request. A partition returns its tiles in the order they were
dispatched, each in pixel order 0 to 63.

The dispatch pins are on the west edge, the request and fill pins on the south
edge, and the return pins on the north edge. The partition routes M1 to M6 and
keeps a third of its M6 tracks free in horizontal bands, which its abstract
shows as free. You can route the top's buses over the partition on those
tracks and on M7.

The partition's supply pins are its M6 straps. Its static drop must stay
within 0.4% at full load. Its measured full-load power, cells and SRAMs
together, is entered in the top's IR run at those pins.
