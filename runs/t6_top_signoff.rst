T6: the top's whole sign-off
============================

Run T6 rebuilt ``bingata_cdec`` from an empty build folder on commit 7775987
(the frozen RTL of 9a7427f and the flow of run T5), on run P6's partition
views, and ran the top's whole sign-off with ``--record`` on commit 6356a06,
which wrote the top's rows of ``runs/signoff.csv``. The layout stages were
started by ``make -j2 signoff``, which stopped when the partition's sign-off
failed on its stale pending row (run P6); the two sign-off runs and the own
checks were then run by hand on the same layouts.

.. image:: bingata_cdec_t6.png
   :width: 560

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis / in the final layout (flow)
     - 44,131 / 90,008, with 22,475 flops
   * - Standard-cell area, utilization with the blocks (flow)
     - 14,201 um2, 79.3%
   * - Global-route overflow, router violations (flow)
     - 0, 0
   * - Setup / hold (sign-off, worst over SS, TT and FF, all modes)
     - +63.4 / +8.9 ps
   * - Clock insertion / skew of clk at SS (sign-off, the top's registers)
     - 488 / 53.9 ps
   * - Static drop fed at the bumps, VDD / VSS (sign-off)
     - 1.485% / 1.135%, limit 2.0%
   * - Power on the workload at TT (sign-off)
     - 117.5 mW, of which 85.4 mW in macros and partitions
   * - LVS, DRC
     - pass, open (see below)

The verdict, from the sign-off log::

    SIGNOFF FAIL bingata_cdec (not signed off): 28 passed; failed: record; open: drc; not applicable: frozen, antenna, rebuilt, faults

Excerpts of the log::

    PASS  lvs          7 of 7 items passed, 862 s
    PASS  slack        72 of 72 items passed, 961 s
    PASS  ir           2 of 2 items passed, 1363 s
    OPEN  drc          3 of 4 items passed, 1650 s
            fail rule/M4.W.3: 514 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (111.49, 143.76) in bingata_cdec, ...
            note: the deck ran on 151 of the die's 754 windows; --seed draws others
    PASS  clocks       33 of 33 items passed, 2880 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row bingata_cdec:record: remove the row

The record failure is the pending row that said the top had no recorded run;
this run recorded one, and the row is gone. The DRC item stays open under a
``tool:`` row in ``signoff/pending``: all 514 M4.W.3 markers lie over the
register files inside the four partition copies, where the V4 pads of the
partition's grid stand on the register files' M4 supply bars. At the top the
command reads those register files as empty cells, while the partition's own
run fills them with their LEF pins and passes DRC on the same GDS file (run
P6). The own check ``nested_markers`` stands in: it holds every marker of the
rule to a register-file footprint inside a partition copy, and the
partition's sign-off report to the current partition GDS; on this run it
passes (514 of 514 markers), and a marker outside the partitions fails it.
The deck ran on 151 of the 754 windows, as the command samples them. Two more
draws on the same layout (``--only drc --seed 2`` and ``--seed 3``) found 681
and 719 markers of the same rule and no other, and ``nested_markers`` placed
every one over a register file inside a partition copy. Windows that none of
the three draws took were not checked.

The top's latency report counts each partition's clock pin as a sink, which
the tree reaches early by design: 263 ps at the pin plus the partition's own
173 to 226 ps puts its flops at 436 to 489 ps, beside the top's registers
(mean 488 ps at sign-off, skew 54 ps among them).

The project's own checks on this layout (``make own-checks``) all passed:

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - Scan shift
     - 4 partition chains of 1,256 flops; 17 top chains of 2,616 or 2,617
       flops (chain 16 on ``cfg_clk``, 624 flops)
   * - Four-state reset
     - no control output unknown after reset
   * - Power ratios
     - idle 1.4%, one partition 32.4% of full-load cell power (72.0 mW);
       no SRAM enable asserted in idle or in an idle partition
   * - Design targets
     - flops behind clock gates 99.6%, SLVT 4.6%, partition utilization
       54.6% and aspect 1.500, channels 10.7 and 11.9 um
   * - Clock insertion and skew at SS (own check, from the flow's reports)
     - partition clk 173 to 226 ps (skew 53 ps); top clk 263 ps at the
       partitions' clock pins and up to 547 ps at the top's registers
   * - Flat timing across the hierarchy
     - every path in func, shift and mbist: setup +37.5 ps at SS, hold
       +7.8 ps at FF
