Static drop: the third grid through the flow
=============================================

The third trial on the routed layout of signoff-09e85b1 chose dense M5 over
the residual channel with M6 every 4.32 um and M7 every 7.2 um (run ir3-c,
2.75% and 2.58% in the corrected model). We built that grid in the grid script
and ran the flow. It did not route, so we went back to the trial model, found
a grid that leaves M6 and M7 alone, and built that one.

The ir3-c grid in the flow
--------------------------

The grid stage drew the channel straps in the database after pdngen (12
straps, each joined to 249 or 250 rails and 31 M6 straps) and pdngen drew the
denser M6 and M7, 17.9% and 15.7% of their tracks. Global routing had no
overflow, but timing on the global routes was much worse than before, and the
detailed router and the ECO could not close the layout (run ir3c-flow):

.. code-block:: text

   figures: stage route/unrepaired setup_wns_ps -730.6 ...
   figures: stage route/global setup_wns_ps -346.9 setup_tns_ps -19398 ...
   route: 15 violations left in build/route/drc.rpt
   eco: round 1 from setup -191.9 ps, hold 6.0 ps and 34 pins over a slew limit
   route: call 2 leaves 2268 violations
   eco: round 2 from setup -74.6 ps, hold 7.9 ps and 2 pins over a slew limit
   route: call 3 leaves 2446 violations

Most of the ECO's violations were M6 shorts and spacing faults over the macros
of banks 2 and 3 near the south edge (x = 200 to 320 um, y = 0 to 40 um). The lanes'
outputs cross those macros to the builder, and over a macro M6 is the only
horizontal layer. The denser M6 took 4.8% of the M6 resource (1,482,636 to
1,410,996 in the router's count), and the buses had no room left for the ECO's
buffers. We stopped the run.

Back to the model
-----------------

The trials say where the grid matters. Dense M5 alone in the channel (ir3-a)
mends the channel, and what is left near 2.9% are busy cells elsewhere, chiefly
clock buffers at the south edge. The rails are 18 nm wide, and the core M5
pairs are 5.4 um apart, so a cell can sit 2.7 um of rail from a strap. We
tried a denser core M5, which costs no M6 or M7 tracks, and one more way of
keeping the M6 of ir3-c, with ``make ir-trial`` on the same layout and loads
as before:

.. list-table::
   :header-rows: 1

   * - run
     - grid change
     - model, VDD and VSS
     - corrected, VDD and VSS
   * - ir3-g
     - ir3-c, with every other new M6 strap left out over the macros of banks
       2 and 3
     - 3.01%, 3.03%
     - 2.84%, 2.85%
   * - ir3-h
     - ir3-e (M7 every 7.2 um) with a second core M5 pair half-way between
       the others
     - 2.94%, 2.78%
     - 2.84%, 2.71%
   * - ir3-i
     - ir3-a with a second core M5 pair half-way between the others
     - 2.89%, 2.92%
     - 2.66%, 2.71%
   * - ir3-j
     - ir3-i, with the added M5 cut back to 1 um from every macro
     - 2.94%, 2.98%
     - 2.72%, 2.76%

In ir3-g the worst cell is a clock root buffer between bank 2's descriptor and
list macros, which loses the M6 over the macros beside it. The half-pitch M5
(ir3-i) does better than denser M6 and M7, and leaves those layers as they
are. Its worst point is now a macro, bank 0's list macro 1.

Half-pitch M5 in the flow
-------------------------

The grid script first took the core M5 to a 2.7 um pitch (run m5half-flow).
Global routing was clean and timing was better than on the old grid (-149.0 ps
on the global routes, -53.0 ps after detailed routing, no router violation).
The ECO then met setup in two rounds but could not clear one slew violation:

.. code-block:: text

   eco: round 3 from setup 6.4 ps, hold 10.7 ps and 1 pins over a slew limit
   [WARNING DPL-9537] On the routed layout 1 cell(s) moved over 12 rows, eco_slew_buf38068 by 17.8 um ...
   eco: after 4 rounds setup -0.7 ps, hold 10.7 ps, 1 pins over a slew limit

The net ran from x = 230 to 266 um at the south edge, over bank 2's list
macros, on 270 um of wire. The denser M5 also covered the macros and took 10%
of the M5 resource (2,107,174 to 1,899,997), and over a macro M5 is one of the
three layers left for the crossing buses. Each split buffer was pushed out of
the macro to the same spot, so the detour stayed.

So the added M5 goes only over rows (ir3-j). The grid script now keeps pdngen's
5.4 um pitch and draws a second pair half-way between the core pairs, cut back
to 1 um from every macro, then the channel straps. 125 pieces are added, each
joined to every rail below and every M6 strap above. M6 and M7 keep 14.4% and
10.5% of their tracks.

Result
------

The flow with this grid (run m5grid-flow) routed in one detailed-routing call
with no violation, and the ECO closed in one round in 98 s:

.. code-block:: text

   figures: stage route/global setup_wns_ps -192.8 setup_tns_ps -20286 ...
   figures: stage route setup_wns_ps -107.1 setup_tns_ps -320 ...
   eco: setup 17.5 ps, hold 8.9 ps and slew need no repair
   route: 0 violations left in build/eco/drc.rpt

Sign-off's power and drop checks on that layout (run m5grid-ir) passed both
nets. The only failure was the pending row, which nothing failed under any
more:

.. code-block:: text

   drop/VDD  2.7199 % (at most 3), 19 mV at g_bank[0].u_policy_bank.g_list[1].u_list_ram.u_macro (55.52, 128.328)
   drop/VSS  2.7791 % (at most 3), 19.5 mV at clkbuf_0__025106_ (230.256, 9.72)
   figures: power_mw=194.59

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-09e85b1
     - ir3c-flow
     - m5half-flow
     - m5grid-flow, m5grid-ir
   * - setup on global routes (ps)
     - -205.0 (rel-ae1acaa-gr)
     - -346.9
     - -149.0
     - -192.8
   * - setup after detailed routing (ps)
     - -93.7
     - -191.9
     - -53.0
     - -107.1
   * - router violations after the ECO
     - 0
     - 2,446 (stopped)
     - 0
     - 0
   * - setup and hold after the ECO (ps)
     - +25.1, +10.2
     - not reached
     - -0.7, +10.7, one slew pin
     - +17.5, +8.9
   * - ECO time
     - 3,486 s
     - not reached
     - 191 s
     - 98 s
   * - static drop, VDD and VSS
     - 3.47%, 3.55%
     - not run
     - not run
     - 2.72%, 2.78%

The model of ir3-j was within 0.02 point of sign-off on both nets, and put the
worst VDD point on the same macro. The pending row was removed with this grid.

Not checked here
----------------

The runs above were made in a working folder from the synthesis and floorplan
of signoff-09e85b1. Only power and ir of sign-off were run on m5grid-flow; the
whole sign-off is the clean-checkout run that follows. The grid script's
comments were edited after m5grid-flow, which changes no shape.
