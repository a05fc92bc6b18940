S10: the release run of release 1.2.2
=====================================

Run S10 is ``make -j2 signoff THREADS=8 RECORD_RUN=S10 SIGNOFF_ARGS=--record``
in a fresh clone of commit 11dde68, with an empty build folder and a copy of
the locked limits beside the checkout, so the lock check compared them. It
rebuilt both levels from RTL to GDS and views, ran the sign-off command on
each, the project's own checks with their failing cases, two more draws of
the top's DRC windows, the drop of both levels together, the power table, the
power breakdown, the hand-off views and the records, in 59 minutes on
15 cores. Commit 11dde68 holds the RTL and flow of commit 71e2a6f (the gate on
the fill slices' waiting entries, and 2 % of area for 1 % of power at the
top) and the record of runs T28 and T29. The partition's layout came out as in
run P12 and in run S9, and the top's as in run T29, figure for figure
(``p11_cells.rst``). Both sign-off runs wrote their figures to
``runs/signoff.csv``, so their ``record`` check compared nothing.

.. image:: bingata_cdec_s10.png
   :width: 560

.. image:: cdec_part_s10.png
   :width: 420

The verdicts, from the log::

    SIGNOFF PASS cdec_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bingata_cdec (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the top's run::

    PASS  mutants      2 of 2 items passed, 580 s
    PASS  lvs          7 of 7 items passed, 552 s
    PASS  slack        72 of 72 items passed, 587 s
    PASS  ir           2 of 2 items passed, 1014 s
    OPEN  drc          3 of 4 items passed, 1176 s
            fail rule/M4.W.3: 474 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
            note: the deck ran on 151 of the die's 754 windows; --seed draws others
    PASS  clocks       33 of 33 items passed, 1876 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=11699 power_mw=114.93 period_ns=1.111 setup_slack_ns=0.10142 hold_slack_ns=0.005582 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cdec_part``
     - ``bingata_cdec``
   * - Cells after synthesis / in the final layout
     - 16,877 / 18,301
     - 44,594 / 51,683
   * - Hold cells (``make added-cells``)
     - 366
     - 1,189
   * - Scan enable tree buffers
     - left to design-rule repair
     - 409
   * - Clock tree buffers (``make added-cells``)
     - 78
     - 1,093
   * - Mean ``clk`` insertion at SS / FF
     - 139.3 / 94.7 ps (timing views)
     - 300.2 / 204.1 ps (sign-off)
   * - Partition flops behind the top's register mean, SS / FF
     - -
     - 37.2 to 44.8 / 26.9 to 32.6 ps (46.1 / 35.0 designed)
   * - Setup / hold, worst over modes and SS, TT, FF (sign-off)
     - +68.9 / +6.8 ps
     - +101.4 / +5.6 ps
   * - Static drop, VDD / VSS (sign-off)
     - 0.197% / 0.210%
     - 1.46% / 1.12%
   * - Power on the workload at TT (sign-off)
     - 47.3 mW
     - 114.9 mW
   * - Full-load cells in the power table
     - 9.27, 9.09, 9.48, 9.60 mW
     - 29.66 mW (block 106.51 mW)
   * - Mutants caught, default / control draw
     - 29 of 30 / 18 of 20
     - 30 of 30 / 19 of 20
   * - DRC, LVS
     - pass, pass
     - open (tool row), pass

The top's hold cells are the 1,180 of its hold repair and 9 port buffers that
the repair sized to delay cells. The partition lags are those of the final
layout, each corner timed in a session of its own with sign-off's parasitics;
the means of the top's registers in that timing equal sign-off's.

The own checks, from the log::

    ok   474 of 474 M4.W.3 markers lie over a register file inside a partition copy; outside: []
    ok   693 of 693 M4.W.3 markers lie over a register file inside a partition copy; outside: []
    ok   803 of 803 M4.W.3 markers lie over a register file inside a partition copy; outside: []
    ok   combined VDD at 1.25 x full load: 2.072% (10.224 + 1.378 mV x 1.25), at most 3%
    ok   combined VSS at 1.25 x full load: 1.665% (7.855 + 1.469 mV x 1.25), at most 3%
    flat: func slow setup_wns 68.8 setup_tns 0.0 hold_wns 27.2 hold_tns 0.0
    flat: func fast setup_wns 291.5 setup_tns 0.0 hold_wns 5.6 hold_tns 0.0
    RESULT mbist_status 00000010
    PASS netlist_bist
    ok   idle at 2.2% of full load, at most 15%
    ok   one partition at 32.6% of full load, at most 40%
    ok   channels 10.692 and 11.880 um at most 12.0 um
    ok   42393 of 42579 flops behind clock gates (99.6%, at least 95%)
    ok   4978 of 124887 cells SLVT (4.0%, at most 32%)
    PASS manifest

Each own check's failing case was caught in the same run. The three marker
counts are the command's own draw of DRC windows and the draws of seeds 2 and
3. The power table in ``doc/`` and ``s10_power_breakdown.rst`` give the power
of every level. Against release 1.2.1 (run S9), the block draws 0.50 mW less
at full load (106.51 against 107.01 mW) and the top's cells as much less
(29.66 against 30.16 mW): the top's registers draw 0.94 mW less, since the
waiting entries of ``mem_ret`` no longer follow the head beat, and its clock
tree buffers 0.91 mW more (7.82 mW for 1,093 buffers against 6.91 mW for
871). Both power targets stay missed. The block holds 124,887 placed cells,
under S5's 125,927 and the 125,000 goal. Cell leakage at SS is 1.536 mW
(1.449 in S9), under S5's 1.797 mW. Hold at FF is +5.6 ps at the top and in
flat timing, on the path from ``u_tile_req.entry[0][13]`` to
``u_meta_cache.lookup_index[13]`` with 36.8 ps of clock skew, where S9 read
+9.0 and +8.1 ps. The drop maps of both rails and levels are
``s10_bingata_cdec_VDD.png`` and its three siblings, the added cells of each
level are in ``s10_added_cells_bingata_cdec.rst`` and
``s10_added_cells_cdec_part.rst``, and the worst setup and hold paths of each
level and mode, and of flat timing, are in ``s10_timing_excerpts.rst``. The
run wrote these records and maps, and they are committed as it wrote them.

What was not checked: the DRC windows that none of the three draws took (of
754 at the top and 96 in the partition), the function of the final netlists
with delays (the netlist BIST run is zero-delay), and the memory vendor's
layouts, which the GDS leaves empty.
