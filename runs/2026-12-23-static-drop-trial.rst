Static drop at the residual buffer: trial before the clock gates
==================================================================

The whole sign-off of the layout of commit a2050d4 (run signoff-a2050d4) met
timing, slew, DRC and LVS and missed only the static drop, at the residual
slices:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 7.2843 % (at most 3), 51 mV at u_residual_buffer.g_slice[6].u_slice_ram.u_macro (39.7, 107.136)
           fail drop/VSS: 7.2953 % (at most 3), 51.1 mV at u_residual_buffer.g_slice[6].u_slice_ram.u_macro (39.7, 106.752)

Sign-off charges each macro its Liberty power at the workload plus the
specification's full-rate figure. Each fakeregfile_128x64 had 7.80 mW of
internal power (its ``rclk`` and ``wclk`` pins at 1.345 pJ a transition, both
toggling every core cycle) plus 1.2 mW. We tried the two planned changes on a
copy of that routed layout before editing the RTL.

Method
------

The grid was rebuilt on a copy of the final database and solved with the
router's static IR solver (``analyze_power_grid`` with the feed points as 0.5 um
voltage sources), each instance charged its power from the sign-off run's
per-instance table plus the full-rate macro figures. Half activity on the
residual clock pins was modelled by halving each slice's internal power, 9.14
to 5.24 mW. On the unchanged layout this model read somewhat high against sign-off,
so its figures are pessimistic:

.. list-table::
   :header-rows: 1

   * - worst VDD drop, layout of a2050d4
     - sign-off
     - trial model
   * - residual slice
     - 51.0 mV
     - 58.3 mV
   * - list macro
     - 22.4 mV
     - 30.6 mV
   * - standard cell
     - 45.7 mV
     - 47.8 mV
   * - mean over all supply pins
     - 15.1 mV
     - 14.7 mV

Trials
------

All at half activity on the residual clock pins unless marked, worst drop on
VDD and VSS in the trial model:

.. list-table::
   :header-rows: 1

   * - grid
     - drop
     - worst at
   * - first grid, full activity
     - 8.33%, 8.33%
     - residual slice 6
   * - first grid
     - 5.21%, 5.21%
     - residual slice 6
   * - feed array moved so that each residual column has a column of points
       over it (first tile column ending at x = 35.5 um), M7 straps 7.6 um
       from the core edge so that a pair lies over each residual column
     - 4.05%, 4.02%
     - residual slice 6
   * - and M5 over the residual slices every 1.08 um (five times denser)
     - 3.35%, 3.41%
     - bank 0 list 3 (x = 72 um, 42 and 96 um from the nearest points)
   * - and the points of feed columns 2 and 3 aimed at x = 85 and 125 um
     - 3.10%, 3.12%
     - clock buffer between the residual columns
   * - and M6 straps every 4.32 um, M7 every 7.2 um (not taken)
     - 2.86%, 2.56%
     - clock buffer between the residual columns

The denser M6 and M7 gained 0.2 to 0.5 points for about a quarter more straps
on M6, the layer that carries the bank and retire buses over the macro blocks,
so it was not taken. The next idea, a new arrangement of the residual slices,
was not needed.

The chosen grid (the last row but one) was then run through the flow from the
power grid onward on the unchanged netlist (run ir-trial-route), and sign-off's
power and drop checks ran on that layout at full activity, since the RTL still
had no gates (run ir-trial-signoff):

.. list-table::
   :header-rows: 1

   * -
     - layout of a2050d4 (fp45-eco, signoff-a2050d4)
     - trial grid (ir-trial-route, ir-trial-signoff)
   * - global-route overflow
     - 0
     - 0
   * - router violations
     - 0
     - 0
   * - setup, hold after routing
     - +12.2 ps, -12.9 ps
     - +16.9 ps, +9.4 ps
   * - M6, M7 strap share
     - 14.4%, 10.8%
     - 14.4%, 10.5%
   * - sign-off drop, full activity
     - 7.28%, 7.30%
     - 4.64%, 4.53%
   * - trial model, full and half activity
     - 8.33%, 5.21% (VDD)
     - 4.34%, 3.01% (VDD)

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.6434 % (at most 3), 32.5 mV at u_residual_buffer_g_slice_2__u_slice_ram_u_macro_rclk_wclk_clock_buffer (27.162, 122.31)
           fail drop/VSS: 4.5297 % (at most 3), 31.7 mV at u_residual_buffer_g_slice_2__u_slice_ram_u_macro_rclk_wclk_clock_buffer (27.162, 122.04)

At half activity the trial model put the worst drop at 3.01% on bank 0's list
1, 2.81% at the residual slices and 2.80% at the standard cells. Scaled by the
model's error at each kind of load on the first layout, that is about 2.2%,
2.5% and 2.7%. The grid went into the flow with the clock gates.

Not checked here: the trial model left out 21,307 instances whose names changed
in the trial route (fillers, taps and new buffers, about 8 mW of 231), and the
half activity is the plan's estimate for the two-lane workload, not a
measurement. Both are settled by the whole sign-off of the gated design.
