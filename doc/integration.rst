waterfall-bsid integration notes
================================

waterfall-bsid is one flat block of 90,648 cells and 28 SRAM macros on the
seven-metal ASAP7 stack (M8 and M9 removed), closed at 1.45 GHz on a die of
355.914 x 180.090 um. The chip places eight copies, one per ingress pipeline.
These notes are for the owner of the level above and give what the block
needs from its surroundings and what it was checked for. The ports, formats,
registers and resets are specified in the waterfall-bsid interface document.

Every figure names the run that gave it. The layout is that of commit
a2050d4. Its flow runs are fp45-gr (global routing) and fp45-eco (the routed
ECO, whose database is the final one), and its whole sign-off is run
signoff-a2050d4. The run table is ``runs/runs.csv``.

.. image:: ../runs/waterfall_bsid_floorplan.png
   :width: 900
   :alt: floorplan of run fp45-eco: residual slices R0 to R7 at the west edge,
         banks 0 and 1 and banks 2 and 3 in two macro blocks, lanes between the
         descriptor macros, builder and control registers in the east strip,
         pins on the west, east and north edges

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - insertion delay at SS after the clock tree, min / mean / max (fp45-eco)
   * - ``core_clk``
     - 689.66 ps
     - port, the reference of every budget below
     - 334.3 / 346.9 / 398.7 ps (216.4 / 228.3 / 276.8 ps at FF)
   * - ``axi_clk``
     - 1379.32 ps
     - port, ``core_clk`` divided by two in the chip's clock divider
     - 350.9 / 351.4 / 352.0 ps (229.8 / 230.5 / 231.4 ps at FF)
   * - ``scan_clk``
     - 5 ns
     - port, used only with ``scan_mode`` = 1
     - reaches every flop through the two functional trees

``axi_clk`` must be phase aligned with ``core_clk``. Its rising edges come
from every other rising edge of ``core_clk``, and its duty cycle is 50%. The
constraints allow its edge to reach the ``axi_clk`` pin 0 to 60 ps after
the ``core_clk`` edge reaches the ``core_clk`` pin, at every corner. The flow
balances the mean arrivals of the two trees at their registers, and the paths
between the two domains are timed as synchronous paths against that window,
with the full derates of both trees. There is no synchronizer between the
domains, so a divider whose output arrives before ``core_clk`` or more than 60
ps after it breaks the crossing paths. The two trees share no cell. Each root
is a clock multiplexer that selects ``scan_clk`` when ``scan_mode`` is 1.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
     - enters reset
   * - ``core_rst_n``
     - datapath, policy store, control registers, counters
     - 8 ``core_clk`` cycles (5.52 ns)
     - on the 8th ``core_clk`` rising edge after the pin falls
   * - ``axi_rst_n``
     - AXI4-Lite protocol logic
     - 4 ``axi_clk`` cycles (5.52 ns)
     - on the 2nd ``axi_clk`` rising edge after the pin falls

Both resets are asynchronous at the pins. Each pin reaches only a two-flop
synchronizer on its own clock, and the wire to it is held to one ``core_clk``
period (met with 553.4 ps to spare at SS, signoff-a2050d4). Both clocks must
run during a reset, and metastability can add one edge to the counts above.

A core reset alone drops ``in_ready`` two ``core_clk`` edges after the pin
falls and every AXI ready at the next ``axi_clk`` edge. Six ``core_clk`` edges
later the core domain enters reset, and the sequence runs to its end even if
the pin rises again. Policies, counters and any header or descriptor in flight
are lost, so the parser and the rewrite engine must reset with the block or
drop their side of the transfer. After the pin rises the block clears its
policy rows (258 cycles in the bench of signoff-a2050d4) with ``in_ready`` low.
An AXI request accepted before the reset completes with SLVERR, and no new
request is accepted until two ``axi_clk`` edges after the core leaves reset.

An AXI reset alone leaves the datapath running and the registers as they are.
A request in progress is abandoned without a response, so the interconnect
must reset with the block or give up that transaction, and new requests are
accepted two ``axi_clk`` edges after ``axi_rst_n`` rises. The edges are given
in full in the waterfall-bsid interface, Resets.

Port budgets
------------

Each budget is the delay outside the block, counted from the clock edge at the
block's own registers (the register nearest the mean insertion delay of the
tree). The margins are the worst slack of signoff-a2050d4 on paths from or to
the ports of each interface. For inputs they are taken over the endpoints
whose worst path starts at one of those ports.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside, max / min
     - setup margin at SS, in / out
     - hold margin at FF, in / out
   * - intake (west)
     - ``in_valid``, ``in_header`` in, ``in_ready`` out
     - ``core_clk``
     - 300 / 0 ps
     - +44.0 / +84.2 ps
     - +13.1 / +123.2 ps
   * - descriptor (east)
     - ``out_ready`` in, ``out_valid``, ``out_desc`` out
     - ``core_clk``
     - 345 / 0 ps
     - +11.8 / +63.4 ps
     - +26.7 / +51.1 ps
   * - AXI4-Lite (north)
     - ``s_axi_*``
     - ``axi_clk``
     - 690 / 0 ps
     - +78.0 / +272.8 ps
     - +8.6 / +14.1 ps
   * - scan shift (every edge)
     - every port in ``shift`` mode
     - ``scan_clk``
     - 2 / 0 ns
     - met / +2,242.7 ps
     - met in every corner
   * - resets (north)
     - ``core_rst_n``, ``axi_rst_n``
     - none
     - asynchronous
     - +553.4 ps to the synchronizers
     - not timed

The intake budget assumes that the parser abuts the west edge with its
registers next to the pins, and the descriptor budget that the rewrite engine
is across a routing channel. The AXI budget gives the interconnect half the
``axi_clk`` period. Every input is assumed driven by a BUFx2_ASAP7_75t_R and
every output loaded with 4 fF.

Because the budgets count from the block's mean insertion delay (346.9 ps for
``core_clk`` at SS after the clock tree, fp45-eco), a neighbour's clock must
reach its own registers at the same time, or the difference comes out of the
budget. The minimum delays are 0 ps, so a neighbour clocked earlier than the
block takes its skew out of the hold margins above, which are smallest on
``s_axi_araddr`` (+8.6 ps) and ``in_header`` (+13.1 ps). Note that the worst
setup path of the whole block starts at ``out_ready`` (+11.8 ps at SS, into the
builder's output register), so the rewrite engine must drive it within its 345
ps.

Pins
----

The pins are placed at the floorplan, and the positions below are those of the
final layout of fp45-eco. Pin shapes are 0.084 x 0.024 um on M4 and 0.024 x
0.084 um on M5. Coordinates are from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - along the edge
   * - west
     - ``in_valid``, ``in_ready``, ``in_header[767:0]``
     - 770
     - M4
     - y 0.8 to 179.2 um, in groups where the pin placer put them
   * - east
     - ``out_valid``, ``out_ready``, ``out_desc[1023:0]``
     - 1,026
     - M4
     - y 14.5 to 178.4 um
   * - north
     - ``s_axi_*``
     - 114
     - M5
     - x 164.4 to 183.9 um
   * - north
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``scan_mode``
     - 34
     - M5
     - x 150.8 to 205.1 um
   * - north
     - ``core_clk``, ``axi_clk``, ``scan_clk``, ``core_rst_n``, ``axi_rst_n``
     - 5
     - M5
     - x 173.0 to 174.1 um, inside the 10 um window at the centre of the edge

The block draws nothing on M8, M9 or V7 to V9 (GDS scan of signoff-a2050d4),
so the chip's routing and grid can use those layers over it. The supply pins
of the abstract are squares of 0.544 um on M7 at the feed points (see Power),
where the chip's grid reaches the block's M7 straps through V7.

Power
-----

At full load (the bench's ``workload`` test, power at TT and 0.7 V) one copy
draws 230.8 mW, which is 329.7 mA on each net (signoff-a2050d4). The static
drop was analysed with ideal supplies at 45 feed points a net on the M7
straps, one in each tile of a 9 x 5 grid of 39.1 x 35.2 um. The table gives the
current that enters at each point, summed over the grid resistors that leave
it, as ``make drop-map`` lists it for signoff-a2050d4. Each cell holds VDD /
VSS in mA.

.. list-table::
   :header-rows: 1

   * - column x, VDD and VSS (um)
     - y 19.737
     - y 54.891
     - y 90.045
     - y 125.199
     - y 160.353
   * - 26.512, 25.744
     - 13.5 / 13.3
     - 17.5 / 17.4
     - 20.1 / 19.4
     - 17.5 / 18.1
     - 14.1 / 13.6
   * - 58.896, 58.128
     - 11.5 / 11.5
     - 10.6 / 10.8
     - 11.6 / 11.1
     - 10.1 / 10.8
     - 11.0 / 11.0
   * - 102.096, 101.328
     - 7.5 / 7.5
     - 6.7 / 6.8
     - 7.1 / 6.7
     - 6.1 / 6.5
     - 6.9 / 6.8
   * - 134.544, 133.776
     - 7.0 / 6.9
     - 6.2 / 6.2
     - 5.8 / 5.7
     - 5.1 / 5.2
     - 5.2 / 5.1
   * - 177.744, 176.976
     - 6.4 / 6.4
     - 5.8 / 5.9
     - 6.2 / 6.1
     - 5.3 / 5.5
     - 4.8 / 4.7
   * - 220.944, 220.176
     - 7.0 / 7.0
     - 6.2 / 6.4
     - 6.3 / 6.1
     - 4.8 / 5.0
     - 4.7 / 4.7
   * - 253.328, 252.560
     - 6.4 / 6.4
     - 5.7 / 5.9
     - 5.9 / 5.7
     - 5.1 / 5.5
     - 5.7 / 5.7
   * - 296.528, 295.760
     - 5.8 / 6.0
     - 5.2 / 5.6
     - 5.2 / 5.3
     - 4.4 / 5.0
     - 5.0 / 5.2
   * - 328.912, 338.960
     - 4.2 / 3.8
     - 4.4 / 4.2
     - 3.4 / 3.1
     - 2.2 / 2.1
     - 2.5 / 2.1

The west column stands between the residual buffer's two columns of register
files and carries 13.3 to 20.1 mA a point, against 2.1 to 11.6 mA at the
others. For eight copies the chip must deliver about 2.64 A on each net at
full load.

Currents at idle were not measured point by point, since no drop analysis was
run with idle activity. The idle power check on the same layout (standard
cells and macros at TT, with the macros' Liberty power only) gives 71.8 mW in
the bench's ``idle`` test, of which 5.8 mW in the standard cells and 66.0 mW in
the macros, against 168.6 mW under the workload on the same basis. That is
about 103 mA a net for one idle copy.

IR budget
---------

The block's static drop limit is 3% of the supply (21 mV at 0.7 V) on each net,
and it is measured from the feed points, which the analysis holds at the ideal
supply. The drop of the chip's grid from its bumps to those points adds to the
block's own and is the top level's to budget. A chip grid that reaches the
straps elsewhere, or at fewer points, also changes the block's share.

The block does not meet its own limit yet. Run signoff-a2050d4 gives 51.0 mV
(7.28%) on VDD and 51.1 mV (7.30%) on VSS, both at the residual slice 6
register file, and the drop map of that run is ``runs/ir_drop_before.png``.
This is an open item of the block.

Scan
----

Full scan is inserted after the floorplan and stitched by location after the
first global placement, in 16 chains from ``scan_in[i]`` to ``scan_out[i]``
across both clock domains. The chain map, written by the placement stage as
``build/place/scan_chains.rpt``, gives each chain's length, polarity, lockup
latches and first and last flop. The full order is the SI connection of the
final netlist, and no scan DEF is written.

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - output against input
     - lockup latches
   * - 0
     - 1,339
     - inverted
     - 1, where the chain passes from ``core_clk`` to ``axi_clk`` flops
   * - 1 to 15
     - 1,338
     - not inverted
     - none

That is 21,409 flops (fp45-eco). ASAP7's scan flops have only an inverted
output, so a chain of odd length inverts. The lockup latch (DLLx1_ASAP7_75t_R)
is clocked by the launching flop's clock and holds the data for half a cycle
where the chain crosses from one tree to the other. The scan shift simulation
of the project's checks shifts 64 bits through every chain of the final
netlist with the lengths and polarities of the map, and passed on the layout
of signoff-a2050d4.

Both ends of every chain pass an AND with ``scan_mode``, so with
``scan_mode`` = 0 every ``scan_out`` is 0 and the ``scan_in`` pins are ignored,
and the scan ports need no functional budget. With ``scan_mode`` = 1 both
clock roots select ``scan_clk`` and the synchronized resets are held inactive.
``scan_en`` = 1 then shifts the chains at up to 200 MHz. With ``scan_en`` = 0
the flops capture their functional inputs on ``scan_clk``, and capture-mode
timing was met at SS and FF (setup +548.3 / +625.0 ps, hold +27.8 / +9.2 ps,
fp45-eco). In functional operation ``scan_mode`` and ``scan_en`` must be held
at 0.

Clock gating
------------

The lanes, the banks (with their macros' clocks), the fetch unit, the builder,
the intake and the control registers' source table and counters have 11
instantiated clock gates, and synthesis added 2,413 gates on register enables
(fp45-eco). Since commit b055058 the residual buffer has two more, one for its
slices' read clocks and one for their write clocks, so 13 are instantiated. Every gate is an ICG cell whose test enable is ``scan_en``, the
``test_enable`` input of the ``clock_gate`` wrapper for the instantiated ones.
In shift every gate is therefore transparent. In capture and in functional
operation the gates follow their enables, which is what the ``func`` and
capture constraints time. At idle only the clock trunks, the gate enables, the
AXI slave and the control registers toggle.

Checks and estimates
--------------------

Run signoff-a2050d4 checked the routed layout for timing with extracted
parasitics at SS, TT and FF in ``func`` and ``shift`` (setup +11.8 ps at SS,
hold +4.1 ps at FF), slew and capacitance (no pin over the limits, worst slew
0.315 ns against 0.32 ns), routing, DRC and LVS, equivalence of the final
netlist with the RTL, gate-level simulation, coverage, power and static drop.
All of these passed except the static drop. The audit of the ``shift``
constraints timed out in that run and passed in a run of those checks alone on
the same layout. The project's own checks added capture-mode timing, the scan
shift simulation, the four-state simulation and the idle power check.

Some figures are estimates, or were not checked at all.

- The SRAM macros have typical timing views only, which the constraints derate
  by 10% at every corner. Every path to or from a macro pin at SS and FF is an
  estimate, among them the worst hold of the block (+4.1 ps at FF, into the
  write data of a bank 1 list macro).
- Macro power is the Liberty power plus the specification's figure for each
  macro at full rate, and the activity comes from a simulation without cell
  delays, so glitch power is left out. Power, the feed currents and the drop
  are estimates.
- Only the static drop was analysed. There is no dynamic drop, and the grid
  currents were not judged against electromigration limits.
- ASAP7 has no LVS deck and no antenna rules. LVS traced the metal and vias to
  the cells' pins without extracting devices, and no antenna check was made.
  The DRC deck ran on 137 of the die's 684 windows, and 82,040 markers in 14
  rules that stock blocks also break were not judged.
- The macros have no layout in the kit. DRC and LVS took them as their LEF
  pins, and the GDS holds empty cells for them.
- One set of RC rules serves the slow and the fast corner.
- Equivalence was proved with ``scan_en`` and ``scan_mode`` at 0, so scan mode
  is covered by the shift simulation only. No test patterns or fault coverage
  were generated.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff/``.
That is the layout of commit a2050d4 (flow run fp45-eco, final DEF
a1b30d02980f), the one that sign-off run signoff-a2050d4 read. Every view is
checked as it is written, and the target fails on any check. It also runs each
check once on a bad input first (``make handoff-bad``). At four threads the
whole target takes about three and a half minutes.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``waterfall_bsid.gds``
     - the merged layout from the flow's GDS stage. The SRAM macros are empty
       cells, so the chip's merge must supply their layouts. A scan of the
       file finds no shape on M8, M9 or V7 to V9.
   * - ``waterfall_bsid.lef``
     - the abstract, 355.914 x 180.090 um. The signal pins are where the
       floorplan put them (see Pins). VDD and VSS each have one 0.544 um
       square on M7 at each of their 45 feed points, and M1 to M7 are
       obstructed over the whole die.
   * - ``waterfall_bsid_{slow,typical,fast}.lib``
     - functional timing views at SS, TT and FF, written from the routed and
       extracted layout in one session per corner. They hold the port arcs,
       the setup and hold of the port registers and their clock-to-output,
       against ``core_clk`` and ``axi_clk``.
   * - ``waterfall_bsid_{shift,capture}_{slow,typical,fast}.lib``
     - the same for scan shift and scan capture, against ``scan_clk``
   * - ``waterfall_bsid.v``
     - the routed netlist without fill, taps and decaps, for simulation and
       timing
   * - ``waterfall_bsid_physical.v``
     - the netlist for the chip's LVS, with every cell and the VDD and VSS
       ports and connections
   * - ``waterfall_bsid_{slow,typical,fast}.spef``
     - parasitics of the routed block. The kit has one set of RC rules, so
       the three files are the same.
   * - ``constraints/{func,shift,capture}_{slow,typical,fast}.sdc``
     - the block's constraints for each mode and corner, with the port
       budgets written out as figures (see below)
   * - ``kit.py``, ``kit_outputs.txt``
     - the stack set-up script and the list of the files that it writes
   * - ``consistency.txt``
     - port slacks of the views against flat timing of the layout
   * - ``SHA256SUMS``
     - checksums of all the files above

Both netlists are checked to have exactly the abstract's 1,949 signal ports,
and the LVS netlist also VDD and VSS with cell pins on them.

Hand-off SDC
~~~~~~~~~~~~

The block's own constraints give each budget as a delay outside the block,
counted from the clock edge at a reference register near the mean insertion
delay of the tree (integration notes, Port budgets). The sign-off command
picks that register in each timing session, so the block's constraints source
a file of the sign-off command. The hand-off SDC reads no file and names no
register. Each budget is moved by the arrival of the clock at the reference
register in a flat timing session of the final layout, with its SPEF, one
session for each mode and corner.

- An input's ``-max`` figure is the budget plus the late arrival at the
  reference register, and its ``-min`` figure the budget plus the early
  arrival.
- An output's ``-max`` figure is the budget less the early arrival and less
  the clock path that the output's worst path shares with the reference
  register (the common path that flat timing credits). Its ``-min`` figure is
  the budget less the late arrival plus that credit.
- The arrivals are counted from the clock's source latency, which stays in
  the SDC. That matters for ``axi_clk``, whose edge may come 0 to 60 ps after
  ``core_clk``'s.

Take the functional mode at SS as an example. ``core_clk`` reaches its
reference register 311.4 ps (early) to 364.1 ps (late) after its pin, so the
intake inputs get ``-max 664.1`` (300 + 364.1) and ``-min 311.4``. The
descriptor outputs get ``-max 15.8`` (345 - 311.4 - 17.8 ps of common path),
and ``out_valid``, whose worst path shares 34.2 ps, gets ``-max -0.5``.
``axi_clk`` reaches its reference register 301.5 to 408.0 ps after its edge,
source latency included, so the AXI4-Lite inputs get ``-max 1038.0``
(690 + 408.0 - 60). A group's outputs share the figure that most of them have,
and the others are listed on their own.

.. list-table:: Clock arrival at the reference register, early / late, less source latency (DEF a1b30d02980f)
   :header-rows: 1

   * - mode
     - clock
     - SS
     - TT
     - FF
   * - func
     - ``core_clk``
     - 311.4 / 364.1 ps
     - 235.3 / 273.9 ps
     - 196.3 / 227.2 ps
   * - func
     - ``axi_clk``
     - 301.5 / 348.0 ps
     - 227.9 / 261.7 ps
     - 188.2 / 215.0 ps
   * - shift, capture
     - ``scan_clk``
     - 366.1 / 423.8 ps
     - 271.5 / 313.7 ps
     - 219.5 / 252.5 ps

The SDC keeps the block's clocks, uncertainties, mode settings, drivers,
loads and reset exceptions. It keeps the 5% derates too, because the views'
clock-to-output arcs are written without them while their setup and hold arcs
already hold them. The 10% derates of the SRAM macros are left out, since they
name cells inside the block. Each file's first line says that it is generated
and by what. The copies are committed with the project, and ``make handoff``
fails when a new layout no longer gives the same figures. ``make
handoff-sdc`` then writes them again for committing.

Stack set-up script
~~~~~~~~~~~~~~~~~~~

``kit.py`` derives the seven-metal kit from an installed ASAP7 platform. It
needs Python 3 alone:

.. code-block:: sh

   python3 kit.py --platform $FLOW_HOME/platforms/asap7 --out kit

.. list-table::
   :header-rows: 1

   * - output
     - contents
   * - ``tech.lef``
     - the technology LEF without M8, M9, V7 to V9, the pad layer and the vias
       and rules that use them
   * - ``layers.map``
     - the LEF/DEF to GDS layer map for M1 to M7
   * - ``asap7_7m.lyt``
     - the KLayout technology with that map and the trimmed LEF
   * - ``rc.tcl``
     - ``set_layer_rc`` for M1 to M7 and V1 to V6
   * - ``tracks.tcl``
     - routing tracks of M1 to M7
   * - ``kit.json``, ``kit.tcl``
     - the paths of the cell and macro views, Liberty files by corner and the
       GDS numbers of the removed layers, for Python and for Tcl

``make handoff`` runs the copy in the hand-off folder on its own, and the
GDS scan and the consistency run below read its outputs.

Consistency of the views
~~~~~~~~~~~~~~~~~~~~~~~~

A small top that instantiates the block is timed with the hand-off LEF,
Liberty and SDC at each mode and corner, and every port's setup and hold slack
is compared with flat timing of the final layout at the same corner. The
tolerance is 3 ps on every port and check. All 27,960 checks of the three
modes and corners pass, and the largest difference is 1.6 ps (hold of
``in_header[574]`` at FF). Plain OpenSTA, given the same files, gave the same
slacks in the functional mode at SS.

.. list-table:: Worst port slack of each group, view / flat, functional mode (DEF a1b30d02980f)
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - intake in
     - 38.9 / 38.9 ps
     - 38.1 / 38.1 ps
     - 165.7 / 165.7 ps
     - 14.8 / 14.8 ps
   * - intake out
     - 66.1 / 66.4 ps
     - 170.9 / 171.1 ps
     - 181.7 / 181.9 ps
     - 96.8 / 97.2 ps
   * - descriptor in
     - 8.0 / 8.0 ps
     - 62.6 / 62.6 ps
     - 126.8 / 126.8 ps
     - 27.4 / 27.5 ps
   * - descriptor out
     - 33.2 / 33.6 ps
     - 72.1 / 72.0 ps
     - 151.7 / 151.9 ps
     - 40.8 / 41.0 ps
   * - AXI4-Lite in
     - 69.9 / 70.0 ps
     - 107.2 / 107.2 ps
     - 350.9 / 350.9 ps
     - 10.1 / 10.2 ps
   * - AXI4-Lite out
     - 317.8 / 318.4 ps
     - 164.9 / 164.8 ps
     - 499.7 / 500.2 ps
     - 72.4 / 72.6 ps

The clock ports and the resets are not compared. The views fold the
synchronizers' clock latency into the reset arcs, so the reset bound reads
about 300 ps looser at the top than in the block, where it was met with 553.4
ps to spare (signoff-a2050d4).

The flat timing above is the flow's own. Run signoff-a2050d4, which extracts
its own parasitics and picks its own reference registers, reads the outputs
differently. In the functional mode it gives the AXI4-Lite outputs 42 to 65 ps
less slack and the descriptor outputs 5 to 46 ps more, while the inputs read
at most 15 ps lower where the run shows them. In shift mode
it gives the scan inputs up to 44 ps less hold slack. ``consistency.txt``
lists both readings where a sign-off run of the same layout is at hand. Note
that the views are the more optimistic reading at the AXI4-Lite outputs: their
hold margin at FF is 72.4 ps in the views and 14.1 ps in signoff-a2050d4, so a
top that clocks the interconnect early must keep to the smaller figure.

Estimates
~~~~~~~~~

No timing path runs from a port to an SRAM pin or from an SRAM pin to a port,
so the port arcs, the hand-off SDC and the consistency figures do not rest on
the SRAM macros' typical-only views. What does rest on them is the block's
internal timing behind the views: the register-to-macro and macro-to-register
paths at SS and FF, among them the block's worst hold (+4.1 ps at FF into a
bank 1 list macro, signoff-a2050d4). The worst internal setup path, which sets
the views' minimum period of ``core_clk`` (671.1 ps at SS), runs between
registers only.
