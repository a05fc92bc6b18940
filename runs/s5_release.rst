S4 and S5: the release run of release 1.1
=========================================

Run S5 is ``make -j2 signoff THREADS=8 RECORD_RUN=S5 SIGNOFF_ARGS=--record``
in a fresh clone of commit 22d838c, with an empty build folder and a copy of
the locked limits beside the checkout, so the lock check compared them. It
rebuilt both levels from RTL to GDS and views, ran the sign-off command on
each, the project's own checks with their failing cases, two more draws of
the top's DRC windows, the drop of both levels together, the power table, the
hand-off views and the records, in 92 minutes on 15 cores. For about 50 of
those minutes the DRC draws of the stopped run S4 ran beside it, until they
were stopped. The partition's layout came out as in run P9 and the top's as
in run T14, figure for figure. Both sign-off runs wrote their figures to
``runs/signoff.csv``, so their ``record`` check compared nothing.

Run S4 was the same command on commit 8c0d59e. Its layouts and both sign-off
runs were those of S5, but the failing case of the scan shift check expected
its miss on partition chain 1. The chains now follow the clock tree, so the
cut flop sits in chain 0, the check missed chain 0 and the case failed for
another reason. ``make signoff`` stopped there, without the power table and
the records. Commit 22d838c takes the miss on any chain, and S5 ran the whole
command again.

.. image:: bingata_cdec_s5.png
   :width: 560

.. image:: cdec_part_s5.png
   :width: 420

The verdicts, from the log::

    SIGNOFF PASS cdec_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bingata_cdec (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the top's run::

    PASS  mutants      2 of 2 items passed, 607 s
    PASS  slack        72 of 72 items passed, 654 s
    PASS  lvs          7 of 7 items passed, 700 s
    PASS  ir           2 of 2 items passed, 2032 s
    OPEN  drc          3 of 4 items passed, 2342 s
            fail rule/M4.W.3: 352 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    PASS  clocks       33 of 33 items passed, 3136 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=11784 wire_length_um=7.8876e+05 power_mw=118.75 period_ns=1.111 setup_slack_ns=0.091019 hold_slack_ns=0.005678 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cdec_part``
     - ``bingata_cdec``
   * - Cells after synthesis / in the final layout
     - 16,877 / 18,589
     - 43,814 / 51,571
   * - Hold cells (``make added-cells``)
     - 610
     - 1,213
   * - Mean ``clk`` insertion at SS / FF
     - 138.6 / 93.9 ps (timing views)
     - 312.4 / 216.1 ps (flow)
   * - Setup / hold, worst over modes and SS, TT, FF (sign-off)
     - +122.6 / +7.7 ps
     - +91.0 / +5.7 ps
   * - Static drop, VDD / VSS (sign-off)
     - 0.197% / 0.210%
     - 1.47% / 1.13%
   * - Power on the workload at TT (sign-off)
     - 47.3 mW
     - 118.7 mW
   * - Mutants caught, default / control draw
     - 29 of 30 / 18 of 20
     - 30 of 30 / 19 of 20
   * - DRC, LVS
     - pass, pass
     - open (tool row), pass

The own checks, from the log::

    ok   352 of 352 M4.W.3 markers lie over a register file inside a partition copy; outside: []
    ok   665 of 665 M4.W.3 markers lie over a register file inside a partition copy; outside: []
    ok   785 of 785 M4.W.3 markers lie over a register file inside a partition copy; outside: []
    ok   combined VDD at 1.25 x full load: 2.087% (10.307 + 1.380 mV x 1.25), at most 3%
    ok   combined VSS at 1.25 x full load: 1.670% (7.884 + 1.467 mV x 1.25), at most 3%
    flat: func slow setup_wns 79.5 setup_tns 0.0 hold_wns 24.8 hold_tns 0.0
    flat: func fast setup_wns 269.3 setup_tns 0.0 hold_wns 7.2 hold_tns 0.0
    ok   fault: MBIST status 00100110, expected 00100110
    PASS netlist_bist
    ok   idle at 2.3% of full load, at most 15%
    ok   one partition at 34.4% of full load, at most 40%
    ok   channels 10.692 and 11.880 um at most 12.0 um
    ok   42393 of 42579 flops behind clock gates (99.6%, at least 95%)
    ok   6201 of 125927 cells SLVT (4.9%, at most 32%)
    PASS manifest

Each own check's failing case was caught in the same run. The three marker
counts are the command's own draw of DRC windows and the draws of seeds 2 and
3. The power table in ``doc/`` gives 111.10 mW at full load, 33.69 mW of it
in the top's cells, against 108.34 and 29.72 mW in run S3, which misses the
release's power target. The drop maps of both rails and levels are
``s5_bingata_cdec_VDD.png`` and its three siblings, the added cells of each
level are in ``s5_added_cells_bingata_cdec.rst`` and
``s5_added_cells_cdec_part.rst``, and the worst setup and hold paths of each
level and mode, and of flat timing, are in ``s5_timing_excerpts.rst``. The run
wrote these records and maps, and they are committed as it wrote them.

What was not checked: the DRC windows that none of the three draws took (of
754 at the top and 96 in the partition), the function of the final netlists
with delays (the netlist BIST run is zero-delay), and the memory vendor's
layouts, which the GDS leaves empty.
