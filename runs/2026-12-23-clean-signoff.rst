Clean-checkout sign-off of 09e85b1
==================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 09e85b1
(run signoff-09e85b1), at eight threads, from an empty build folder: synthesis,
every layout stage to GDS, the whole sign-off in both modes at SS, TT and FF,
then every own check. The clone had no copy of the locked limits beside it, so
the sign-off's lock check read N/A there; ``signoff run --only lock`` from the
project's own checkout passed on the same files (2 of 2 items).

Routed ECO with slew on the extracted wires
-------------------------------------------

The ECO of ae1acaa stopped once setup and hold were met and left 5 pins over
the slew limit at SS (run signoff-ae1acaa), all on long nets that the repair's
estimates read short. Since 09e85b1 the ECO also counts pins over a slew limit
on the extracted wires, goes on while any is over, and splits each such signal
net with a buffer half-way from its driver to its late loads before the
repair. Up to the routed database the run repeats rel-ae1acaa exactly (route
-93.7 ps, 0 router violations). The ECO then took three rounds:

.. list-table::
   :header-rows: 1

   * - round
     - start: setup (ps)
     - hold (ps)
     - pins over slew
     - nets split
     - nets touched
     - detailed route (s)
   * - 1
     - -93.7
     - 9.8
     - 24
     - 16
     - 805
     - 795
   * - 2
     - -25.6
     - 10.2
     - 7
     - 5
     - 133
     - 2,024
   * - 3
     - -24.0
     - 10.2
     - 2
     - 2
     - 64
     - 614
   * - end
     - +25.1
     - 10.2
     - 0
     -
     -
     -

Every round's detailed route ended with no violation; the ECO took 3,486 s.
All split nets lie in the strip between the core's south edge and the bottom
of bank 2's list columns and bank 3's descriptor column (x 199 to 253 um, y 2
to 27 um). The round-two route spent most of its time on four markers there,
at y 1.2 to 1.9 um, which it cleared.

Each round's repair starts from the extracted wires and met setup by 25.7 ps
on its own figures; once the touched nets were routed again the first two
rounds read -25.6 and -24.0 ps. An ECO variant that aims 60 ps above the
target and keeps the wires of cells that only change threshold flavour was
started on a clone and stopped at its ECO once this run's third round had met
every limit; it gave no result.

Flow figures (run signoff-09e85b1): final setup +25.2 ps at SS, hold +10.2 ps
at FF, 88,523 placed cells (standard cells, 28 macros apart), cell area
15,007.9 um2, SLVT 11.6%.

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 3.4651 % (at most 3), 24.3 mV at clkbuf_leaf_13__024231_ (33.912, 122.31)
           fail drop/VSS: 3.5473 % (at most 3), 24.8 mV at clkbuf_leaf_13__024231_ (33.912, 122.04)
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF OPEN waterfall_bsid (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Worst slack of sign-off's timing on its own extraction, in ps. No path has
negative slack, so the total negative slack is 0 in every mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +16.6
     - +104.5
     - +122.6
     - +25.1
     - +15.7
     - +9.8
   * - shift
     - +644.5
     - +660.0
     - +668.4
     - +25.1
     - +15.0
     - +6.9

Against the last sign-off (signoff-ae1acaa):

.. list-table::
   :header-rows: 1

   * -
     - signoff-ae1acaa
     - signoff-09e85b1
   * - verdict
     - FAIL (electrical), ir open
     - OPEN (ir)
   * - pins over a slew limit at SS
     - 5
     - 0
   * - setup func SS, hold func FF (ps)
     - +16.2, +9.8
     - +16.6, +9.8
   * - static drop VDD, VSS
     - 3.47%, 3.55%
     - 3.47%, 3.55%
   * - placed cells
     - 88,511
     - 88,523

Other figures of the run: 61,139 cells synthesized (60,773 logic cells),
88,523 placed, SLVT 11.6% of the standard cells, die 355.914 x 180.090 um
(64,096.6 um2), utilization with macros 69.4%, 1,387,795 um of wire and
1,154,231 vias, 0 router violations, DRC clean in the 137 of 684 windows that
the deck ran (83,170 markers of 14 rules that stock blocks break too, not
judged), LVS clean, 98,267 timed endpoints with 8 exceptions, power 197.0 mW at
the workload at TT (142.1 mW of it in the macros, with the specification's
full-rate figures), coverage 99.8% of lines and 99.7% of branches, mutants
96.7% caught (90% in control logic). The sign-off took 5,236 s after the flow,
most of it in the shift-mode constraint audit.

Own checks after sign-off, on the same layout: floorplan and scan check (7 of
7), GDS scan (1,318,316 shapes on 37 layers, none on M8, M9 or V7 to V9),
straps (M6 14.4%, M7 10.5%), SLVT (11.6%, 13.0% of the logic cells), feed
points, four-state simulation, scan shift through 16 chains of 1,338 to 1,339
flops, capture mode (setup +642.8 and +668.7 ps, hold +24.8 and +8.0 ps at SS
and FF on the flow's parasitics; +644.5 and +668.4 ps, +25.0 and +6.3 ps on
sign-off's, with ``make capture-signoff`` from the release checkout), idle
power 10.0% (4.90 of 48.80 mW of standard-cell power at TT, limit 15%) and the
cell count.

Macro power before and after the residual gates
-----------------------------------------------

Liberty power of the macros at TT, without the specification's full-rate
figures, from the idle power check (bench ``idle`` against ``workload``) and,
per slice, from sign-off's per-instance power at the workload:

.. list-table::
   :header-rows: 1

   * -
     - signoff-a2050d4 (no residual gates)
     - signoff-09e85b1
   * - all 28 macros at the workload
     - 117.7 mW
     - 86.5 mW
   * - all 28 macros at idle
     - 66.0 mW
     - 3.6 mW (leakage only)
   * - one residual slice at the workload
     - 7.94 mW
     - 4.04 mW
   * - one residual slice at idle
     - about 7.8 mW (66.0 mW less 3.6 mW of leakage, over the eight slices)
     - 0.13 mW (leakage only)
   * - standard cells, idle against workload
     - 5.76 of 50.95 mW, 11.3%
     - 4.90 of 48.80 mW, 10.0%

The idle ratio that the specification bounds (15%) counts the standard cells
only. At idle the slices' clock pins no longer toggle, so the macros draw
their leakage alone.

Not checked, or checked elsewhere
---------------------------------

- The clone had no copy of the locked limits, so the lock check read N/A in
  this run. ``signoff run --only lock`` in the project's own checkout passed
  (2 of 2 items) on the same files.
- While the sign-off ran, a make call with the build folder given as an
  absolute path ran the stages from synthesis to the clock tree again in this
  run's build folder, since the stamps hash input paths as written, and was
  stopped at global routing. The routed, final and GDS stages and the sign-off
  run's files were not touched, the clock-tree figures came out identical, and
  the stamps were written again from the clone's own inputs. The own checks
  that read the floorplan and placement (floorplan and scan check) read those
  rerun files, and the cell count check, which reads the newest stage DEF, read
  the clock-tree DEF (85,049 cells). Run on the final DEF it gives 88,523 cells,
  8.0% over 82,000 (limit 15%).
