P3: partition sign-off
======================

Run P3 rebuilt ``cdec_part`` from RTL to GDS on commit 4e40df9 (three decode
contexts, the return read-ahead, the core sized for growth after placement)
and ran the whole sign-off on it. The run took 3 minutes of layout and 7.6
minutes of sign-off.

25 checks passed, among them bench, coverage, mutants (five survivors within
the bars), gatesim, equiv, structure, crossings, slack in all three modes at
both corners, clocks, sdc, routing, DRC and LVS. Three failed::

    FAIL  electrical   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]
    FAIL  ir           fail drop/VDD: 1.2623 % (at most 0.4), 8.84 mV at u_line_buf.g_macro[2].u_sram.u_macro (70.924, 15)
                       fail drop/VSS: 1.1396 % (at most 0.4), 7.98 mV at u_line_buf.g_macro[2].u_sram.u_macro (70.924, 15)
    ERROR record       error run: runs/signoff.csv has no row for cdec_part: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - Setup / hold slack
     - +61.1 / +6.9 ps
   * - Clock skew / insertion / clock slew
     - 29.7 ps / 256 ps / 30.4 ps
   * - Port skew
     - 13.7 ps
   * - Cells synthesized / placed, registers
     - 16,877 / 20,293, 5,026
   * - Standard-cell area, core, utilization
     - 3,343 um2, 8,820 um2, 55.6%
   * - Router violations
     - 0
   * - Power (workload window, TT)
     - 47.2 mW, of which 37.9 mW in the register files
   * - Static drop
     - 1.26% on VDD against the partition's 0.4%

The drop builds in the south row of register files. The grid reaches their
M4 supply bars only through M5 where a core strap happens to cross a macro,
so the fix is a macro grid with M5 straps over every register file, joined to
the M6 supply pins. The scan outputs need a buffer after their last flop, as
the other ports already have. The ``record`` row is written by the final run.
