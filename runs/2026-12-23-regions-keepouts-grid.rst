Unit regions, pin keepouts, power grid and scan enable tree
============================================================

A whole sign-off run on the layout of the previous record's last flow (commit
ce7b3c8, the flow with the stack gap, shift-mode hold repair and the delayed
axi_clk tree) failed in six checks: routing (99 router violations after the
ECO), LVS (58 shorts), DRC (8 markers of M6.S.2), electrical (82 pins over the
0.32 ns slew limit at SS), structure and crossings. Setup was -215.8 ps at SS;
hold was met in every mode and corner. Structure and crossings were a matter of
listing (reserved bits, lockup latches, the reset pins and the related clocks),
and pass since commit 183f891. This record covers the other four and the setup
gap between placement and routing. Every run below is at eight threads unless
it says otherwise.

Setup between placement and routing
-----------------------------------

After the clock tree the flow read -16.5 ps on placement estimates, and -648
ps (3,367 endpoints) on global routes before repair. The worst net of the
builder's capture path had a 45 um span and 300 um of global route, around the
east block, because M6 over the block was full. A count of named cells by x
showed why so many nets crossed the blocks: each lane had 643 registers in the
west strip and 1,562 in the east strip, the builder 296 in the west strip, and
the fetch unit 524 in the west strip and 1,077 in the middle. Registers sat
beside their far consumers, so a unit's own paths crossed a macro block.

Global placement now holds each unit's cells in its region (flow/regions.tcl).
The placer closes a region to every cell outside it, so only the strips are
regions and the middle is what is left. The logic of a unit is found from its
registers, because synthesis keeps only the registers' names.

.. list-table::
   :header-rows: 1

   * - run (global route, before and after repair)
     - WNS (ps)
     - TNS (ns)
     - overflow
   * - no regions (flow of ce7b3c8)
     - -648 / -450
     - -273 / -110
     - 0
   * - both strips, every unit's registers and the nearest logic
     - -1,411 / -2,308
     - -2,970 / -4,758
     - 522,188
   * - east strip only, logic matched by unit
     - -856 / -549
     - -479 / -126
     - 30,151
   * - both strips, logic matched by region, builder queue free
     - -590 / -275
     - -161 / -26
     - 0

The fetch unit was planned for the middle, but with the lanes and bank read
registers there it would fill 71% of the middle's free area, over the placement
density of 0.70, so it is held west with the intake.

Pin keepouts
------------

The router's violations, the LVS shorts and the M6.S.2 markers were nearly all
at x 216 to 219, y 154 to 178: the inner face of bank 2's list column above the
east descriptor macros, where no channel blockage lies. Standard cells there
filled 72% of the rows (50% further down), most of them repair buffers whose
nets cross the east block on M6, and M6 use rose from 151 to 262 of about 289
free tracks in the last 0.8 um before the pins. A 2 um hard keepout now lines
every macro face with signal pins that no channel blockage covers
(flow/floorplan.tcl), with the rows cut at the keepouts so that the taps stay
legal. At four threads, on the flow of ce7b3c8:

.. list-table::
   :header-rows: 1

   * -
     - before
     - keepouts, incremental ECO route
     - keepouts, every net routed again in the ECO
   * - violations after routing
     - 868
     - 162
     - 162
   * - violations after the ECO
     - 99
     - 1,899
     - 0
   * - setup after the ECO (ps)
     - -209.3
     - -227.7
     - -136.7

The ECO's incremental route left the touched nets crowded on their old guides,
so the ECO now routes every net again from a fresh global route. Sign-off's
routing check passed on the last of these layouts, with no marker.

Power grid
----------

With the 45 feed points on M7 that the configuration now lists (one per net in
each 39.1 x 35.2 um tile), sign-off's static drop was 7.42% on VDD and 7.41%
on VSS (51.9 mV), worst at the residual macros of the west strip. Sign-off
charges each fakeregfile_128x64 with its Liberty power (7.8 mW at the workload)
plus the specification's 1.2 mW, and the eight of them sit in two columns 8.4
um wide. With one layer made ideal at a time, the worst drop fell to 17.8 mV
without M6 resistance, 26.1 mV without M7 and 37.3 mV without M5, so the M6
straps that carry the residual column's current sideways to the feed columns
(17 and 21 um away) lose the most. The grid of commit e8e4bed aligns the M6
and M7 straps with the feed points, adds an M7 pair beside each feed column and
puts dense M5 straps over the residual macros:

.. list-table::
   :header-rows: 1

   * -
     - before
     - after (four threads)
   * - drop VDD, VSS
     - 7.42%, 7.41%
     - 5.95%, 6.55%
   * - M6, M7 strap share
     - 14.4%, 10.8%
     - 13.0%, 17.6%
   * - average VDD drop
     - 15.7 mV
     - 11.2 mV

Trials on a copy of the routed layout (not in the flow) reached 3.96% with twice
the M6 straps (about 26% of the tracks, over the limit) and 3.35% with five more
feed points over the residual column (more than one a tile). No grid within the
strap and feed-point limits brought the residual column under 3%.

Scan enable and slew
--------------------

Of the 82 pins over the slew limit, 75 were on nets that the router had taken
around the bank 2 column (36 to 60 um between pins, 200 to 390 um of wire), 5
on scan_en and 2 on other long nets. Timing-driven placement had built scan_en
from about 1,240 small buffers that ignored where the sinks were. The scan
enable tree (flow/scan_enable_tree.tcl) now clusters the 23,833 SE pins by place,
24 pins a leaf within 40 um, and no SE pin breaks the limit. A repair of limits
on the extracted wires after the ECO was tried and dropped: its buffers landed
in the same crowded channel, the next route detoured further (181, then 116,
then 148 violations in three rounds), and setup fell to -566 ps.

Choice of the flow
------------------

The four changes were then run together on whole layouts at eight threads:

.. list-table::
   :header-rows: 1

   * - run
     - regions
     - grid
     - routed setup WNS / TNS (ps)
     - router violations after routing
     - ECO setup WNS / TNS (ps)
     - router violations after the ECO
   * - int-b85c4aa
     - yes
     - new
     - -254.1 / -123,935
     - 660
     - -299.6 / -37,495
     - 752
   * - int-d
     - yes
     - first
     - -194.1 / -49,324
     - 542
     - -193.7 / -19,524
     - 1,126
   * - int-f
     - no
     - first
     - -188.4 / -60,819
     - 0
     - -139.9 / -24,517
     - 405

A first run with regions and the first grid stopped at global routing with 8
gcell edges over capacity at the descriptor macros' pin faces near the south
edge, where the bank read data cross the descriptor column on M6 (a variant
with the descriptor column centred in height had 5). With regions the routed
setup came out no better than without them, and the router left hundreds of
violations where the middle is densest, so regions were dropped (commit
b51c0c4). The new grid came with 660 to 1,100 router violations in every
layout that had it, against none with the first grid, so it was reverted and
the static drop stays open. The ECO's full re-route gained 48 ps of setup but
left 405 violations, so the ECO now keeps the routed database when its own
route is worse, and in run int-f the routed database goes on unchanged.

Whole sign-off of the chosen flow
---------------------------------

CI built the layout of commit e54b1b2 from a clean checkout (run ci-2a160a2,
whose only later change is the scan check's chain map, and whose layout is
identical to run int-f), and the whole sign-off ran on it (run
signoff-e54b1b2). The verdict is SIGNOFF FAIL, on electrical, IR drop and the record, with
slack open (excerpts, long lines cut):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 142 pins over; worst load_slew35463/A 0.6028 ns (at most 0.32)
   OPEN  slack        30 of 36 items passed
           fail setup/func/SS: -0.19743 ns (at least 0), g_lane[0].u_stitch_lane.merge_offset[0][0]
                $_DFF_P_/QN to g_lane[0].u_stitch_lane.units[5][11]$_DFFE_PP_/D; 975 of 48303 endpoints miss
           fail output_setup/func/SS: -0.055927 ns, u_srh_builder.out_valid$_DFF_P_/QN to out_valid
           fail setup/func/TT: -0.052124 ns, g_bank[2].u_policy_bank.g_list[1].u_list_ram.u_macro/rd_out[58]
           fail hold/func/FF: -0.001825 ns, g_lane[0].u_stitch_lane.units[5][432]$_DFFE_PP_/QN to
                u_srh_builder.capture_block[0]$_DFFE_PP_/SI; 1 of 48301 endpoints miss
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 7.2907 % (at most 3), 51 mV at u_residual_buffer.g_slice[6].u_slice_ram.u_macro
           fail drop/VSS: 7.4716 % (at most 3), 52.3 mV at u_residual_buffer.g_slice[6].u_slice_ram.u_macro
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row waterfall_bsid:routing: remove the row

Structure, crossings, equiv, rtl, gatesim (22 of 22), coverage (99.6% of
lines, 99.5% of branches), mutants (28 of 30, 16 of 20 in control logic), grid,
macros, parasitics, corners, power, placement, clocks, sdc, exceptions,
constrained, goals and the function checks pass. The record check failed
because no ``runs/signoff.csv`` exists yet; the run was made without
``--record``.
The routing check's one failing item was the stale pending row for router
violations, which is now removed.

.. list-table::
   :header-rows: 1

   * - check
     - layout of ce7b3c8
     - layout of e54b1b2
   * - setup at SS (ps)
     - -215.8
     - -197.4
   * - hold, worst mode and corner (ps)
     - met
     - -1.8 (one scan input at FF)
   * - router violations, LVS shorts, DRC markers
     - 99, 58, 8
     - 0, 0, 0
   * - pins over the slew limit at SS
     - 82
     - 142
   * - static drop VDD / VSS
     - not run with the feed points
     - 7.29% / 7.47%

The setup groups at SS, by start and end register (sign-off's slack table):
lane merge offset into the context units -197.4 ps (297 endpoints), builder
queue into the capture register -142.6 ps (25), lane merge list into the units
-132.1 ps (245), ``out_ready`` into the output register -118.6 ps (83), lane
merge offset into clock gate enables -101.4 ps (198), residual read register
into the lane merge -87.9 ps (16) and list macro reads -69.7 ps (4). The 142
slew pins of this layout were not classified; on the layout of ce7b3c8, 75 of
82 were on detoured nets around the bank 2 column.
