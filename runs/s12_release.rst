S11 and S12: the release runs of release 1.3
============================================

Run S12 is ``make -j2 signoff THREADS=8 RECORD_RUN=S12 SIGNOFF_ARGS=--record``
in a fresh clone of commit b02298e, with an empty build folder and a copy of
the locked limits beside the checkout, so the lock check compared them. It
rebuilt both levels from RTL to GDS and views, with the spare groups placed
before global placement and the top's scripted ECO on its routed layout, ran
the sign-off command on each, the project's own checks with their failing
cases, the spare report, the spare pictures and the base-layer digests with
their failing cases, two more draws of the top's DRC windows, the drop of both
levels together, the power table, the power breakdown, the hand-off views and
the records, in 56 minutes on 15 cores. Both sign-off runs wrote their figures
to ``runs/signoff.csv``, so their ``record`` check compared nothing.

.. image:: bingata_cdec_s12.png
   :width: 560

.. image:: cdec_part_s12.png
   :width: 420

The verdicts, from the log::

    SIGNOFF PASS cdec_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bingata_cdec (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Run S11: the top's clock slew
-----------------------------

Run S11 was the same command on commit d141517, which had the spare groups
and the tree settings of runs P18 and T37 but no ECO. The partition passed, as
in S12, figure for figure. The top failed its clock check::

    FAIL  clocks       30 of 33 items passed, 933 s
            fail slew/func/TT: 81.726 ps (at most 60), u_clock_ctrl.clock_on[0]$_DFF_P_/CLK; 3 of 22527 pins over
    SIGNOFF FAIL bingata_cdec (not signed off): 27 passed; failed: clocks; open: drc

The root gates' enable flops (``u_clock_ctrl.clock_on[*]``) are pulled onto
their gates once the tree is built, and the tree of T37 left five of them 63
to 120 um from their leaf buffers (``BUFx4f``). Three larger leaf buffers alone
(run T39) still left 64.2 ps on ``clock_on[1]``, since the wire's own
resistance sets the slew there. The ECO of commit b02298e gives the three leaves
a ``BUFx12f`` and each of the five flops a ``BUFx4f`` at the flop, routes 13
nets clean, and the worst register clock slew at TT then reads 55.3 ps on the
flow's parasitics (run T39a). Run S12's top passes its clock check with it.

Spare groups
------------

.. image:: s12_spares_bingata_cdec.png
   :width: 560

.. image:: s12_spares_cdec_part.png
   :width: 420

*Run S12's GDS of both levels with every spare group marked in red.*

``make spare-report`` found every group complete in both levels
(``s12_spares_cdec_part.rst`` and ``s12_spares_bingata_cdec.rst``)::

    PASS distance: registers at most 25.6 um (95% within 18.5 um), root gates at most 5.5 um, against 30 um and 22 um
    spare_report: placed cells other than spares: 18326; spares: 270 (1.45% of 18596)
    PASS distance: registers at most 28.4 um (95% within 23.2 um), root gates at most 21.6 um, against 35 um and 26 um
    spare_report: placed cells other than spares: 51987; spares: 780 (1.48% of 52767)

``make base-layers`` wrote the digests now in ``eco/base/``, and ``make
base-layers-test`` passed a reordered partition and one with an added V1 via
and caught a moved inverter, a swapped inverter and a moved register file. The
power breakdown gives the spares 0.018 mW at the top and 0.011 mW in each
partition at full load, 0.060 mW in all, of which 0.004 mW is leakage at TT.

Figures against release 1.2.2
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run S10 (release 1.2.2)
     - Run S12 (release 1.3)
   * - Setup at SS: partition / top / flat
     - +68.9 / +101.4 / +68.8 ps
     - +91.1 / +68.9 / +68.9 ps
   * - Hold at FF: partition / top / flat
     - +6.8 / +5.6 / +5.6 ps
     - +7.5 / +6.4 / +6.2 ps
   * - Mean ``clk`` insertion at SS: top / partition view
     - 300.2 / 139.3 ps
     - 317.0 / 146.8 ps
   * - Hold cells: top / partition
     - 1,189 / 366
     - 1,218 / 402
   * - Placed cells other than spares: top / partition / block
     - 51,683 / 18,301 / 124,887
     - 51,987 / 18,326 / 125,291
   * - Spare cells: top / partition / block
     - none
     - 780 / 270 / 1,860
   * - Partition utilization, top die area
     - 53.7%, 71,981 um2
     - 54.0%, 72,601 um2
   * - Full-load power: block / top cells
     - 106.51 / 29.66 mW
     - 107.15 / 29.83 mW
   * - Partition cells at full load
     - 9.27, 9.09, 9.48, 9.60 mW
     - 9.38, 9.22, 9.60, 9.72 mW
   * - Cell leakage at SS
     - 1.536 mW
     - 1.712 mW
   * - Idle, one partition
     - 2.2%, 32.6%
     - 2.6%, 32.9%
   * - SLVT share, gated share
     - 4.0%, 99.6%
     - 5.0%, 99.6%
   * - Drop at 1.25 x full load, VDD / VSS
     - 2.07% / 1.67%
     - 2.09% / 1.63%
   * - Top DRC markers, default draw and seeds 2 and 3
     - 474, 693, 803
     - 533, 628, 623

Three targets of release 1.3 are missed, all on power. The block draws
0.58 mW over run S10's 106.51 mW and the spares' 0.06 mW, each partition's
cells draw more than in run S5, and cell leakage at SS is 1.712 mW against
about 1.57 mW (run S10's and the spares' 0.03 mW at SS). What limits them is
the layouts that the fixed groups move (``p17_spare_trees.rst``): each
partition's cells draw 0.11 to 0.13 mW more, spread over logic, gates and
tree; the top's tree and gates 0.32 mW more; and the partition's setup repair
after its tree swaps the threshold of about 700 more cells, which put about
290 more SLVT cells in each copy. Run P19 held that repair to RVT and LVT
cells, and the partition's insertion then rose over its 150 ps limit.

Not checked in this run: the lag of the partitions behind the top's registers
in the final layout (the clock-tree stage designs 48.1 ps at SS and 35.0 ps at
FF), and the DRC windows that no draw took.
