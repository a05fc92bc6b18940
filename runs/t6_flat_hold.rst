T6: hold inside the partitions, flat and alone
==============================================

The README and the record of run P6 say that flat timing has read hold inside
a partition 4 to 6 ps worse than the partition alone, and the flow repairs the
partition's hold to 6 ps for that reason. This record checks the claim path by
path on the layouts of runs P6 and T6. No layout stage was run again. The
router's timer read the routed databases, netlists and parasitics of both runs,
in one session a corner, in func mode: the partition alone with its own SDC,
and the flat design with the top's SDC, as ``flat_timing`` does. Each was timed
once with the parasitics that the layout flow extracted and once with those
that the sign-off command extracted for its own runs.

The claim does not hold on this design. With the sign-off's parasitics in
both, the 400 worst hold endpoints of ``u_part0`` at FF read the same slack
flat and alone to within 0.01 ps, and the worst register path inside every
copy reads +7.60 ps flat, exactly the +7.6 ps of P6's sign-off. With the flow's
parasitics all but two of them agree as closely, and the 200 worst setup
endpoints at SS agree to within 0.03 ps. The two exceptions are dispatch
registers, which read 2.3 ps better flat for the reason given below.

Where the hold slack comes from
-------------------------------

The worst path inside a copy is the same in both analyses, the scan hop
``u_ctx.width1[1][0]`` to ``u_ctx.width1[0][0]`` at FF. Times are in ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - P6 sign-off, partition alone
     - T6 flat timing, ``u_part0``
   * - Clock slew at the partition's ``clk`` pin
     - 29.6 (the SDC's BUFx4 driving cell)
     - 19.4 (the top's tree)
   * - Launch / capture clock latency
     - 97.7 / 120.3
     - 233.1 / 272.6
   * - Reconvergence credit
     - 15.6
     - 32.6
   * - Skew after the credit
     - 7.0
     - 6.9
   * - Uncertainty, hold time of the flop, clock-to-Q
     - 8.0, 6.80, 29.4
     - 8.0, 6.85, 29.5
   * - Parasitics
     - the sign-off's extraction
     - the flow's extraction
   * - Slack
     - +7.6
     - +7.8

Flat timing credits the top's tree as common clock path, so its longer latency
cancels and no reconvergence credit is missing. Both sessions derate cells and
nets by 5% each way and read the same FF Liberty for the flops. The register
files are derated by 10% alone and by 5% flat, because the top's SDC derates
only its own SRAMs. That changes only paths into or out of the register
files, and none of them is among the worst.

The partition's clock pin is driven harder by the top than by its SDC
---------------------------------------------------------------------

The partition's SDC drives ``clk`` with a BUFx4 cell, as the sign-off
configuration asks of every port, clocks included. The top's tree is faster at
the pin: 12.1 to 19.5 ps at FF and 25.0 to 40.6 ps at SS over the four copies,
against 29.6 and 60.6 ps alone. The ungated branch of the partition's tree
and its root clock gate part right at the ``clk`` port, so paths from gated
flops into the dispatch registers of ``u_clock``, which sit on the ungated
branch, start their skew at the pin and get no reconvergence credit alone. The
ungated branch begins with ``clkbuf_0_clk``, an HB1xp67 delay cell of 70 ps at
SS, and the gated one with the root clock gate, and the two answer the slow
edge differently. Timed alone with the top's edge at ``clk``, the worst of
these paths at SS, ``u_fetch.entry_tag[2][7]`` to
``u_clock.dispatch_tag[14]``, reads what flat timing reads.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Session at SS
     - ``clk`` slew
     - Skew after credit
     - Slack
   * - P6 sign-off, partition alone
     - 60.6
     - 45.8
     - +14.9
   * - Partition alone, ``clk`` at the top's slew
     - 40.3
     - 39.7
     - +22.6
   * - T6 flat timing, ``u_part0``
     - 40.3
     - 39.2
     - +23.1

The last two rows read the flow's parasitics, on which the partition alone
with its BUFx4 reads +15.0 ps, as P6 does. The difference favours the flat
design by up to 8.1 ps at SS and 2.3 ps at FF, where these paths are not among
the worst. The block's sign-off is the pessimistic side, so neither the SDC
nor the view is changed. The wire from the top's last clock buffer to a copy's
``clk`` pin adds about 1 ps in the top's sign-off.

Parasitics and the partition's timing view
------------------------------------------

The flow's extraction gives about 10% more capacitance than the sign-off's (the
median partition net has 13% more), and slightly less resistance. This, not
the boundary, is why flat setup reads 27 ps worse than the top's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Flat timing, func
     - Flow's parasitics (T6 check)
     - Sign-off's parasitics
     - Sign-off
   * - Setup at SS, worst path (fill beat into ``u_part2``)
     - +37.5
     - +64.6
     - +63.4 (T6, through the view)
   * - Hold at FF, worst register path (inside every copy)
     - +7.80
     - +7.60
     - +7.6 (P6)
   * - Hold at SS, worst register path
     - +20.5
     - +19.8
     -

With the sign-off's parasitics in both, the top's sign-off times the boundary
paths through the partition's timing view within a few ps of flat timing. On
the 15 worst paths each way, the view reads hold into a copy 1.7 to 3.0 ps
worse than flat timing, hold out of a copy 0.3 to 1.9 ps better, and setup
into a copy 4.6 ps worse to 0.9 ps better. The 0.3 to 1.9 ps on paths out of a
copy is the only place where the view is optimistic, and the top's own hold
repair leaves those paths above +19 ps.

The views themselves are written as the ASAP7 notes of the sign-off command
ask: one session a corner, with only that corner's Liberty and parasitics, and
the SDC read with ``SDC_NO_DRIVER`` so that no port has a driving cell. The
fast view written again from P6's database is identical to P6's, and a copy
written with the driving cells left in is identical too, so the router's timer
does not fold the clock driver into the view's arcs.

What was not checked
--------------------

Only func mode was compared path by path. Shift and mbist read the same worst
hold paths in every report of both runs. Endpoints were matched path by path in
``u_part0`` alone, and the other copies only through their worst paths. The
typical corner has no flat timing. Setup out of a copy was not compared,
because its worst endpoints at the top are scan output ports, whose budget
refers to another mean clock arrival in flat timing. The reason for the view's
0.3 to 1.9 ps on hold out of a copy was not traced.
