=====================================================
Run S20: release 1.6's layouts signed off again
=====================================================

Run S20 is ``make -j2 signoff THREADS=8 RECORD_RUN=S20 SIGNOFF_ARGS=--record``
in a clean checkout of commit 7c1282a, with the locked limits beside it. It
took 60 minutes. It rebuilt both levels, ran the sign-off command on each, and
ran every own check and record after them. It follows the attempts at the
clock insertion limits (runs P27 to P30 and T42 to T52), none of which was
kept, so its flow and layouts are release 1.6's.

Verdicts::

  SIGNOFF PASS cdec_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN bingata_cdec (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

What it shows
=============

- Both final DEF files are byte for byte those of run S19, and the base-layer
  digests equal the committed ones of run S19 but for the run's name.
- Of the 105 figures in the partition's sign-off report and the 125 in the
  top's, all are equal to run S19's but the RTL simulation's run time
  (2.8 s against 3.1 s, and 3.6 s against 3.3 s). The mean ``clk`` arrival at
  SS reads 154.5 ps in the partition and 358.0 ps at the top.
- The top's ``drc`` item stays open under its ``tool:`` row, tried again:
  500 M4.W.3 markers on the command's draw of windows, and 802 and 899 on the
  draws of seeds 2 and 3, all over the register files inside the partition
  copies. ``nested_markers`` passes on all three and fails on a marker put
  outside the partitions.
- The power table (``doc/power_table.rst``), the drop maps and the project's
  own checks read as in run S19; the table now names run S20.

The pictures, the timing excerpts, the added-cell and spare reports and the
power breakdown of run S19 stand for this run, since its layouts and reports
are the same.
