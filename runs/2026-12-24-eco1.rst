ECO 1 on release 1.1
====================

ECO 1 makes the counters saturate and clear on read and sets ``ID`` to
0x57460002 (interface, Control registers, revision 2). It is patched into the
routed database of release 1.1 (final DEF 61de369589b4) by ``make eco1``; the
RTL and testbench change is ``eco/counters.patch``, applied to a copy of the
sources. The layout below is that of commit 4281d61 (ECO DEF in
``build/eco1/final``), signed off as run eco1-signoff-9acf52c.

The patch
---------

The released and the patched synthesis differ in structure almost everywhere:
a structural comparison of the cones ahead of each register pin in
``control_regs`` marked 2,515 of them. Decided by proof instead, with registers,
ports and ties as inputs, 355 pins differ (``build/eco1/patch/cone.rpt``):

.. code-block:: text

   changed register pins 355
   changed registers 354
   changed clock gate enables 1
     u_control_regs.u_count_clock_gate.u_icg
     u_control_regs.count_accepted 32
     u_control_regs.count_dropped 32
     u_control_regs.count_forwarded 32
     u_control_regs.count_reason 256
     u_control_regs.read_data 2
   cone cells 1683
   cone inputs 388 (port 1, reg 387)

Synthesis inferred no clock gate for any counter, so ``u_count_clock_gate`` is
the only gate whose enable is rewired; its ``SE`` stays on the ``scan_en``
tree. ``read_data[1:0]`` carry the new ``ID``. The one port among the inputs is
``scan_mode``, through the reset path of the counters.

Attempts
--------

The first three attempts ran on the working tree before 4281d61, with the same
patch, and differ only in how the new logic is repaired.

.. list-table::
   :header-rows: 1

   * - run
     - repair
     - setup at SS (flow extraction)
     - cells added
     - start cells moved
   * - eco1-extracted
     - rounds on extracted wires after the route; start cells kept from
       sizing but not held in place
     - -23.4 ps after 4 rounds
     - 1,736
     - 27, each by one site
   * - eco1-held
     - the same with every start cell held (``LOCKED``)
     - -135.6 ps, no gain after round 1
     - 1,734
     - 0
   * - eco1-estimates
     - first on placement estimates before the route, then on extracted wires
     - +11.7 ps, met after the route
     - 1,795
     - 0
   * - eco1-held-nets
     - as eco1-estimates, with every start net that reaches no new cell held
     - +6.8 ps, met after the route
     - 1,730
     - 0

The patch's incrementers are ripple chains of ``OR3`` and ``AND3`` cells from
a synthesis that had relaxed the clock for a path elsewhere, 14 levels from a
counter flop to its neighbour's D pin. Placed into the gaps that the swept
cones and the fill left, 452 of the new cells moved more than 12 rows. On
extracted wires the repair only makes small changes, and with every start cell
held it found no room to size (rows marked ``cx``, taken back). On estimates
before routing it ran its full sequence (2,274 sizings, 35 buffers, 36 cones
rebuilt) from -161.6 ps to +10.0 ps on estimates. In eco1-estimates it also buffered
114 start nets far from the patch (``in_ready``, ``u_srh_builder.out_fields``),
whose estimates read worse than their extracted wires; holding those nets
(eco1-held-nets) left the new logic as the only thing repaired.

Changes against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - cone of the patch
     - 1,683 cells
     - ``eco1/patch/cone.rpt``
   * - cells added
     - 1,730: 1,644 cells of the cone, 52 of the 36 cones that repair rebuilt,
       34 buffers
     - ``eco1/eco/changes.txt``
   * - cells removed
     - 1,439, the released cones' logic, listed in
       ``signoff/waterfall_bsid_eco1.removed.toml``
     - ``eco1/eco/changes.txt``
   * - cells resized or moved
     - 0 and 0
     - ``eco1/eco/changes.txt``
   * - nets routed again
     - 2,338 of about 90,000
     - ``eco1/eco/changes.txt``
   * - register and gate pins rewired
     - 355
     - ``eco1/eco/changes.txt``
   * - router violations
     - 0
     - ``eco1/eco/route.rpt``

The picture shows the new cells in red and the removed ones in blue, over the
start layout (grey) and its macros. The patch sits in the control-register
region at the east edge of the die; the few cells elsewhere are cone cells
placed near far inputs, and repair buffers.

.. image:: eco1_cells.png
   :width: 700
   :alt: added cells in red over the control registers at the east edge, removed cells in blue around them

Sign-off
--------

``signoff run signoff/waterfall_bsid_eco1.toml --record`` on this layout (run
eco1-signoff-9acf52c, 5,784 s at eight jobs, beside other work) gives:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1018 s
   PASS  equiv        6 of 6 items passed, 1121 s
   PASS  slack        36 of 36 items passed, 1892 s
   PASS  drc          3 of 3 items passed, 3804 s
   SIGNOFF PASS waterfall_bsid_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Record is not applicable because the run wrote ``runs/signoff.csv`` (the rows
named ``waterfall_bsid_eco1``). The frozen check keeps placement, pins, pin
order, outline and clock tree against the release 1.1 DEF, with the 1,439
removed cells listed; its figures are cells added 1,730, removed 1,439,
resized 0, moved 0 and 4,011 nets routed again. It counts more nets than the
stage (2,338), since the router also moved wires of neighbouring nets. The
goals hold: 1,730 cells added against the ceiling of 2,524, and none moved.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (release-5363d5b)
     - ECO 1 (eco1-signoff-9acf52c)
   * - setup, func, SS / TT / FF
     - +39.8 / +116.6 / +130.9 ps
     - +32.3 / +116.0 / +130.9 ps
   * - setup, shift, SS / TT / FF
     - +627.8 / +650.2 / +661.0 ps
     - +627.8 / +650.2 / +661.0 ps
   * - hold, func, SS / TT / FF
     - +23.9 / +13.9 / +8.6 ps
     - +23.9 / +13.9 / +8.6 ps
   * - hold, shift, SS / TT / FF
     - +18.4 / +8.7 / +1.8 ps
     - +20.3 / +7.9 / +1.9 ps
   * - static drop, worst rail
     - 2.78% (19.5 mV)
     - 2.78% (19.5 mV)
   * - power at the workload
     - 194.6 mW
     - 194.6 mW
   * - placed cells
     - 86,359
     - 86,650
   * - wire
     - 1,358,356 um
     - 1,367,870 um
   * - router and deck violations
     - 0
     - 0

The worst setup path at SS moved into the patch (+32.3 ps against +39.8 ps),
so the counters' incrementers now set the block's worst func slack. Every
other bar of the locked limits is met as for release 1.1. The bench passes on
the patched RTL and on both netlists (gatesim 24 of 24), mutants 29 of 30 and
18 of 20 in control logic, coverage 99.82% of lines and 99.51% of branches;
the one unreached branch is the saturating arm of the increment, which the
saturation check covers.

Own checks on the ECO's layout
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence with the patched RTL (``make eco1-equiv``)
     - EQUIVALENT, 47 s
   * - saturation, on the patched RTL and on the ECO's netlist
     - 11 counters, 66 reads as expected, both; revision 1 fails (44 of 66
       reads wrong, 22 wrapped, 22 not cleared)
   * - scan shift through the 16 chains of the ECO's netlist
     - PASS, 21,409 flops, 64 bits on each chain
   * - four-state simulation of the patched RTL
     - PASS, 0 unknown in 200 cycles from all X and from a random start
   * - floorplan and scan check on the ECO's final DEF
     - 7 of 7 pass
   * - idle power on the ECO's netlist
     - 4.849 mW against 46.377 mW, 10.5% (limit 15%)
   * - capture mode on the flow's parasitics (SS, FF)
     - setup +626.7 and +660.6 ps, hold +18.6 and +1.3 ps (release 1.1: +626.9
       and +660.7, +18.5 and +1.3 ps)
   * - capture mode on sign-off's parasitics (``make eco1-layout-checks``)
     - setup +627.8 and +661.0 ps, hold +19.8 and +2.5 ps at SS and FF
   * - residual macro review figures on sign-off's parasitics
     - 24 figures, as for release 1.1 (slice input hold +63.3 ps at SS, +19.4
       ps at FF, read data setup +276.0 ps at SS)
   * - straps, SLVT share (12.1%), GDS layers, removed-cell list
     - pass
   * - ``make handoff-eco1`` (run handoff-eco1-9acf52c, 375 s)
     - 28 files; consistency passes on 27,960 port checks, 3 pessimistic
       beyond 3 ps and explained (the hold of ``out_valid``, 4.6 ps at SS in
       func); plain OpenSTA within 0.5 ps on 28,002 checks; the netlist reads
       ``ID`` 0x57460002

A clean checkout of commit 7884e13 with an empty build folder (the CI dry run,
``.ci/run``, 1,653 s) built the same ECO layout: final DEF fb161a05b0f3, the
same 1,439 removed cells and the same figures (setup +6.8 ps and hold +8.9 ps
on the flow's extraction, 0 router violations), and passed every CI step.

The sign-off above used the working build, whose release 1.1 stages were
copied from release-5363d5b. The release of this layout as 1.2 followed: a
clean checkout of be91fa6 ran ``make signoff`` with ``--release`` for both
configurations, then ``make handoff-eco1`` and ``make handoff`` on the same
build, and every step passed with the same figures (runs release-be91fa6,
handoff-eco1-be91fa6, handoff-be91fa6; record
``runs/2026-12-24-release-1.2.rst``).
