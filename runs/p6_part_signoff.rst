P6: partition sign-off with strap-aligned macros
================================================

Run P6 rebuilt ``cdec_part`` from an empty build folder on commit 3a1654f,
which moves each register-file macro by at most half an M5 strap pitch so
that the rows cut by its halo end within 0.26 um of a core strap pair. The
whole sign-off ran with ``--record`` on commit 6356a06 (the same layout
inputs, with the pending row for the drop removed) and rewrote the
partition's rows of ``runs/signoff.csv``.

.. image:: cdec_part_p6.png
   :width: 560

The verdict, from the sign-off log::

    SIGNOFF PASS cdec_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Excerpts of the log and of the items in its report::

    PASS  lvs          7 of 7 items passed, 165 s
    PASS  drc          3 of 3 items passed, 413 s
            note: the deck ran on 36 of the die's 96 windows; --seed draws others
    PASS  power        3 of 3 items passed, 467 s
    PASS  ir           2 of 2 items passed, 520 s

    power  total     47.42 mW on the run test=workload, mode func, corner TT
    ir     drop/VDD  0.18929 % (at most 0.4), 1.32 mV at u_line_buf.g_macro[2].u_sram.u_macro (70.384, 15)
    ir     drop/VSS  0.14029 % (at most 0.4), 0.982 mV at u_line_buf.g_macro[2].u_sram.u_macro (70.384, 15)
    lvs    opens     0 of 21072 nets open
    lvs    shorts    0 shorts

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - P5
     - P6
   * - Setup / hold slack
     - +68.3 / +3.3 ps
     - +85.3 / +6.6 ps
   * - Clock skew / insertion
     - 33.5 / 249 ps
     - 21.0 / 200 ps
   * - Placed cells, standard-cell area
     - 20,772, 3,370 um2
     - 20,006, 3,321 um2
   * - Utilization
     - 55.9%
     - 55.4%
   * - Static drop VDD / VSS
     - passes / 0.414%
     - 0.189% / 0.140%
   * - Router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The hot spot of P5 is gone: the worst drop now sits on a line-buffer macro's
own supply bars, not on a row end. Hold inside the partition is +6.6 ps, which
was meant to cover the 4 to 6 ps by which flat timing across the hierarchy has
read hold inside a block worse than the block alone on other designs (the flow
repairs hold to 6 ps). The later record "T6: hold inside the partitions, flat and alone"
compared the paths one by one and found no such gap on this design.
The DRC deck ran on 36 of 96 windows, as the command samples them; the other
windows were not checked in this run.
