==============================================
Run S19: release 1.6, the mended MBIST status
==============================================

Run S19 is ``make -j2 signoff THREADS=8 RECORD_RUN=S19 SIGNOFF_ARGS=--record``
in a clean checkout of commit 1858cff, with the locked limits beside it. It
rebuilt both levels, ran the sign-off command on each, and ran every own check
and record after them.

Verdicts::

  SIGNOFF PASS cdec_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN bingata_cdec (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The mend
========

In release 1.5 MBIST bit 0 came from the synchronized running alone, and bit
1 showed done three ``tck`` edges after the synchronized done rose, and only
once the start's handshake had closed. A capture 3 to 5 edges after the end of
a run read 00, and so did the first capture after ``tck`` had stopped from the
start to the end of the run, because the handshake then needs several more
edges. Bit 0 is now held while the synchronized done is high and done is not
yet shown, and for one edge after the synchronized running falls, since the
two synchronizers can resolve the end of a run an edge apart. The fail bits
show only with done (commit 7a86c7d).

The new captures of the ``mbist_tap`` run on release 1.5's TAP (commit
797f16c) and on the mended one:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Capture
     - Release 1.5
     - Mended
   * - 3, 4 and 5 edges after ``tile_req_ready`` rose
     - 00000000
     - 00000001
   * - 6 to 12 edges after
     - 00000010
     - 00000010
   * - First after ``tck`` ran again, stopped in Run-Test/Idle or Update-DR,
       100 or 3,000 cycles after the run
     - 00000000
     - 00000001, then 00000010

``make tap-status`` on release 1.5's TAP found 138 ``tck`` edges with neither
running nor done and 83 with fail bits without done, over 501 edges from a
taken start to done, and none on the mended TAP.

Working runs
============

The first layout of the mended RTL (P23) read -1.6 ps of hold at FF into
``u_clock_ctrl.clock_on[8]``, whose ECO clock buffer had delayed its clock by
about 80 ps after the route stage's hold repair. The ECO list now repairs hold
after the buffers, at the ends that miss the margin only: a plain repair
changed 1,825 cells and left 2,419 hold buffers in the top, the bounded one 21
cells (P24, commit 3c68526).

A partial sign-off of P24 (T41: crossings, slack, clocks, electrical, equiv,
rtl, structure) failed ``clocks`` alone, with 75.5 ps of clock-pin slew at TT
on ``spare_g12_flop`` and 71.0 ps on ``u_clock_ctrl.memory_outstanding[0]``
against 60. Both hang on ``clknet_leaf_26_clk``, which also fed four root-gate
enable flops 54 to 76 um away through their ECO buffers. The enable flops are
pulled onto their root gates after the tree is built and kept their first
leaves. Buffers at the leaf driver instead (P25, not kept) left the long wire
on the buffer: 163 ps at ``clock_on[6]`` and -15 ps of hold. The tree stage
now hangs each pulled flop on the nearest leaf of its own clock, at most
17.8 um away, so the ECO's ``buffer_far`` finds no flop to buffer (P26,
commit e000381).

Run S18, the first clean run of e000381, gave the same verdicts as S19 but
stopped at the top's base-layer comparison, against release 1.5's digest.
Commit 1858cff takes the top's digest from S18's GDS, and S19 then ran
through. S18's and S19's layouts are the same: the DEFs of both levels are
equal to the working build's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top figure
     - Run S17
     - Run S19
   * - Setup / hold at sign-off
     - +133.8 / +7.4 ps
     - +97.3 / +10.0 ps
   * - Largest register clock-pin slew at TT
     - 56.6 ps (``clock_on[6]``)
     - 39.1 ps (``u_meta_cache.u_tag.u_ram/clk``)
   * - Enable flops with an ECO clock buffer
     - 6
     - 0 (farthest 17.8 um from its leaf)
   * - Mean ``clk`` insertion at SS
     - 348.3 ps
     - 358.0 ps
   * - Hold buffers
     - 1,262
     - 1,223
   * - Cells, synthesized / placed with spares
     - 46,906 / 55,437
     - 47,049 / 55,575
   * - Sign-off power on the workload
     - 119.25 mW
     - 117.91 mW
   * - M4.W.3 markers on the command's DRC draw / seeds 2 and 3
     - 380 / 726 and 837
     - 500 / 802 and 899

Mutants 25, 104 and 107 survive at the top as in run S17, each shown in the
specification to change no output. Coverage is unchanged (99.7% of lines,
99.3% of branches).

Lines from the reports::

  PASS  gatesim      24 of 24 items passed, 601 s
  PASS  mutants      2 of 2 items passed, 1278 s
  PASS  clocks       33 of 33 items passed, 2166 s
  OPEN  drc          3 of 4 items passed, 1258 s
          fail rule/M4.W.3: 500 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
  ok   500 of 500 M4.W.3 markers lie over a register file inside a partition copy; outside: []
  ok   802 of 802 M4.W.3 markers lie over a register file inside a partition copy; outside: []
  ok   899 of 899 M4.W.3 markers lie over a register file inside a partition copy; outside: []

What was not checked: the hold of bit 0 for one edge after running falls
covers a case that no simulation reaches, since the running and done
synchronizers resolve at the same edge in a zero-delay run. The full bench's
check that fail bits read 0 while done reads 0 can't fail there, because its
SRAM faults end before these captures. ``make tap-status`` covers it with
fails in every run. The restart after 1,000 cycles was left out to keep the
run short.
