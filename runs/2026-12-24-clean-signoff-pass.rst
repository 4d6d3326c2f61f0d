Clean-checkout sign-off of 16049a0: SIGNOFF PASS
================================================

Commit 16049a0 holds the grid with the half-way M5 pairs over the rows and the
channel straps (commit e7f9498) and an empty pending list. We ran
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of it, at the default
eight threads, with an empty build folder (run signoff-16049a0). The clone sat
beside the locked limits, so the lock check ran too. The flow took 15 minutes
to GDS and sign-off 5,213 s. The verdict:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1671 s
   PASS  ir           2 of 2 items passed, 2568 s
   PASS  routing      6 of 6 items passed, 3012 s
   SIGNOFF PASS waterfall_bsid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Record is not applicable because ``--record`` writes ``runs/signoff.csv``
rather than comparing with it. The project's own checks passed after it: the
floorplan and scan check, the GDS layer scan, straps, SLVT, feed points, the
four-state simulation, the scan shift through all 16 chains, idle power, the
cell count and capture-mode timing on both sets of parasitics.

Flow
----

Every stage repeated the working run m5grid-flow exactly (global routes
-192.8 ps, detailed routing -107.1 ps with no violation, one ECO round to
+17.5 ps setup and +8.9 ps hold in 80 s). The ECO split one net for slew and
touched 1,254 nets.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-09e85b1
     - signoff-16049a0
   * - setup, func, SS / TT / FF (ps)
     - +16.6 / +104.5 / +122.6
     - +39.8 / +116.6 / +130.9
   * - setup, shift, SS / TT / FF (ps)
     - +644.5 / +660.0 / +668.4
     - +627.8 / +650.2 / +661.0
   * - hold, func, SS / TT / FF (ps)
     - +25.1 / +15.7 / +9.8
     - +23.9 / +13.9 / +8.6
   * - hold, shift, SS / TT / FF (ps)
     - +25.1 / +15.0 / +6.9
     - +18.4 / +8.7 / +1.8
   * - TNS, every mode and corner
     - 0
     - 0
   * - capture mode, sign-off parasitics, setup and hold at SS and FF (ps)
     - +644.5, +668.4; +25.0, +6.3
     - +627.8, +661.0; +19.7, +2.4
   * - capture mode, flow parasitics (ps)
     - +642.8, +668.7; +24.8, +8.0
     - +626.9, +660.7; +18.5, +1.3
   * - static drop, VDD and VSS
     - 3.47%, 3.55% (open)
     - 2.72%, 2.78%
   * - power at the workload, TT
     - 197.0 mW
     - 194.6 mW (macros 142.1 mW)
   * - idle standard-cell power against full load
     - 10.0%
     - 10.5% (4.847 of 46.377 mW)
   * - placed cells, synthesized cells
     - 88,523, 61,139
     - 86,359, 61,139
   * - SLVT share
     - 11.6%
     - 12.0%
   * - wire length
     - 1,387,800 um
     - 1,358,356 um
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - ECO rounds and time
     - 3, 3,486 s
     - 1, 80 s

The worst drop on VDD is at bank 0's list macro 1 (55.52, 128.33) and on VSS
at the clock root buffer clkbuf_0__025106_ (230.26, 9.72), between bank 2's
descriptor and list macros. The channel between the residual columns, the
worst spot before, no longer leads.

Two margins are thin. Shift hold at FF is +1.8 ps, from ``scan_in[13]`` to a
lane's scan input, and capture hold at FF is +2.4 ps on sign-off's parasitics.
Both are positive, and the flow repairs hold with a 2 ps margin.

The DRC deck ran on 137 of the die's 684 windows and judged nothing. Its
markers in the 14 rules that stock blocks break too rose from 83,170 to
105,339, almost all in V4.M5.AUX.2 (16,644 to 30,835) and V2.M3.AUX.2 (7,292
to 14,559). Those are the M2-to-M5 via stacks of the grid, which the added
straps double.

What was not run
----------------

The hand-off views were then built from this layout (run handoff-d534b80,
after the hand-off SDC was regenerated). Their consistency check failed on one
output: the timing views give the hold of ``out_valid`` 5.9 ps earlier than
flat timing at SS in func, and 5.3 ps earlier at FF in shift and capture,
against a tolerance of 3 ps. The other 27,957 port checks were within it.
Earlier is pessimistic for hold at the receiver, but the check stands failed,
so these views are not released and ``signoff run --release`` was not run on
this layout. Release 1.0 and its views remain those of the 09e85b1 layout.

The cause was found with the timer on the final layout at SS in func, on the
flow's parasitics. The worst hold path to ``out_valid`` starts at the
builder's ``out_valid`` register and shares 16.9 ps of clock path with the
reference register (the CRPR credit), like every other descriptor output. A
second path, from ``request_delay[5]``, shares 26.0 ps:

.. code-block:: text

   out_valid min slack 131.776 crpr 16.862 start u_srh_builder.out_valid$_DFF_P_/QN
   out_valid min slack 135.120 crpr 26.049 start request_delay[5]$_DFF_P_/QN

A timing view cannot carry a credit per path, and the hand-off SDC gives each
port the credit of its worst path. In the views the second path therefore
reads 135.1 - 26.0 + 16.9 = 125.9 ps, which is the views' figure, and becomes
the worst. The views are pessimistic there by 5.9 ps at SS and are not wrong
anywhere else. Whether the consistency check should accept a pessimistic
difference that a second path's credit explains, or the SDC should carry it,
is left open, and no release is made until it is settled.
