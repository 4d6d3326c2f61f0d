Static drop in the residual channel: third grid trial
=======================================================

The sign-off of the layout of commit 09e85b1 (run signoff-09e85b1) missed the
static drop limit of 3% on both supplies:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 2.43e-02 V
   Percentage drop  : 3.47 %

   Net              : VSS
   Worstcase IR drop: 2.48e-02 V
   Percentage drop  : 3.55 %

That is 3.4651% on VDD and 3.5473% on VSS, both at clkbuf_leaf_13__024231_
(33.912, 122.31). The worst cells are the clock leaf buffers in the channel
between the two residual columns (x = 25.5 to 35.5 um, y = 22.8 to 157.5 um).
The channel has only the core M5 straps, two pairs over its rows, and the
nearest feed columns are at x = 21.3 and 42.9 um. We tried grid changes on a
copy of that routed layout, without rerouting.

Method
------

``make ir-trial`` reads the final database, draws a grid variant
(``IR_VARIANT``) and solves VDD and VSS with the static IR solver
(``analyze_power_grid``). Layer and via resistances come from the kit's RC
values. Each instance is charged its power in the sign-off run's per-instance
table, and each macro the specification's full-rate figure on top, 197.01 mW in
all. The 45 feed points per net of the sources file are 0.544 um voltage
sources, and the grid's M7 pins are removed so that only they feed the net.
New straps take the widths of the grid and get copies of the vias the grid
already has at the same kind of crossing: the M2 to M5 stack on every rail, the
M5-M6 via, and the M6-M7 via with its 0.08 um cut pitch. Where M7 moves, a feed
point moves along its row to the nearest strap of its net, as the grid script
would place it. The edits are made in the database, not by the grid script.

The model was calibrated against sign-off on the unchanged layout (run
ir3-base). It puts the worst VSS drop on the same cell and reads it 0.73 mV
(0.10 point) low, and reads the VDD drop at that cell 0.87 mV (0.12 point) low.
Pin by pin, sign-off less the model is +0.31 mV on average on VDD with a
standard deviation of 0.50 mV, from -3.6 mV (the model high, at residual slice
1) to +2.4 mV (the model low, at the top edge near x = 57 um). VSS is much the
same (+0.23 mV, 0.54 mV). The model reads the macros high.

.. list-table::
   :header-rows: 1

   * - worst drop, layout of 09e85b1
     - signoff-09e85b1
     - ir3-base
   * - VDD, any cell
     - 3.4651%, 24.3 mV at clkbuf_leaf_13__024231_
     - 3.3611%, 23.5 mV at clkbuf_leaf_24__024231_ (33.1, 45.1)
   * - VDD at clkbuf_leaf_13__024231_
     - 24.26 mV
     - 23.39 mV
   * - VSS, any cell
     - 3.5473%, 24.8 mV at clkbuf_leaf_13__024231_
     - 3.4424%, 24.1 mV at clkbuf_leaf_13__024231_
   * - VDD, residual slice
     - 18.4 mV, slice 6
     - 19.9 mV, slice 6
   * - VDD, other macro
     - 19.9 mV, bank 0 descriptors
     - 21.1 mV, bank 0 list 1
   * - VDD at the south edge, clkbuf_leaf_18__024234_ (194.9, 12.7)
     - 20.6 mV (2.94%)
     - 21.4 mV (3.06%)

Since the error varies from place to place, each variant's figure is also
given corrected pin by pin (``scripts/ir_trial_compare.py``): the variant's drop
at every pin plus sign-off less ir3-base at that pin. This assumes that the
model's error at a pin does not change with the grid.

Variants
--------

Every variant starts from the unchanged layout.

.. list-table::
   :header-rows: 1

   * - run
     - grid change
     - model, VDD and VSS
     - corrected, VDD and VSS
     - worst at
   * - ir3-a
     - M5 every 1.08 um (0.12 um wide) over the channel's rows (x = 26.6 to
       34.5 um) for the columns' height, 12 straps with 2,994 rail stacks and
       300 M5-M6 vias
     - 3.06%, 3.03%
     - 2.94%, 2.93%
     - clock buffers at the south edge, x = 195 um
   * - ir3-b
     - M6 every 4.32 um and M7 every 7.2 um over the core
     - 3.03%, 2.89%
     - 3.14%, 2.99%
     - the channel, clkbuf_leaf_13__024231_
   * - ir3-c
     - a and b
     - 2.89%, 2.62%
     - 2.75%, 2.58%
     - clock leaves at the west edge (x = 10 to 12 um), and on VSS corrected
       at the top edge near x = 64 um
   * - ir3-d
     - a, with M6 every 4.32 um and M7 every 7.2 um west of the M7 pair at
       x = 52.4 um
     - 3.06%, 3.03%
     - 2.94%, 2.95%
     - the south edge at x = 195 um, and on VSS corrected the top edge near
       x = 64 um
   * - ir3-e
     - a, with M7 every 7.2 um over the core and M6 unchanged
     - 3.10%, 2.91%
     - 2.95%, 2.82%
     - the west edge at x = 12 um, and on VSS corrected bank 0's descriptor
       macro

The dense M5 mends the channel. In ir3-a the corrected VDD drop at
clkbuf_leaf_13__024231_ falls from 3.47% to 2.54%. The worst then moves to the
clock buffers at the south edge near x = 195 um, between the descriptor macros
of banks 1 and 2, which sign-off already reads 2.94% on VDD and 2.93% on VSS. A
change confined to the west (ir3-a, ir3-d) leaves at most 0.07 point of margin
there. Denser M6 and M7 alone (ir3-b) bring that spot to 2.55% but leave the
channel at 3.14%. We added ir3-e to see whether M7 alone would do over the
core, since M6 carries the bank and retire buses, and it does not.

In ir3-d the first attempt cut the old M6 straps back to x = 50.5 um, short of
the new ones, so that nothing but M5 joined the two patterns. The bank 0 lists
then lost their M6 path from the feed column at x = 43 um and read 5.01%. Both
patterns now run across the first old M7 pair east of x = 50 um.

Only ir3-c is under 3% with margin: 2.75% on VDD and 2.58% on VSS after
correction. The 0.25 point left on VDD (1.75 mV) is three and a half standard
deviations of the model's pin error. The model's own figures are 2.89% and
2.62%:

.. code-block:: text

   VDD worst all            2.8880% 20.2 mV at clkbuf_leaf_51__024242_ (12.0420, 100.7100)
   VDD worst residual macro 2.6520% 18.6 mV at u_residual_buffer.g_slice[2].u_slice_ram.u_macro (21.3400, 107.1360)
   VDD worst other macro    2.3781% 16.6 mV at g_bank[0].u_policy_bank.u_desc_ram.u_macro (142.4000, 23.3280)
   VSS worst all            2.6171% 18.3 mV at clkbuf_leaf_1__024242_ (9.8820, 138.7800)

Cost
----

.. list-table::
   :header-rows: 1

   * - run
     - M6 share
     - M7 share
     - M5 share over the channel
   * - ir3-base
     - 14.4%
     - 10.5%
     - 6.7%
   * - ir3-a
     - 14.4%
     - 10.5%
     - 26.9%
   * - ir3-b
     - 17.9%
     - 15.7%
     - 6.7%
   * - ir3-c
     - 17.9%
     - 15.7%
     - 26.9%
   * - ir3-d
     - 17.9% west of x = 50 um, 14.4% east
     - 14.4% west, 10.4% east
     - 26.9%
   * - ir3-e
     - 14.4%
     - 15.7%
     - 26.9%

For ir3-c that is 41 M6 straps per net in place of 33, and 48 M7 straps in
place of 32, both under the 20% cap. The channel gives another fifth of its M5
tracks to the grid, and its M3 and M4 get a via stack on every rail each 1.08
um. The channel carries the residual slices' clock leaves and their data into
the columns. The M7 pattern moves, so the grid script would choose 35 of the 45
feed points per net anew, up to 3.6 um from today's, and the sources file would
change with it.

Not checked
-----------

The router was not run on any variant, so neither the routing on M5 and M6 in
the channel and over the banks nor the DRC of the new straps and stacks is
known. The straps were drawn over the routed signal wires without regard to
them. The grid script has no region-limited straps yet, so ir3-a, ir3-c and
ir3-d need a change there before the flow can build them. Sign-off was not run
on a variant. The corrected figures assume that the model's error at each pin
stays as it was on the unchanged grid. The solver joins 8 pin pieces of the
residual macros on VDD and 4 on VSS to the nearest metal inside the block,
which sign-off may not do. The loads are those of signoff-09e85b1 at the
workload.
