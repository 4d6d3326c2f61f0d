First full pass: placement to routing and ECO
==============================================

The whole design at two lanes went through the flow for the first time with the
flow scripts of commit cc5bf07 (run full-cc5bf07: the flow's own figures at each
stage, slow corner for setup and fast corner for hold, estimated or extracted
parasitics as each stage has them).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - cells
     - SLVT
   * - place (with setup repair)
     - -29.5
     - -825
     - -14.7 (slow)
     - 73,814
     - 8.4%
   * - clock tree
     - -16.5
     - -703
     - +5.7
     - 85,466
     - 12.1%
   * - global route
     - -600.1
     - -238,994
     - -14.7
     - 85,466
     - 12.1%
   * - detailed route
     - -456.3
     - -112,160
     - -8.2
     - 85,466
     - 12.1%
   * - ECO
     - -330.5
     - -135,995
     - -7.2
     - 89,865
     - 14.5%

Placement met its aim (about -35 ps, 5% of the period, at the slow corner) after the
fetch-side and lane-side RTL changes of commits a058c84 and the lane timing
commit before it: the chain detector, the builder's out_ready fan-out and the
retirement head had been 400 ps short.

The clock tree gives core_clk an insertion of 297 to 345 ps at the slow corner
(47 ps of skew over 21,329 sinks) and axi_clk 312 ps with 0.6 ps of skew, so
the two trees' mean arrivals are balanced as the plan asks.

Global routing has no overflow on any layer. M6 is the busiest layer at 50% of
its capacity, as the cut table of the specification predicts, and 16% of the M6
global cells are over their track count by the guides alone (before
blockages), against under 2% on every other layer. The congestion map is
the congestion map picture in ``runs/``.

Timing falls apart from the clock tree to routing, by 440 to 580 ps. The worst
path, from the builder's retirement queue to its capture register, spends 623
ps in two cells (an AND4x1 and an INVx1) that drive the retire bus's select
across the middle region: placement repaired these nets against estimated
wires, and routing over the congested M6 lengthened them. The next group is the
bank read data from the list macros of bank 3 to its read register (-430 ps).
Detailed routing leaves 90 violations (53 shorts, 21 end-of-line keep-outs, 7
cut spacing and 9 others).

The ECO stage repaired setup on the routed database and inserted 4,400 cells,
but its re-route left 26,683 router violations, so its database is worse than
the routed one. The ECO must re-route only the nets that it touched.

Cause and next fix: the retire bus and the bank read data cross the middle on
long M6 wires with small drivers. The next runs repair design rules and timing
after global routing with the global-route parasitics (before detailed
routing), keep the builder's capture register beside the lanes' retire mux, and
redo the ECO incrementally.

The committed flow (commit a182621, run ci-a182621 from a clean checkout as CI
runs it) repairs design rules and timing after global routing. Placement and
the clock tree give the same figures as above. Detailed routing then ends at
-208.8 ps of setup slack, +4.6 ps of hold and 11,566 router violations, and the
ECO stage, which now re-routes only the nets that it touched, at -101.2 ps
(TNS -17,046 ps), +2.4 ps of hold, 86 router violations and 91,343 cells.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - router violations
     - cells
   * - full-cc5bf07, ECO
     - -330.5
     - -7.2
     - 26,683
     - 89,865
   * - ci-a182621, ECO
     - -101.2
     - +2.4
     - 86
     - 91,343

Not run: the whole sign-off (DRC, LVS, IR drop, sign-off timing at three
corners), the capture-mode timing and the idle power after the clock tree.
