T3: top on the real partition views
===================================

Run T3 took ``bingata_cdec`` on commit 70f29a7 through scan, the clock tree
and global routing with the views of run P3, and stopped in detailed
routing::

    [ERROR DRT-0073] No access point for u_part3/disp_credit (cdec_part). 408 pins have none
    (cdec_part/clk N: 4, cdec_part/disp_addr[0] N: 4, ...)

All 408 pins lie on the partitions' west edge (dispatch, clock, reset, test,
BIST and scan), on a horizontal layer. The partition lays its tracks with an
offset so that its own pins sit on its own tracks, and the top placed each
partition at a computed point that put those pins between the top's tracks.
The south and north pins, on a vertical layer, were reached. The fix is to
place each partition so that its pins land on the top's tracks, and to keep
the top's supply metal off the pin columns.
