=====================================================
Run S16: functional repairs, both levels laid out anew
=====================================================

Run S16 is ``make -j2 signoff THREADS=8 RECORD_RUN=S16 SIGNOFF_ARGS=--record``
in a clean checkout of commit 048fa42. It rebuilt both levels from the
repaired RTL, with release 1.4's partition patch out of the build (the patch
flow runs at commit 0aa371f).

The repairs (commit messages give each cause): decoding waits for a ring slot
that belongs to its own tile; the ``mem_req`` gate follows the dispatch
credits; the miss table has 16 entries and 16 waiting slots; a register write
changes only its own register in the core, and the register handshake stays
in step across either reset; the TAP's instruction and BIST start take effect
on the falling edge of ``tck``; a BIST request held over ``rst_n`` starts no
run; done reads 0 from the starting Update-DR; the fail bits cross as data
qualified by done. Each case has a bench test that failed on release 1.4's
RTL (runs ``late_fill``, ``reset_cfg``, ``reset_core``, ``mbist_tap``, and
``make tap-status``) and passes on the repaired RTL.

Verdicts::

  SIGNOFF PASS cdec_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL bingata_cdec (not signed off): 25 passed; failed: gatesim, clocks, goals; open: drc

Top failures, each now a row in ``signoff/pending``::

  fail final/test=reset_core: fails from seed1, seed2, ones: ERROR checks: tile_req_ready not low during rst_n
  fail slew/func/TT: 70.049 ps (at most 60), u_clock_ctrl.clock_on[6]$_DFF_P_/CLK; 4 of 23220 pins over
  fail die_area_um2: 73038 (at most 73000)

Top figures: setup +129.9 ps, hold +7.4 ps, 46,906 synthesized cells (limit
48,000), power 117.49 mW in the sign-off's own workload figure. Partition:
setup +77.1 ps, hold +8.3 ps. The make run stopped at the top's sign-off, so
the own checks after it (ir_drop, power table check, hand-off and records of
added cells and timing excerpts) did not all run in S16, and the release
figures of the README's target table other than those above are not
re-measured. Release 1.5 is therefore not signed off at the top.

At the top, crossings (11 of 11), equivalence, rtl, coverage and mutants
pass in run S16. The mutant survivors are 25, 104 and 107; 25 and 104 are
new with the repairs and have no better test yet (a row in
``signoff/pending``).
