==================================================
Run S15: the partition's wake fix as a metal patch
==================================================

Run S15 is the release run of release 1.4, ``make -j2 signoff THREADS=8
RECORD_RUN=S15 SIGNOFF_ARGS=--record`` in a clean checkout of commit 0aa371f.
It rebuilt release 1.3's base of both levels from release 1.3's sources,
applied the partition's patch, and signed off both levels on the result.
Two release runs stopped before it, each on a fault of the make files that
the working build hid:

- S13 (commit 8aeff5a) stopped at the partition's sign-off, which found no
  synthesis of the fixed RTL: ``cdec_part-patch`` built the patched layout
  but not ``build/patch/cdec_part/synth.v``, which the working build held
  from before. Commit f69ba29 makes the target build it.
- S14 (commit f69ba29) built both levels and passed the partition's
  sign-off, and stopped before the top's. The partition-power case still
  named the base partition's GDS path, so its edit changed nothing and the
  check passed the bad input. The own checks' failing cases also ran beside
  the checks under ``make -j2``, and the power-ratio case started before its
  dumps existed. Commit 0aa371f mends both, and the steps after them were
  run on the working build before S15.

Runs P20 and T40, the sign-off of both levels on the working build before
S13, gave the same figures as S15 where the record compares them.

The fault
=========

A partition lost one gated clock edge on every wake. The enable register of
its root gate took the pins and ``busy``, but not the capture registers that
hold a transfer for the gated logic. ``part_fetch`` takes a captured dispatch
at the first gated edge and raises its busy signal there, too late for that
edge's enable, so the second edge was stopped and the first sector request
left a cycle late (15 cycles from a header hit, against 14 for an open
partition). A BIST start lost its second edge the same way. The two credit
pins did not, since any work that waits for a credit already holds ``busy``
high. The specification's clocking section gives the four pins.

The RTL change (commit db310db) adds ``dispatch_valid``, ``request_credit``,
``return_credit`` and ``bist_start`` to the enable:

.. code-block:: systemverilog

    enable <= disp_valid || preq_credit || ret_credit || mbist_start ||
              dispatch_valid || request_credit || return_credit || bist_start || busy;

The testbench's two wake figures of a compressed or raw tile went from 15 to
14 cycles, and nothing else in it changed. Its idle_wake run times a sector
request from a header hit in each partition and eight after a header return,
all at 14 cycles. With ``dispatch_valid`` left out of the enable again, the
bench fails both the idle_wake and the idle_power runs on their wake timing
(15 cycles against 14), which ``make wake-fix-test`` repeats in CI.

The patch
=========

The fixed RTL was synthesized again (``build/patch/cdec_part/synth.v``). Its
cone of ``u_clock.enable`` is the base cone with the four capture registers
added to its OR, and the register keeps its name, so the patch keeps the base
cone (net ``_11546_`` in release 1.3's netlist) and ORs the four registers
onto it. The capture flops drive only ``QN``, so two NAND2 give the OR of two
registers each. The five gates come from group ``g15``, the group placed by
``part_clock`` and the nearest to the enable register.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Spare
     - Now
     - Pins moved
   * - ``spare_g15_nand2_0``
     - ``dispatch_valid`` or ``request_credit``
     - A and B off ``spare_g15_lo`` onto ``_01923_`` and ``_01973_``; Y
       onto ``patch_port_held_0``
   * - ``spare_g15_nand2_1``
     - ``return_credit`` or ``bist_start``
     - A and B off ``spare_g15_lo`` onto ``_01897_`` and ``_01909_``; Y
       onto ``patch_port_held_1``
   * - ``spare_g15_nor2_0``
     - No port register holds a transfer
     - A and B off ``spare_g15_hi`` onto ``patch_port_held_0`` and
       ``patch_port_held_1``; Y onto ``patch_port_idle``
   * - ``spare_g15_inv_0``
     - Base enable cone, inverted
     - A off ``spare_g15_lo`` onto ``_11546_``; Y onto ``patch_busy_n``
   * - ``spare_g15_oai21``
     - Next enable
     - A1 and B off ``spare_g15_lo`` onto ``patch_busy_n`` and
       ``patch_port_idle``; Y onto ``patch_enable_next``; A2 stays on
       ``spare_g15_lo``

One net is cut: ``D`` of ``u_clock.enable$_SDFF_PP1_`` leaves ``_11546_`` and
joins ``patch_enable_next``. Five nets are new, and seven change their pins:
the four capture registers' outputs, the base cone and the group's two tie
nets. The list is ``flow/cdec_part/patch.list``.

The patch stage took the wires off those 12 nets and routed them alone. No
other net changed, the router reported no violation and the wiring check no
fault, and sign-off's frozen check found no cell added, removed, moved or
resized, with 12 nets rerouted.

.. list-table:: Wire and vias of the patch (``make patch-wires``)
   :header-rows: 1

   * - Layer
     - Wire added, um
     - Vias added
   * - M2 / V1
     - +6.14
     - +5
   * - M3 / V2
     - +5.82
     - +13
   * - M4 / V3
     - +7.62
     - +12
   * - M5 / V4
     - -0.43
     - +3
   * - M6 / V5
     - +7.87
     - +4
   * - All
     - +27.02
     - +37

The M6 wire is on the nets of the two credit registers, the farthest of the
four from the group, and stays out of the bands that the top reserves.

Slack of the patch's paths
==========================

The flow's report times every path through each net of the patch, on
sign-off's extraction of the patched layout. Func and mbist give the same
figures, and shift the same hold with 8.9 ns more setup.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Paths through
     - Setup at SS, func and mbist
     - Hold at FF, every mode
   * - The capture registers' outputs
     - +369.4 ps (``_01897_``)
     - +32.1 ps (``_01923_``)
   * - The NAND, NOR outputs
     - +812.1 ps
     - +64.2 ps
   * - ``_11546_``, ``patch_busy_n``, ``patch_enable_next``
     - +104.6 ps
     - +59.2 ps

The enable register's worst setup path comes from inside the gated logic
through the base cone, the inverter and the OAI21, 104.6 ps at SS against
+91.0 ps for the whole partition. The partition's sign-off reads +91.0 ps of
setup at SS and +7.5 ps of hold at FF, against +91.1 and +7.5 ps in run S12.

The patched partition's Liberty views move the arcs of ``disp_valid``,
``preq_credit``, ``ret_credit`` and ``mbist_start`` by up to 55 ps at SS and
26 ps at FF, since these pins now reach the enable through two more gates,
and every other arc by under 0.5 ps. Its abstract is the same file as release
1.3's. The top was timed on the new views, with its layout unchanged: +68.9 ps
of setup at SS and +6.4 ps of hold at FF, as in run S12, and +68.9 / +6.2 ps
in flat timing. It needed no change of its own.

Time
====

The times below were measured in run S15's checkout of commit 0aa371f after
the run, one make call at a time on an otherwise idle machine, with 8
threads. The rebuilt
patched and base DEFs equal run S15's.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Patch
     - Whole rebuild
   * - Partition, from synthesis to parasitics, timing, views and GDS
     - 46 s, of which the patch stage takes 5 s and its routing 0.3 s
     - 78 s
   * - Top, to timing, views and GDS
     - 56 s, on the copied release 1.3 layout
     - 7 min 43 s, from synthesis

The patch stage itself is short because it routes 12 nets. Most of the
partition's time is the extraction, the timing of three modes and the four
views, which a rebuild makes as well, and most of the top's is its GDS merge
and timing views.

Pictures
========

``s15_spares_cdec_part.png`` and ``s15_spares_bingata_cdec.png`` mark each
level's own spare groups in red and the five spares in use in green, in the
partition and in each of its four copies at the top. ``cdec_part_s15.png`` and
``bingata_cdec_s15.png`` are the routed layouts.

Release run
===========

Run S15 took 38 minutes. The verdicts and the checks of the patch, from the
log::

    PASS  frozen       7 of 7 items passed, 61 s            (cdec_part)
    PASS  equiv        6 of 6 items passed, 68 s            (cdec_part)
    PASS  rtl          7 of 7 items passed, 158 s           (cdec_part)
    SIGNOFF PASS cdec_part: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    OPEN  frozen       0 of 1 items passed, 10 s            (bingata_cdec)
    PASS  equiv        6 of 6 items passed, 112 s           (bingata_cdec)
    PASS  rtl          6 of 6 items passed, 260 s           (bingata_cdec)
    OPEN  drc          3 of 4 items passed, 748 s           (bingata_cdec)
    SIGNOFF OPEN bingata_cdec (not signed off): 28 passed; open: frozen, drc; not applicable: antenna, rebuilt, faults, record
    PASS frozen-top: build/patch/bingata_cdec/final.def equals its start build/bingata_cdec/final.def

The partition's frozen check reports ``cells_added=0 cells_removed=0
cells_resized=0 cells_moved=0 nets_rerouted=12``. The top's idle_wake run
printed, among its lines::

    idle_wake: first sector request after a header hit after 14 cycles     (4 times)
    idle_wake: first sector request after the header after 14 cycles       (8 times)
    idle_wake: header fetch after 8 cycles                                 (10 times)
    idle_wake: first clear beat after the header after 10 cycles           (2 times)
    idle_wake: first clear beat after a header hit after 10 cycles         (once)

.. list-table:: Figures of runs S12 and S15
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - S12 (release 1.3)
     - S15 (release 1.4)
   * - Setup at SS, partition / top / flat
     - +91.1 / +68.9 / +68.9 ps
     - +91.0 / +68.9 / +68.9 ps
   * - Hold at FF, partition / top / flat
     - +7.5 / +6.4 / +6.2 ps
     - +7.5 / +6.4 / +6.2 ps
   * - Partition insertion at SS / FF, timing view
     - 146.8 / 98.2 ps
     - 146.9 / 98.2 ps
   * - Full-load power, block / top cells
     - 107.15 / 29.83 mW
     - 107.15 / 29.83 mW
   * - Idle and one partition, share of full load
     - 2.6% / 32.9%
     - 2.6% / 32.9%
   * - Drop of both levels at 1.25 x full load, VDD / VSS
     - 2.09% / 1.63%
     - 2.09% / 1.63%
   * - Mutants caught, partition / top
     - 29 + 18 / 30 + 19
     - 28 + 17 / 30 + 19
   * - Wake, header hit or return to the first sector request
     - 15 cycles
     - 14 cycles

The power table equals run S12's at its two decimals, so the extra open edge
that a credit pulse now costs an idle partition does not show in the idle or
one-partition figures. The bench's full-load window starts 2.2 ns earlier
than in run S12, since the wake of each partition now costs no cycle.

``runs/s15_added_cells_cdec_part.rst`` compares the patched netlist with the
fixed RTL's synthesis, whose cells are named and sized apart from release
1.3's, so its counts of synthesis cells given another master differ from run
S12's without any change in the layout. Its added-cell classes equal run
S12's.

Sign-off and what stays open
============================

The partition reads SIGNOFF PASS, with ``frozen``, ``equiv`` and ``rtl``
among its checks. At the top ``equiv`` and ``rtl`` pass, and ``frozen`` stays
open under a ``tool:`` row: the command stops with "frozen.start is the final
layout itself" when the start's content equals the final layout, and release
1.4 keeps the top's layout unchanged. ``make frozen-top`` stands in and finds
the top's final DEF equal to its release 1.3 start. The frozen checks start
from each level's release 1.3 DEF, since the command's database reader refuses
the router's newer schema. The base-layer digests of both levels' rebuilt base
and of both patched GDS equal ``eco/base``.

Two mutants of the partition that the bench caught in release 1.3 now
survive, 14 and 103. Both hold the partition's gate open, which the bench saw
only through the lost edge. Since the fix an open gate changes no output, and
the specification's section on mutants that change no output gives the
reason. The partition's mutants are 28 of 30 and 17 of 20 against run S12's
29 and 18, so the release misses its target of no fewer. A mutant that leaves
``bist_start`` out of the enable survives the bench too, since a BIST run is
seen only through the TAP and one more cycle in it changes no status.
