===========================================
Run S17: release 1.5, the repaired design
===========================================

Run S17 is ``make -j2 signoff THREADS=8 RECORD_RUN=S17 SIGNOFF_ARGS=--record``
in a clean checkout of commit ed76df5, with the locked limits beside it. It
rebuilt both levels from the repaired RTL, ran the sign-off command on each,
and ran every own check and record after them. Make ended with status 0.

Verdicts::

  SIGNOFF PASS cdec_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN bingata_cdec (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The partition's lock check counts as not applicable because the locked limits
were copied beside the checkout only after the partition's run had started.
The top's run compared them and passed (3 of 3).

What changed since run S16
==========================

Run S16 failed three checks at the top. Each cause and fix:

- ``gatesim``, ``reset_core`` on the final netlist from three of four starts
  ("tile_req_ready not low during rst_n" at 55,836.300 ns). In the sweep of
  register writes across ``rst_n``, the step that samples the write 2.5 ns
  after the fall dropped ``rst_n`` in the same time step as a ``clk`` rising
  edge, so the checker's sample at that edge raced the asynchronous clear. A
  trace of the final netlist showed the reset synchronizer and the ready flop
  clearing in that step. The bench now moves such an ``rst_n`` edge by 1 ps
  (commit ce10721).
- ``clocks``, 70.0 ps of clock-pin slew at TT on
  ``u_clock_ctrl.clock_on[6]`` against 60. The ECO list named the enable
  flops of run S11's layout. Its new fix ``buffer_far`` buffers every enable
  flop more than 40 um from its clock driver (commit f40b419).
- ``goals``, die area 73,038 against 73,000 um2. The bands are filled to 51%
  at synthesis instead of 50%, which takes 2.16 um off the core's height.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Top figure
     - Run S16
     - Run S17
   * - ``reset_core`` on the final netlist
     - fails from seeds 1, 2 and all ones
     - passes from every start
   * - Largest register clock-pin slew at TT
     - 70.0 ps (4 pins over 60)
     - 56.6 ps (``clock_on[6]``, 37 um from its leaf)
   * - Enable flops with an ECO clock buffer
     - 5 (a fixed list)
     - 6 (``clock_on[1]`` to ``[5]`` and ``[8]``, 50 to 107 um away)
   * - Die
     - 289.01 x 252.72 um, 73,038 um2
     - 289.01 x 250.56 um, 72,414 um2
   * - Setup / hold at sign-off
     - +129.9 / +7.4 ps
     - +133.8 / +7.4 ps

Mutants 25 and 104 survive at the top as in run S16. Both change no output,
and the specification's table of such mutants now gives the reason for each.

Lines from the reports::

  PASS  gatesim      24 of 24 items passed, 650 s
  PASS  clocks       33 of 33 items passed, 2442 s
  PASS  goals        3 of 3 items passed, 0 s
  OPEN  drc          3 of 4 items passed, 1246 s
          fail rule/M4.W.3: 380 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
  ok   380 of 380 M4.W.3 markers lie over a register file inside a partition copy; outside: []
  PASS base layers of cdec_part: 20 layers match eco/base/cdec_part.txt
  PASS base layers of bingata_cdec: 20 layers match eco/base/bingata_cdec.txt

Both GDS equal the base-layer digests committed from builds P21 and P22, so
the release run rebuilt the same layouts. The two further DRC draws (seeds 2
and 3) found 726 and 837 M4.W.3 markers, every one over a register file
inside a partition copy.

Still open or missed
====================

- DRC at the top stays open under its ``tool:`` row, with ``nested_markers``
  standing in.
- Missed targets of earlier releases, each a row in ``signoff/pending``:
  full-load power 108.55 mW and top cells 31.16 mW, two partitions' cell
  power against run S5, leakage at SS 1.776 mW, mean ``clk`` insertion of
  348.3 ps at the top and 154.5 ps in the partition, 127,757 placed cells in
  the block, top coverage 99.7% / 99.3%, mutants one fewer of each draw than
  run S12 at both levels, and the power ratios moved from run S12's.
- The records of the run are ``s17_added_cells_*.rst``,
  ``s17_timing_excerpts.rst``, ``s17_power_breakdown.rst``,
  ``s17_spares_*``, the drop maps ``s17_*_VDD.png`` and ``s17_*_VSS.png``,
  and the power table in ``doc/``.
