S2: make signoff from a clean checkout
======================================

Run S2 is ``make -j2 signoff THREADS=8`` in a fresh clone of commit eb9d1ea,
with an empty build folder and no copy of the locked limits beside the
checkout. It rebuilt both levels from RTL to GDS and views, ran the sign-off
command on each, the project's own checks, and the own check that stands in
for the top's open DRC item, in 63 minutes on 15 cores.

The verdicts, from the log::

    SIGNOFF PASS cdec_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF OPEN bingata_cdec (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

Both runs compared their figures with ``runs/signoff.csv``, which runs P6 and
T6 recorded, and every figure came out the same to its printed digits
(``record``, 20 of 20 items at each level, for example setup slack 0.063353 ns
and wire length 7.611e+05 um at the top), so the layouts repeat at 8 threads. The lock check had
nothing to compare in the clone, since the locked limits are not part of the
checkout; the same configurations passed it in runs P6 and T6.

Excerpts of the rest of the log::

    own-checks: every check passed
    ok   idle at 1.4% of full load, at most 15%
    ok   one partition at 32.4% of full load, at most 40%
    flat: func fast setup_wns 293.5 setup_tns 0.0 hold_wns 7.8 hold_tns 0.0
    ok   514 of 514 M4.W.3 markers lie over a register file inside a partition copy; outside: []
    PASS nested_markers
    PASS: the bad input was caught

The first attempt, on commit a3fafb8, stopped in the top's final timing: the
func, shift and mbist stages ran side by side and shared one capture file,
which one of them deleted while another read it. The file is now named by
process (commit eb9d1ea), and the partition's sign-off in that first attempt
had already passed with its figures matched.
