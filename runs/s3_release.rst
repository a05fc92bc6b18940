S3: the release run
===================

Run S3 is ``make -j2 signoff THREADS=8 RECORD_RUN=S3 SIGNOFF_ARGS=--record``
in a fresh clone of commit 28e0f3d, with an empty build folder and a copy of
the locked limits beside the checkout, so the lock check compared them. It
rebuilt both levels from RTL to GDS and views, ran the sign-off command on
each, the project's own checks with their failing cases, two more draws of
the top's DRC windows, the drop of both levels together, the power table, the
hand-off views and the records, in 69 minutes on 15 cores. The partition's
layout came out as in run P6 and the top's as in run T9, figure for figure.
Both sign-off runs wrote their figures to ``runs/signoff.csv``, so their
``record`` check compared nothing.

.. image:: bingata_cdec_s3.png
   :width: 560

The verdicts, from the log::

    SIGNOFF PASS cdec_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bingata_cdec (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the top's run::

    PASS  mutants      2 of 2 items passed, 475 s
    PASS  lvs          7 of 7 items passed, 662 s
    PASS  slack        72 of 72 items passed, 666 s
    PASS  ir           2 of 2 items passed, 1210 s
    OPEN  drc          3 of 4 items passed, 1350 s
            fail rule/M4.W.3: 502 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    PASS  clocks       33 of 33 items passed, 2144 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=11805 wire_length_um=7.8676e+05 power_mw=114.47 period_ns=1.111 setup_slack_ns=0.12161 hold_slack_ns=0.011945 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cdec_part``
     - ``bingata_cdec``
   * - Cells after synthesis / in the final layout
     - 16,877 / 20,006
     - 44,131 / 55,604
   * - Setup / hold, worst over modes and SS, TT, FF (sign-off)
     - +85.3 / +6.6 ps
     - +121.6 / +11.9 ps
   * - Static drop, VDD / VSS (sign-off)
     - 0.189% / 0.140%
     - 1.48% / 1.13%
   * - Power on the workload at TT (sign-off)
     - 47.4 mW
     - 114.5 mW, 85.3 mW of it in SRAMs and partitions
   * - Mutants caught, default / control draw
     - 29 of 30 / 18 of 20
     - 30 of 30 / 19 of 20
   * - DRC, LVS
     - pass, pass
     - open (tool row), pass

The own checks, from the log::

    ok   502 of 502 M4.W.3 markers lie over a register file inside a partition copy; outside: []
    ok   723 of 723 M4.W.3 markers lie over a register file inside a partition copy; outside: []
    ok   921 of 921 M4.W.3 markers lie over a register file inside a partition copy; outside: []
    ok   combined VDD at 1.25 x full load: 2.083% (10.342 + 1.325 mV x 1.25), at most 3%
    ok   combined VSS at 1.25 x full load: 1.590% (7.921 + 0.982 mV x 1.25), at most 3%
    ok   fault: MBIST status 00100110, expected 00100110
    PASS netlist_bist
    ok   idle at 2.0% of full load, at most 15%
    ok   one partition at 32.7% of full load, at most 40%
    ok   func at fast: register paths have setup 499.7 ps and hold 7.8 ps, neither below zero
    ok   channels 10.692 and 11.880 um at most 12.0 um
    ok   42393 of 42579 flops behind clock gates (99.6%, at least 95%)
    PASS manifest

Each own check's failing case was caught in the same run. The three marker
counts are the command's own draw of DRC windows and the draws of seeds 2 and
3. The drop maps of both rails and levels are ``s3_bingata_cdec_VDD.png`` and
its three siblings, the added cells of each level are in
``s3_added_cells_bingata_cdec.rst`` and ``s3_added_cells_cdec_part.rst``, and
the worst setup and hold paths of each level and mode, and of flat timing, are
in ``s3_timing_excerpts.rst``. The run wrote these records and maps, and they
are committed as it wrote them.

What was not checked: the DRC windows that none of the three draws took (of
754 at the top and 96 in the partition), the function of the final netlists
with delays (the netlist BIST run is zero-delay), and the memory vendor's
layouts, which the GDS leaves empty.
