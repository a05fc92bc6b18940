====
Runs
====

Each row is one run of the layout flow or of synthesis. Setup and hold are the
worst slack in ps at the slow and fast corner, from the flow's own timing unless
the row says sign-off. Overflow is global-route overflow, and DRC is the count
of router violations. Area is standard-cell area without fill. The record named
in the last column says what the run decided.

.. list-table::
   :header-rows: 1
   :widths: 6 9 12 12 8 6 8 7 6 9 17

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - P1
     - 4b51013
     - cdec_part
     - placement
     - +89.4
     - 0
     - -6.7
     - 0
     - n/a
     - 2,807
     - p1_part_placement.rst
   * - T1
     - db7d82b
     - bingata_cdec
     - placement
     - +103.3
     - 0
     - +10.4
     - n/a
     - n/a
     - 10,710
     - t1_top_placement.rst
   * - P2
     - adbb8a6
     - cdec_part
     - GDS
     - +134.4 (sign-off)
     - 0
     - +10.9 (sign-off)
     - 0
     - 0
     - 3,095
     - p2_part_gds.rst
   * - T2
     - adbb8a6
     - bingata_cdec
     - GDS
     - +95.8
     - 0
     - +10.1
     - 0
     - 0
     - 15,877
     - t2_top_gds.rst
   * - S1
     - 8b85ad7
     - bingata_cdec
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 47,373 (all cells)
     - s1_top_size.rst
   * - P3
     - 4e40df9
     - cdec_part
     - GDS, sign-off
     - +61.1 (sign-off)
     - 0
     - +6.9 (sign-off)
     - 0
     - 0
     - 3,343
     - p3_part_signoff.rst
   * - P4
     - 1986b7f
     - cdec_part
     - GDS, sign-off
     - +104.7 (sign-off)
     - 0
     - +1.8 (sign-off)
     - 0
     - 0
     - 3,345
     - p4_part_grid.rst
   * - P5
     - fbef547
     - cdec_part
     - GDS, sign-off
     - +68.3 (sign-off)
     - 0
     - +3.3 (sign-off)
     - 0
     - 0
     - 3,370
     - p5_part_signoff.rst
   * - P6
     - 3a1654f
     - cdec_part
     - GDS, sign-off (PASS)
     - +85.3 (sign-off)
     - 0
     - +6.6 (sign-off)
     - 0
     - 0
     - 3,321
     - p6_part_signoff.rst
   * - T3
     - 70f29a7
     - bingata_cdec
     - detailed route (stopped)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - t3_top_pin_access.rst
   * - T4
     - b43cab6
     - bingata_cdec
     - GDS, sign-off in parts
     - +44.4 (sign-off, layout 2)
     - 0
     - +2.9 (flow, layout 3)
     - 0
     - 0
     - 14,200
     - t4_top_signoff.rst
   * - T5
     - b43cab6
     - bingata_cdec
     - GDS, logic sign-off
     - +86.2
     - 0
     - +10.1
     - 0
     - 0
     - 14,077
     - t5_top_logic.rst
   * - T6
     - 7775987
     - bingata_cdec
     - GDS, sign-off (OPEN: drc)
     - +63.4 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - 14,201
     - t6_top_signoff.rst
   * - S2
     - eb9d1ea
     - both
     - make signoff, clean checkout
     - +85.3 / +63.4 (sign-off)
     - 0
     - +6.6 / +8.9 (sign-off)
     - 0
     - 0
     - 3,321 / 14,201
     - s2_make_signoff.rst
   * - T7
     - f7dae7d
     - bingata_cdec
     - GDS, sign-off in parts
     - +117.0 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - 11,891
     - t9_top_hold.rst
   * - T8
     - 3becc69 (before the port buffers)
     - bingata_cdec
     - GDS, sign-off in parts
     - +120.6 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - 11,794
     - t9_top_hold.rst
   * - T9
     - 3becc69
     - bingata_cdec
     - GDS, sign-off in parts
     - +121.6 (sign-off)
     - 0
     - +11.9 (sign-off)
     - 0
     - 0
     - 11,805
     - t9_top_hold.rst
   * - S3
     - 28e0f3d
     - both
     - make signoff, clean checkout (release 1.0)
     - +85.3 / +121.6 (sign-off)
     - 0
     - +6.6 / +11.9 (sign-off)
     - 0
     - 0
     - 3,321 / 11,805
     - s3_release.rst
   * - P7
     - 8c0d59e (before the placer and hold repair changes)
     - cdec_part
     - GDS, sign-off slack and electrical
     - +110.6 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 3,256
     - t14_clock_hold.rst
   * - P8
     - 8c0d59e (before the input budget and via resistances)
     - cdec_part
     - GDS, whole sign-off
     - +121.9 (sign-off)
     - 0
     - +8.6 (sign-off)
     - 0
     - 0
     - 3,239
     - t14_clock_hold.rst
   * - P9
     - 8c0d59e
     - cdec_part
     - GDS, sign-off in parts
     - +122.6 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     - 3,255
     - t14_clock_hold.rst
   * - T10
     - 8c0d59e (SLVT tree, lag, repairs; S3 views, 4 threads)
     - bingata_cdec
     - GDS, sign-off slack and electrical
     - +99.1 (sign-off)
     - 0
     - +4.6 (sign-off)
     - 0
     - 0
     - n/a
     - t14_clock_hold.rst
   * - T11
     - 8c0d59e (without gate copies; P7 views)
     - bingata_cdec
     - GDS
     - +88.0
     - 0
     - +10.1
     - 0
     - 0
     - n/a
     - t14_clock_hold.rst
   * - T12
     - 8c0d59e (before loops were kept)
     - bingata_cdec
     - detailed route, one loop
     - +79.4
     - 0
     - +10.1
     - 0
     - 0
     - n/a
     - t14_clock_hold.rst
   * - T13
     - T12 with the largest clock gates barred
     - bingata_cdec
     - GDS
     - +80.7
     - 0
     - +10.2
     - 0
     - 0
     - n/a
     - t14_clock_hold.rst
   * - T14
     - 8c0d59e
     - bingata_cdec
     - GDS, sign-off in parts
     - +79.5
     - 0
     - +10.1
     - 0
     - 0
     - 11,784
     - t14_clock_hold.rst
   * - T15
     - T14 with groups of 24 flops a gate copy
     - bingata_cdec
     - clock tree
     - +29.4
     - 0
     - -39.4
     - n/a
     - n/a
     - n/a
     - t14_clock_hold.rst
   * - S4
     - 8c0d59e
     - both
     - make signoff, clean checkout; stopped at a failing own-check test
     - +122.6 / n/a (sign-off)
     - 0
     - +7.7 / n/a (sign-off)
     - 0
     - 0
     - 3,255 / 11,784
     - s5_release.rst
   * - S5
     - 22d838c
     - both
     - make signoff, clean checkout (release 1.1)
     - +122.6 / +91.0 (sign-off)
     - 0
     - +7.7 / +5.7 (sign-off)
     - 0
     - 0
     - 3,255 / 11,784
     - s5_release.rst
   * - T16
     - f455198, with the tree and skid changes
     - bingata_cdec
     - GDS; power table
     - +89.6
     - 0
     - +10.4
     - 0
     - 0
     - 11,780
     - t16_power.rst
   * - T17
     - T16, 32 flops a gate copy
     - bingata_cdec
     - GDS; power table
     - +92.0
     - 0
     - +10.1
     - 0
     - 0
     - 11,593
     - t16_power.rst
   * - T18
     - T16, with the enable flops moved
     - bingata_cdec
     - GDS; power table
     - +84.0
     - 0
     - +10.0
     - 0
     - 0
     - 11,773
     - t16_power.rst
   * - T19
     - 7d21afa and a8f00ee
     - bingata_cdec
     - GDS; power table
     - +94.6
     - 0
     - +10.3
     - 0
     - 0
     - 11,675
     - t16_power.rst
   * - T20
     - T19, 32 flops and 40 um a copy
     - bingata_cdec
     - GDS; power table
     - +77.8
     - 0
     - +10.2
     - 0
     - 0
     - 12,174
     - t16_power.rst
   * - P10
     - 70a8245
     - cdec_part
     - GDS and views
     - +115.3 (sign-off's SPEF)
     - 0
     - +7.3 (sign-off's SPEF)
     - 0
     - 0
     - 3,255
     - t16_power.rst
   * - S6
     - 049f7a3
     - both
     - make signoff, clean checkout; top insertion 330.0 ps, stopped by a full disk in the top's sign-off
     - +122.6 / n/a (sign-off)
     - 0
     - +7.7 / n/a (sign-off)
     - 0
     - 0
     - 3,255 / 11,669
     - s8_release.rst
   * - S7
     - bba0101
     - both
     - make signoff, clean checkout; every check ran, stopped in the record step
     - +122.6 / +71.8 (sign-off)
     - 0
     - +7.7 / +6.7 (sign-off)
     - 0
     - 0
     - 3,255 / 11,683
     - s8_release.rst
   * - S8
     - e6d53d2
     - both
     - make signoff, clean checkout (release 1.2)
     - +122.6 / +71.8 (sign-off)
     - 0
     - +7.7 / +6.7 (sign-off)
     - 0
     - 0
     - 3,255 / 11,683
     - s8_release.rst
   * - P11
     - 34affa0, hold padded at missing ends only
     - cdec_part
     - GDS and views
     - +114.6
     - 0
     - +6.5
     - 0
     - 0
     - 3,241
     - p11_cells.rst
   * - P12
     - P11, setup repair on failing paths (6283392)
     - cdec_part
     - GDS and views; power table
     - +68.8
     - 0
     - +8.1
     - 0
     - 0
     - 3,242
     - p11_cells.rst
   * - P13
     - P12, slack given for area and power
     - cdec_part
     - GDS and views
     - +58.4
     - 0
     - +5.5
     - 0
     - 0
     - 3,272
     - p11_cells.rst
   * - P14
     - P11, scan enable tree by location
     - cdec_part
     - GDS and views
     - +79.5
     - 0
     - +7.3
     - 0
     - 0
     - 3,243
     - p11_cells.rst
   * - P15
     - P14, skew bound 30 ps
     - cdec_part
     - GDS and views
     - +65.4
     - 0
     - +6.8
     - 0
     - 0
     - 3,245
     - p11_cells.rst
   * - T21
     - 34affa0, scan enable tree; P11's views
     - bingata_cdec
     - GDS
     - +153.4
     - 0
     - +8.9
     - 0
     - 0
     - 11,687
     - p11_cells.rst
   * - T22
     - T21, setup repair on failing paths
     - bingata_cdec
     - GDS
     - +44.6
     - 0
     - +7.1
     - 0
     - 0
     - 11,695
     - p11_cells.rst
   * - T23
     - 34affa0; P12's views
     - bingata_cdec
     - GDS; power table
     - +132.1
     - 0
     - +7.7
     - 0
     - 0
     - 11,726
     - p11_cells.rst
   * - T24
     - 29670e1; P12's views
     - bingata_cdec
     - GDS; power table
     - +152.7
     - 0
     - +8.2
     - 0
     - 0
     - 11,717
     - p11_cells.rst
   * - T25
     - 61ce2a6; P12's views
     - bingata_cdec
     - GDS; power table; sign-off slack, electrical and clocks
     - +86.7
     - 0
     - +9.0
     - 0
     - 0
     - 11,693
     - p11_cells.rst
   * - T26
     - 34affa0; S8's views (S8 repeated)
     - bingata_cdec
     - GDS
     - +71.8
     - 0
     - +8.3
     - 0
     - 0
     - 11,683
     - p11_cells.rst
   * - P16
     - P12, placement and repairs that price power
     - cdec_part
     - GDS and views; power table
     - +79.3 (after routing)
     - 0
     - +7.4 (after routing)
     - 0
     - 0
     - 3,236
     - p11_cells.rst
   * - T27
     - T25, 2 % of area for 1 % of power; P12's views
     - bingata_cdec
     - GDS; power table
     - +110.9 (after routing)
     - 0
     - +10.2 (after routing)
     - 0
     - 0
     - 11,678
     - p11_cells.rst
   * - S9
     - 61ce2a6
     - both
     - make signoff, clean checkout (release 1.2.1)
     - +68.9 / +86.9 (sign-off)
     - 0
     - +6.8 / +9.0 (sign-off)
     - 0
     - 0
     - 3,242 / 11,693
     - s9_release.rst
   * - T28
     - 61ce2a6 and the gate on the fill entries; P12's views
     - bingata_cdec
     - GDS; power table
     - +68.9
     - 0
     - +4.5
     - 0
     - 0
     - 11,651
     - p11_cells.rst
   * - T29
     - 71e2a6f; P12's views
     - bingata_cdec
     - GDS; power table
     - +101.4
     - 0
     - +5.6
     - 0
     - 0
     - 11,699
     - p11_cells.rst
   * - S10
     - 11dde68
     - both
     - make signoff, clean checkout (release 1.2.2)
     - +68.9 / +101.4 (sign-off)
     - 0
     - +6.8 / +5.6 (sign-off)
     - 0
     - 0
     - 3,242 / 11,699
     - s10_release.rst
   * - T30a
     - 11dde68, clock tree skew bound 45 ps; S10's placement
     - bingata_cdec
     - clock tree
     - +38.5
     - 0
     - -45.3 (before hold repair)
     - -
     - -
     - -
     - p11_cells.rst
   * - T30b
     - 11dde68, sink clusters of up to 32 within 100 um; S10's placement
     - bingata_cdec
     - clock tree
     - +27.2
     - 0
     - -49.7 (before hold repair)
     - -
     - -
     - -
     - p11_cells.rst
   * - T30c
     - T30a and T30b together; S10's placement
     - bingata_cdec
     - clock tree
     - +46.4
     - 0
     - -51.4 (before hold repair)
     - -
     - -
     - -
     - p11_cells.rst
   * - P17
     - 36a4145 without the skew and hold settings, spare flops hung before the tree
     - cdec_part
     - GDS and views
     - +96.2
     - 0
     - +6.2
     - 0
     - 0
     - -
     - p17_spare_trees.rst
   * - P17a
     - P17, spare flops hung after the tree
     - cdec_part
     - GDS and views
     - +111.8
     - 0
     - +6.0
     - 0
     - 0
     - -
     - p17_spare_trees.rst
   * - P17b to P17i
     - P17a, control groups moved or left out, sink clusters, buffer distance, skew of 40 ps
     - cdec_part
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - p17_spare_trees.rst
   * - P17h
     - P17a, 25 ps of skew
     - cdec_part
     - GDS and views; sign-off slack
     - +93.7 (sign-off)
     - 0
     - +3.0 (sign-off)
     - 0
     - 0
     - 3,258
     - p17_spare_trees.rst
   * - P18
     - P17h, hold repair to 10 ps (36a4145)
     - cdec_part
     - GDS and views; sign-off slack, power
     - +91.1 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 3,262
     - p17_spare_trees.rst
   * - T31
     - 36a4145 on P17h's views, BUFx8 on the trunk
     - bingata_cdec
     - GDS
     - +91.2
     - 0
     - +10.2
     - 0
     - 0
     - -
     - p17_spare_trees.rst
   * - T32
     - T31 on run S10's partition views
     - bingata_cdec
     - clock tree
     - +40.3
     - 0
     - -44.2 (before hold repair)
     - -
     - -
     - -
     - p17_spare_trees.rst
   * - T33
     - T31 without the top's spares
     - bingata_cdec
     - clock tree
     - +23.2
     - 0
     - -41.2 (before hold repair)
     - -
     - -
     - -
     - p17_spare_trees.rst
   * - T34
     - 36a4145 on P18's views
     - bingata_cdec
     - GDS
     - +107.2
     - 0
     - +10.4
     - 0
     - 0
     - -
     - p17_spare_trees.rst
   * - T35
     - T34, 40 and 50 ps of skew
     - bingata_cdec
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - p17_spare_trees.rst
   * - T36
     - T34, trunk of BUFx16f and BUFx24
     - bingata_cdec
     - clock tree
     - +53.9
     - 0
     - -52.5 (before hold repair)
     - -
     - -
     - -
     - p17_spare_trees.rst
   * - T37
     - T34, trunk of BUFx12f to BUFx24 (09de254)
     - bingata_cdec
     - GDS; sign-off slack, power
     - +68.9 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0
     - -
     - p17_spare_trees.rst
   * - T38
     - T34, slew aim at 0.45
     - bingata_cdec
     - clock tree
     - +77.8
     - 0
     - -53.9 (before hold repair)
     - -
     - -
     - -
     - p17_spare_trees.rst
   * - S11
     - d141517
     - both
     - make signoff, clean checkout; top clock check failed
     - +91.1 / +68.9 (sign-off)
     - 0
     - +7.5 / +6.4 (sign-off)
     - 0
     - 0
     - 3,262 / 11,837
     - s12_release.rst
   * - P19
     - S11, timing repair without SLVT cells
     - cdec_part
     - GDS and views
     - +56.2
     - 0
     - +12.5
     - 0
     - 0
     - -
     - p17_spare_trees.rst
   * - T39
     - S11's top with an ECO of three larger leaf buffers
     - bingata_cdec
     - ECO and GDS; sign-off slack and clocks
     - +68.9 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0
     - -
     - s12_release.rst
   * - T39a
     - T39 and a buffer at each of five enable flops (b02298e)
     - bingata_cdec
     - ECO and GDS
     - +61.2
     - 0
     - +9.7
     - 0
     - 0
     - -
     - s12_release.rst
   * - S12
     - b02298e
     - both
     - make signoff, clean checkout (release 1.3)
     - +91.1 / +68.9 (sign-off)
     - 0
     - +7.5 / +6.4 (sign-off)
     - 0
     - 0
     - 3,262 / 11,838
     - s12_release.rst
   * - P20
     - S12's partition with the wake patch (d31b2c2)
     - cdec_part
     - patch, views and GDS; sign-off
     - +91.0 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 3,262
     - s15_patch.rst
   * - T40
     - S12's top on P20's views and GDS (1b150f7)
     - bingata_cdec
     - timing, views and GDS; sign-off (frozen refused, partition report stale)
     - +68.9 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0
     - 11,838
     - s15_patch.rst
   * - S13
     - 8aeff5a
     - both
     - make signoff, clean checkout; stopped at the partition's sign-off
     - -
     - -
     - -
     - 0
     - 0
     - -
     - s15_patch.rst
   * - S14
     - f69ba29
     - both
     - make signoff, clean checkout; partition sign-off, then stopped at the partition-power case
     - +91.0 (sign-off)
     - 0
     - +7.5 (sign-off)
     - 0
     - 0
     - 3,262 / 11,838
     - s15_patch.rst
   * - S15
     - 0aa371f
     - both
     - make signoff, clean checkout (release 1.4)
     - +91.0 / +68.9 (sign-off)
     - 0
     - +7.5 / +6.4 (sign-off)
     - 0
     - 0
     - 3,262 / 11,838
     - s15_patch.rst
   * - S16
     - 048fa42
     - both
     - sign-off (partition PASS, top FAIL)
     - +129.9 (sign-off, top); +77.1 (partition)
     - 0
     - +7.4 (top); +8.3 (partition)
     - n/a
     - n/a
     - 12,257 (top)
     - s16_repairs.rst
   * - P21
     - e19c5aa
     - both
     - final layouts and views of the repaired RTL (working build; base-layer digests)
     - +56.2 / +120.1
     - 0
     - +11.0 / +10.1
     - 0
     - 0
     - 3,259 / -
     - s17_release.rst
   * - P22
     - f40b419
     - both
     - final layouts with the top's buffer_far ECO and 51% bands (working build)
     - +56.2 / +120.0
     - 0
     - +11.0 / +10.0
     - 0
     - 0
     - 3,259 / 12,334
     - s17_release.rst
   * - S17
     - ed76df5
     - both
     - make signoff, clean checkout (release 1.5); partition PASS, top OPEN (DRC tool row)
     - +77.1 / +133.8 (sign-off)
     - 0
     - +8.3 / +7.4 (sign-off)
     - 0
     - 0
     - 3,259 / 12,334
     - s17_release.rst
   * - P23
     - 7a86c7d
     - bingata_cdec
     - final layout of the mended TAP, ECO without hold repair (working build)
     - +127.1
     - 0
     - -1.6
     - 0
     - 0
     - 12,345
     - s19_release.rst
   * - P24
     - 3c68526
     - bingata_cdec
     - final layout, ECO hold repair at missed ends (working build)
     - +127.1
     - 0
     - +10.2
     - 0
     - 0
     - 12,345
     - s19_release.rst
   * - T41
     - 3c68526
     - bingata_cdec
     - sign-off of P24, crossings, slack, clocks, electrical, equiv, rtl, structure (clocks failed)
     - +131.6 (sign-off)
     - 0
     - +10.3 (sign-off)
     - n/a
     - n/a
     - 12,345
     - s19_release.rst
   * - P25
     - not committed
     - bingata_cdec
     - ECO clock buffers at the leaf drivers (working build, not kept)
     - +128.3
     - 0
     - -15.0
     - 0
     - 0
     - 12,345
     - s19_release.rst
   * - P26
     - e000381
     - bingata_cdec
     - final layout with the enable flops on their nearest leaves (working build)
     - +97.3
     - 0
     - +10.1
     - 0
     - 0
     - 12,302
     - s19_release.rst
   * - S18
     - e000381
     - both
     - make signoff, clean checkout; partition PASS, top OPEN (DRC tool row); stopped at the top's base-layer comparison
     - +77.1 / +97.3 (sign-off)
     - 0
     - +8.3 / +10.0 (sign-off)
     - 0
     - 0
     - 3,259 / 12,302
     - s19_release.rst
   * - S19
     - 1858cff
     - both
     - make signoff, clean checkout (release 1.6); partition PASS, top OPEN (DRC tool row)
     - +77.1 / +97.3 (sign-off)
     - 0
     - +8.3 / +10.0 (sign-off)
     - 0
     - 0
     - 3,259 / 12,302
     - s19_release.rst
   * - P27
     - 7c1282a + p27.patch
     - cdec_part
     - final layout and views, wide trunk wires (working build, not kept)
     - +91.4
     - 0
     - +10.1
     - 0
     - 0
     - 3,251
     - p27_clock_insertion.rst
   * - P28
     - 7c1282a + p28.patch
     - cdec_part
     - final layout and views, BUFx4f SLVT clk driver (working build, not kept)
     - +109.6
     - 0
     - +10.3
     - 0
     - 0
     - 3,412
     - p27_clock_insertion.rst
   * - P29
     - 7c1282a + p29.patch
     - cdec_part
     - final layout and views, P28 and gate copies of 24 flops (working build, not kept)
     - +60.5
     - 0
     - +10.4
     - 0
     - 0
     - 3,338
     - p27_clock_insertion.rst
   * - P30
     - 7c1282a + p30.patch
     - cdec_part
     - final layout and views, gate copies of 24 flops (working build, not kept)
     - +53.0
     - 0
     - +10.3
     - 0
     - 0
     - 3,246
     - p27_clock_insertion.rst
   * - T42
     - 7c1282a + t42.patch
     - bingata_cdec
     - final layout, root gates of more than 48 sinks copied (working build, not kept)
     - +27.8
     - 0
     - +10.5
     - 0
     - 0
     - 12,390
     - p27_clock_insertion.rst
   * - T43
     - 7c1282a + t43.patch
     - bingata_cdec
     - final layout, root gates of more than 96 sinks copied (working build, not kept)
     - +138.5
     - 0
     - +11.6
     - 0
     - 0
     - 12,358
     - p27_clock_insertion.rst
   * - T44
     - 7c1282a + t44.patch
     - bingata_cdec
     - final layout, port buffer moved toward the tree (working build, not kept)
     - +149.7
     - 0
     - +10.3
     - 0
     - 0
     - 12,368
     - p27_clock_insertion.rst
   * - T45
     - 7c1282a + t45.patch
     - bingata_cdec
     - final layout, T44 and repair of failing paths under 60 ps (working build, not kept)
     - +97.2
     - 0
     - +10.7
     - 0
     - 0
     - 12,281
     - p27_clock_insertion.rst
   * - T46
     - 7c1282a + t46.patch
     - bingata_cdec
     - final layout, T44 on P30's views (working build, not kept)
     - +74.8
     - 0
     - +11.4
     - 0
     - 0
     - 12,292
     - p27_clock_insertion.rst
   * - T47
     - 7c1282a + t47.patch
     - bingata_cdec
     - final layout, T45 on P30's views (working build, not kept)
     - +66.4
     - 0
     - +10.9
     - 0
     - 0
     - 12,258
     - p27_clock_insertion.rst
   * - T48
     - 7c1282a + t48.patch
     - bingata_cdec
     - final layout, T47 and T43's copies (working build, not kept)
     - +50.1
     - 0
     - +10.7
     - 0
     - 0
     - 12,245
     - p27_clock_insertion.rst
   * - T49
     - 7c1282a + t49.patch
     - bingata_cdec
     - final layout, T44 and repair of failing paths alone (working build, not kept)
     - +59.3
     - 0
     - +10.4
     - 0
     - 0
     - 12,280
     - p27_clock_insertion.rst
   * - T50
     - 7c1282a + t50.patch
     - bingata_cdec
     - final layout, T44 and repair without threshold swaps (working build, not kept)
     - +125.6
     - 0
     - +10.6
     - 0
     - 0
     - 12,377
     - p27_clock_insertion.rst
   * - T51
     - 7c1282a + t51.patch
     - bingata_cdec
     - final layout, T44 and power recovery (working build, not kept)
     - +75.3
     - 0
     - +10.8
     - 0
     - 0
     - 12,357
     - p27_clock_insertion.rst
   * - T52
     - 7c1282a + t52.patch
     - bingata_cdec
     - final layout, port buffer legalized alone (working build, not kept)
     - +95.7
     - 0
     - +10.6
     - 0
     - 0
     - 12,303
     - p27_clock_insertion.rst
   * - S20
     - 7c1282a
     - both
     - make signoff, clean checkout (release 1.6's layouts again); partition PASS, top OPEN (DRC tool row)
     - +77.1 / +97.3 (sign-off)
     - 0
     - +8.3 / +10.0 (sign-off)
     - 0
     - 0
     - 3,259 / 12,302
     - s20_release.rst
