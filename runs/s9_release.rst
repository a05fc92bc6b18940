S9: the release run of release 1.2.1
====================================

Run S9 is ``make -j2 signoff THREADS=8 RECORD_RUN=S9 SIGNOFF_ARGS=--record``
in a fresh clone of commit 61ce2a6, with an empty build folder and a copy of
the locked limits beside the checkout, so the lock check compared them. It
rebuilt both levels from RTL to GDS and views, ran the sign-off command on
each, the project's own checks with their failing cases, two more draws of
the top's DRC windows, the drop of both levels together, the power table, the
power breakdown, the hand-off views and the records, in 65 minutes on
15 cores. The partition's layout came out as in run P12 and the top's as in
run T25, figure for figure (``p11_cells.rst``). Both sign-off runs wrote their
figures to ``runs/signoff.csv``, so their ``record`` check compared nothing.

.. image:: bingata_cdec_s9.png
   :width: 560

.. image:: cdec_part_s9.png
   :width: 420

The verdicts, from the log::

    SIGNOFF PASS cdec_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN bingata_cdec (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Excerpts of the top's run::

    PASS  mutants      2 of 2 items passed, 549 s
    PASS  lvs          7 of 7 items passed, 668 s
    PASS  slack        72 of 72 items passed, 736 s
    PASS  ir           2 of 2 items passed, 1268 s
    OPEN  drc          3 of 4 items passed, 1385 s
            fail rule/M4.W.3: 352 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
            note: the deck ran on 151 of the die's 754 windows; --seed draws others
    PASS  clocks       33 of 33 items passed, 2055 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... cell_area_um2=11693 power_mw=115.54 period_ns=1.111 setup_slack_ns=0.086925 hold_slack_ns=0.009039 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cdec_part``
     - ``bingata_cdec``
   * - Cells after synthesis / in the final layout
     - 16,877 / 18,301
     - 43,976 / 51,277
   * - Hold cells (``make added-cells``)
     - 366
     - 1,218
   * - Scan enable tree buffers
     - left to design-rule repair
     - 416
   * - Mean ``clk`` insertion at SS / FF
     - 139.3 / 94.7 ps (timing views)
     - 312.9 / 212.0 ps (sign-off)
   * - Setup / hold, worst over modes and SS, TT, FF (sign-off)
     - +68.9 / +6.8 ps
     - +86.9 / +9.0 ps
   * - Static drop, VDD / VSS (sign-off)
     - 0.197% / 0.210%
     - 1.46% / 1.12%
   * - Power on the workload at TT (sign-off)
     - 47.3 mW
     - 115.5 mW
   * - Full-load cells in the power table
     - 9.27, 9.09, 9.48, 9.60 mW
     - 30.16 mW (block 107.01 mW)
   * - Mutants caught, default / control draw
     - 29 of 30 / 18 of 20
     - 30 of 30 / 19 of 20
   * - DRC, LVS
     - pass, pass
     - open (tool row), pass

The top's hold cells are the 1,210 of its hold repair and 8 port buffers that
the repair sized to delay cells.

The own checks, from the log::

    ok   352 of 352 M4.W.3 markers lie over a register file inside a partition copy; outside: []
    ok   704 of 704 M4.W.3 markers lie over a register file inside a partition copy; outside: []
    ok   831 of 831 M4.W.3 markers lie over a register file inside a partition copy; outside: []
    ok   combined VDD at 1.25 x full load: 2.074% (10.239 + 1.378 mV x 1.25), at most 3%
    ok   combined VSS at 1.25 x full load: 1.663% (7.842 + 1.469 mV x 1.25), at most 3%
    flat: func slow setup_wns 68.8 setup_tns 0.0 hold_wns 21.0 hold_tns 0.0
    flat: func fast setup_wns 292.8 setup_tns 0.0 hold_wns 8.1 hold_tns 0.0
    ok   fault: MBIST status is known (00100110)
    ok   fault: MBIST status 00100110, expected 00100110
    PASS netlist_bist
    ok   idle at 2.0% of full load, at most 15%
    ok   one partition at 32.9% of full load, at most 40%
    ok   channels 10.692 and 11.880 um at most 12.0 um
    ok   42393 of 42579 flops behind clock gates (99.6%, at least 95%)
    ok   4786 of 124481 cells SLVT (3.8%, at most 32%)
    PASS manifest

Each own check's failing case was caught in the same run. The flat timing
check now times each corner in a session of its own, as sign-off does, so its
hold at FF is read as sign-off would read it. The three marker counts are the
command's own draw of DRC windows and the draws of seeds 2 and 3. The power
table in ``doc/`` and ``s9_power_breakdown.rst`` give the power of every
level. The block's 124,481 placed cells meet release 1.2's bound of S5's
125,927 and its goal of 125,000; the release still misses its targets for the
block's power (107.01 against 105.0 mW) and the top's cells (30.16 against
29.0 mW), and draws 0.48 mW more than S8 at full load. The run record of P11
to P16 and T21 to T27 gives the attempts and the top's spread. The drop maps
of both rails and levels are ``s9_bingata_cdec_VDD.png`` and its three
siblings, the added cells of each level are in
``s9_added_cells_bingata_cdec.rst`` and ``s9_added_cells_cdec_part.rst``, and
the worst setup and hold paths of each level and mode, and of flat timing, are
in ``s9_timing_excerpts.rst``. The run wrote these records and maps, and they
are committed as it wrote them. The routed top has no wiring fault, so the two
M1 loops of run S8 are gone.

What was not checked: the DRC windows that none of the three draws took (of
754 at the top and 96 in the partition), the function of the final netlists
with delays (the netlist BIST run is zero-delay), and the memory vendor's
layouts, which the GDS leaves empty.
