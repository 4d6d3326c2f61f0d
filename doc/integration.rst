waterfall-bsid integration notes
================================

waterfall-bsid is one flat block of 86,273 placed cells and 28 SRAM macros on
the seven-metal ASAP7 stack (M8 and M9 removed), closed at 1.45 GHz on a die of
355.914 x 180.090 um. The chip places eight copies, one per ingress pipeline.
These notes are for the owner of the level above and give what the block
needs from its surroundings and what it was checked for. The ports, formats,
registers and resets are specified in the waterfall-bsid interface document.

Every figure names the run that gave it. The layout is that of commit
e20fbcf, built from the sources and signed off from a clean checkout in run
signoff-e20fbcf. Its hand-off views come from the same build (run
handoff-e20fbcf), and the idle analysis from the same layout (run
idle-e20fbcf). The run table is ``runs/runs.csv``. This layout has not been
released, and the releases with their records and views are listed in the
project README, Releases.

.. image:: ../runs/waterfall_bsid_floorplan.png
   :width: 900
   :alt: floorplan of the layout of e20fbcf (run signoff-e20fbcf): residual
         slices R0 to R3 and R4 to R7 in two columns at the west edge, banks 0 and 1 and banks 2 and 3 in two macro blocks,
         lanes between the descriptor macros, builder and control registers in
         the east strip, pins on the west, east and north edges

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - insertion delay at SS after the clock tree, min / mean / max (signoff-e20fbcf, clock-tree stage)
   * - ``core_clk``
     - 689.66 ps
     - port, the reference of every budget below
     - 287.0 / 300.6 / 328.1 ps (185.4 / 197.9 / 220.8 ps at FF)
   * - ``axi_clk``
     - 1379.32 ps
     - port, ``core_clk`` divided by two in the chip's clock divider
     - 301.1 / 301.4 / 301.9 ps (199.3 / 199.7 / 200.3 ps at FF)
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
     - 9 ``core_clk`` cycles (6.21 ns)
     - on the 8th ``core_clk`` rising edge after the pin falls
   * - ``axi_rst_n``
     - AXI4-Lite protocol logic
     - 4 ``axi_clk`` cycles (5.52 ns)
     - on the 2nd ``axi_clk`` rising edge after the pin falls

Both resets are asynchronous at the pins. Each pin reaches only a two-flop
synchronizer on its own clock, and the wire to it is held to one ``core_clk``
period (met with 599.2 ps to spare at SS, signoff-e20fbcf). Both clocks must
run during a reset, and metastability can add one edge to the counts above.

A core reset alone drops ``in_ready`` two ``core_clk`` edges after the pin
falls and every AXI ready at the next ``axi_clk`` edge. Six ``core_clk`` edges
later the core domain enters reset, and the sequence runs to its end even if
the pin rises again. Policies, counters and any header or descriptor in flight
are lost, so the parser and the rewrite engine must reset with the block or
drop their side of the transfer. After the pin rises the block clears its
policy rows with ``in_ready`` low, and the waterfall-bsid interface (Resets)
gives the edge at which the first header can be accepted.
An AXI request accepted before the reset completes with SLVERR, and no new
request is accepted until two ``axi_clk`` edges after the core leaves reset.

An AXI reset alone leaves the datapath running and the registers as they are.
A request in progress is abandoned without a response, so the interconnect
must reset with the block or give up that transaction. The waterfall-bsid
interface (Resets) gives the edges at which the control port leaves reset and
takes its first new request.

Port budgets
------------

Each budget is the delay outside the block, counted from the clock edge at the
block's own registers (the register nearest the mean insertion delay of the
tree). The margins are the worst slack of signoff-e20fbcf on paths from or to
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
     - +39.6 / +79.7 ps
     - +15.5 / +93.1 ps
   * - descriptor (east)
     - ``out_ready`` in, ``out_valid``, ``out_desc`` out
     - ``core_clk``
     - 345 / 0 ps
     - +40.9 / +65.0 ps
     - +26.6 / +55.0 ps
   * - AXI4-Lite (north)
     - ``s_axi_*``
     - ``axi_clk``
     - 690 / 0 ps
     - +97.8 / +332.6 ps
     - +8.1 / +13.7 ps
   * - scan shift (every edge)
     - every port in ``shift`` mode
     - ``scan_clk``
     - 2 / 0 ns
     - +2,440.9 / +2,393.5 ps
     - +10.3 / +54.4 ps
   * - resets (north)
     - ``core_rst_n``, ``axi_rst_n``
     - none
     - asynchronous
     - +599.2 ps to the synchronizers
     - not timed

The intake budget assumes that the parser abuts the west edge with its
registers next to the pins, and the descriptor budget that the rewrite engine
is across a routing channel. The AXI budget gives the interconnect half the
``axi_clk`` period. Every input is assumed driven by a BUFx2_ASAP7_75t_R and
every output loaded with 4 fF.

Because the budgets count from the block's mean insertion delay (300.6 ps for
``core_clk`` at SS after the clock tree, signoff-e20fbcf), a neighbour's clock
must reach its own registers at the same time, or the difference comes out of
the budget. The minimum delays are 0 ps, so a neighbour clocked earlier than
the block takes its skew out of the hold margins above, which in functional
mode are smallest on ``s_axi_wdata`` (+8.1 ps) and ``in_header`` (+15.5 ps).
The worst setup path of the whole block (+39.6 ps at SS) starts at a port. It
runs from ``in_valid`` into the enable of the intake's clock gate, and the
setup margin of ``out_ready`` (+40.9 ps, into the builder's output fields) is
close to it. The parser must therefore drive ``in_valid`` and ``in_header``
(+48.4 ps) within its 300 ps, and the rewrite engine ``out_ready`` within its
345 ps. In shift mode the smallest hold margin
is at ``scan_in[1]`` (+10.3 ps at FF). In capture mode the same input has the
smallest hold margin of the whole block, +6.4 ps at FF on sign-off's
parasitics (see Scan).

Pins
----

The pins are placed at the floorplan, and the positions below are those of
the final layout of signoff-e20fbcf. Pin shapes are 0.084 x 0.024 um on M4 and
0.024 x 0.084 um on M5. Coordinates are from the die's lower left corner.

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
     - y 15.4 to 178.1 um
   * - north
     - ``s_axi_*``
     - 114
     - M5
     - x 169.7 to 205.1 um
   * - north
     - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``, ``scan_mode``
     - 34
     - M5
     - x 150.8 to 183.9 um
   * - north
     - ``core_clk``, ``axi_clk``, ``scan_clk``, ``core_rst_n``, ``axi_rst_n``
     - 5
     - M5
     - x 182.5 to 182.9 um, inside the 10 um window at the centre of the edge
       (x 173.0 to 183.0 um)

The block draws nothing on M8, M9 or V7 to V9 (GDS scan of signoff-e20fbcf).
The product has no M8 or M9, so signals and the grid share M1 to M7, and M7 is
the top metal with no via above it. The supply pins of the abstract are squares
of 0.544 um on the block's M7 straps at the feed points (see Power), and M1 to
M7 are obstructed everywhere else. The chip's M7 grid therefore reaches each
pin on M7 itself: a shape of the same net lands on the pin square at its feed
point, and the block's own straps carry the current on from there.

Power
-----

At full load (the bench's ``workload`` test, power at TT and 0.7 V) one copy
draws 195.4 mW, which is 279.1 mA on each net (signoff-e20fbcf). The macros
take 142.1 mW of it, with the specification's full-rate figures.

The static drop was analysed with ideal supplies at 45 feed points a net on
the M7 straps, one in each tile of a 9 x 5 grid. The first tile column runs
from the core's west edge to the west edge of the east residual column
(x = 35.52 um), and the other eight are 39.78 x 35.15 um. The first two
columns take the M7 strap nearest the centre of each residual column, so each
column of register files has a column of feed points over it. The third and
fourth columns aim at x = 85 and 125 um. The M7 strap pairs are 10.8 um apart,
starting 7.6 um in from the core edge, so a pair lies over each residual
column. The table gives the current that enters at each point, summed over
the grid resistors that leave it, as ``make drop-map`` lists it for
signoff-e20fbcf. Each cell holds VDD / VSS in mA.

.. list-table::
   :header-rows: 1

   * - column x, VDD and VSS (um)
     - y 19.737
     - y 54.891
     - y 90.045
     - y 125.199
     - y 160.353
   * - 21.328, 20.560
     - 5.8 / 5.9
     - 8.4 / 7.3
     - 10.1 / 10.4
     - 9.9 / 10.3
     - 6.1 / 5.7
   * - 42.896, 42.128
     - 6.8 / 7.0
     - 8.7 / 7.9
     - 10.0 / 10.4
     - 9.7 / 10.5
     - 6.9 / 6.6
   * - 86.096, 85.328
     - 7.1 / 7.0
     - 6.4 / 6.5
     - 7.1 / 6.7
     - 6.3 / 6.6
     - 6.9 / 6.8
   * - 129.296, 128.528
     - 7.0 / 7.0
     - 6.3 / 6.4
     - 6.6 / 6.3
     - 5.4 / 5.7
     - 6.2 / 6.1
   * - 172.496, 171.728
     - 6.2 / 6.2
     - 5.9 / 6.0
     - 6.3 / 6.0
     - 5.3 / 5.6
     - 5.7 / 5.5
   * - 215.696, 214.928
     - 7.5 / 7.6
     - 6.5 / 6.6
     - 6.5 / 6.2
     - 5.1 / 5.4
     - 5.2 / 5.1
   * - 258.896, 258.128
     - 6.2 / 6.2
     - 5.6 / 5.6
     - 5.7 / 5.5
     - 4.9 / 5.2
     - 5.5 / 5.4
   * - 291.344, 290.576
     - 5.7 / 5.7
     - 5.2 / 5.3
     - 5.3 / 5.1
     - 4.6 / 4.9
     - 5.2 / 5.2
   * - 334.544, 333.776
     - 5.0 / 5.1
     - 4.0 / 4.1
     - 2.7 / 2.6
     - 2.2 / 2.4
     - 3.5 / 3.5

The two columns over the residual buffer carry 5.7 to 10.5 mA a point, most
of it in the middle three rows, against 2.2 to 7.6 mA at the others. The
points sum to 279.1 mA on each net. For eight copies the chip must deliver
about 2.23 A on each net at full load.

At idle (the bench's ``idle`` test) sign-off's power and drop analyses of the
same layout (``make drop-map-idle``, run idle-e20fbcf) give 65.2 mW, or 93.1
mA on each net. Of that, 59.2 mW is in the macros, because sign-off still
charges every macro the specification's full-rate figure on top of its Liberty
power, so the idle currents read high. The drop at idle is 8.8 mV (1.26%) on
VDD and 8.6 mV (1.23%) on VSS, both at the clock leaf buffer
``clkbuf_leaf_28__024241_`` (x = 82.2 um, y = 138.5 um). The feed points are
the same, and each cell holds VDD / VSS in mA.

.. list-table::
   :header-rows: 1

   * - column x, VDD and VSS (um)
     - y 19.737
     - y 54.891
     - y 90.045
     - y 125.199
     - y 160.353
   * - 21.328, 20.560
     - 1.5 / 1.6
     - 2.3 / 2.0
     - 2.7 / 2.8
     - 2.6 / 2.7
     - 1.4 / 1.3
   * - 42.896, 42.128
     - 2.3 / 2.4
     - 2.8 / 2.5
     - 3.2 / 3.3
     - 3.0 / 3.3
     - 2.2 / 2.2
   * - 86.096, 85.328
     - 3.0 / 3.0
     - 2.8 / 2.8
     - 3.0 / 2.9
     - 2.7 / 2.8
     - 2.9 / 2.8
   * - 129.296, 128.528
     - 2.7 / 2.6
     - 2.4 / 2.4
     - 2.3 / 2.2
     - 1.7 / 1.9
     - 1.9 / 1.9
   * - 172.496, 171.728
     - 1.4 / 1.4
     - 1.2 / 1.3
     - 1.2 / 1.2
     - 0.9 / 1.0
     - 1.4 / 1.3
   * - 215.696, 214.928
     - 2.4 / 2.4
     - 2.1 / 2.1
     - 1.8 / 1.7
     - 1.3 / 1.3
     - 1.9 / 1.8
   * - 258.896, 258.128
     - 2.7 / 2.7
     - 2.4 / 2.5
     - 2.5 / 2.4
     - 2.2 / 2.3
     - 2.4 / 2.4
   * - 291.344, 290.576
     - 2.5 / 2.5
     - 2.2 / 2.3
     - 2.4 / 2.3
     - 2.1 / 2.2
     - 2.3 / 2.3
   * - 334.544, 333.776
     - 0.8 / 0.9
     - 0.8 / 0.9
     - 0.9 / 0.9
     - 0.8 / 0.8
     - 0.9 / 0.9

At idle the points carry 0.8 to 3.3 mA each. For eight idle copies the chip
must deliver about 0.74 A on each net. The idle analysis passed its power and
drop items.

The project's idle power check, one of the own checks that ``make signoff``
runs after sign-off (signoff-e20fbcf), charges the macros their Liberty power
only. It gives 8.3 mW at idle (standard cells and macros at TT), of which 4.7
mW is in the standard cells and 3.6 mW in the macros, against 133.2 mW under
the workload on the same basis. The macros then draw only their leakage,
because every macro clock is gated off at idle.

IR budget
---------

The block's static drop limit is 3% of the supply (21 mV at 0.7 V) on each net,
and it is measured from the feed points, which the analysis holds at the ideal
supply. The drop of the chip's grid from its bumps to those points adds to the
block's own and is the top level's to budget. A chip grid that reaches the
straps elsewhere, or at fewer points, also changes the block's share.

The block meets its own limit with about 0.1 point to spare. Run
signoff-e20fbcf gives 19.4 mV (2.77%) on VDD and 20.1 mV (2.87%) on VSS, both
at the clock buffer ``clkbuf_6_1__f__024241_`` (x = 64.3 um, y = 172.0 um),
near the north edge. Over the rows the grid has a second M5 pair half-way
between the core pairs, and over the channel between the two residual columns
an M5 pair every 1.08 um (waterfall-bsid specification, Power grid). ``make drop-map`` draws the drop map of a sign-off run with the
feed points and their currents. The map of signoff-e20fbcf is
``runs/ir_drop_e20fbcf.png``.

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
   * - 0 to 2, 5, 7, 8, 11 to 15
     - 1,339
     - inverted
     - 1 in chain 0, where it passes from ``core_clk`` to ``axi_clk`` flops,
       and none in the others
   * - 3, 4, 6, 9, 10
     - 1,338
     - not inverted
     - none

That is 21,419 flops (signoff-e20fbcf). ASAP7's scan flops have only an
inverted output, so a chain of odd length inverts. The lockup latch
(a DLLx3_ASAP7_75t_SL in the final netlist of signoff-e20fbcf) is clocked by
the launching flop's clock and holds the data for half a cycle
where the chain crosses from one tree to the other. The scan shift simulation
of the project's checks shifts 64 bits through every chain of the final
netlist with the lengths and polarities of the map, and passed on the layout
of signoff-e20fbcf.

Both ends of every chain pass an AND with ``scan_mode``, so with
``scan_mode`` = 0 every ``scan_out`` is 0 and the ``scan_in`` pins are ignored,
and the scan ports need no functional budget. With ``scan_mode`` = 1 both
clock roots select ``scan_clk`` and the synchronized resets are held inactive.
``scan_en`` = 1 then shifts the chains at up to 200 MHz. With ``scan_en`` = 0
the flops capture their functional inputs on ``scan_clk``, and capture-mode
timing was met at SS and FF in signoff-e20fbcf (setup +590.9 / +644.0 ps and
hold +23.6 / +8.5 ps on the flow's parasitics, setup +599.1 / +646.7 ps and
hold +22.5 / +6.4 ps on sign-off's). In functional operation
``scan_mode`` and ``scan_en`` must be held at 0.

Clock gating
------------

The block has 13 instantiated clock gates. Eleven gate the lanes, the banks
(with their macros' clocks), the fetch unit, the builder, the intake and the
control registers' source table and counters. The other two gate the residual
buffer's register files, with ``rclk`` gated by the read enable and ``wclk``
by the write enable (the intake's hand-off). Synthesis added 2,307 gates on
register enables (signoff-e20fbcf). Every gate is an ICG cell whose test
enable is ``scan_en``, the ``test_enable`` input of the ``clock_gate`` wrapper
for the instantiated ones. In shift every gate is therefore transparent. In
capture and in functional operation the gates follow their enables, which is
what the ``func`` and capture constraints time.

The two residual gates clock only macros, so the clock-tree stage lifts them
up the tree, to the net whose arrival brings the slices' clocks nearest the
mean register arrival. Where the stage placed them, their macros are clocked
at 313.6 ps (read) and 318.3 ps (write) against a mean register arrival of
300.6 ps at SS (clock-tree stage of signoff-e20fbcf). The lift leaves their
enables less time. The write gate's enable meets setup at SS by +196.7 ps and
the read gate's by +157.9 ps (signoff-e20fbcf).

At idle only the clock trunks, the gate enables, the AXI slave and the control
registers toggle, and the residual slices' clocks stop with the rest.

Checks and estimates
--------------------

Run signoff-e20fbcf checked the routed layout for timing with extracted
parasitics at SS, TT and FF in ``func`` and ``shift`` (setup +39.6 ps at SS,
hold +8.1 ps at FF), slew and capacitance (no pin over the limits, worst slew
0.312 ns against 0.32 ns at SS), routing, DRC and LVS, equivalence of the final
netlist with the RTL, gate-level simulation, coverage, power and static drop.
All 28 checks that apply passed, the comparison with the project's locked
limits among them, and the verdict is SIGNOFF PASS. The project's own checks
added capture-mode timing, the timing of the residual macros and their clock
gates, the scan shift simulation, the four-state simulation, the idle power
check, the GDS layer scan, the layout, strap, SLVT and feed-point checks, the
cell count and the counter check on the RTL and the final netlist, and all of
these passed on the same layout.

Some figures are estimates, or were not checked at all.

- The SRAM macros have typical timing views only, which the constraints derate
  by 10% at every corner. Every path to or from a macro pin at SS and FF is an
  estimate. The worst of them are +15.6 ps of hold at FF, into the write data
  of bank 0's list macro 0, and +101.3 ps of setup at SS, into the write data
  of bank 2's descriptor macro (signoff-e20fbcf).
- Macro power is the Liberty power plus the specification's figure for each
  macro at full rate, and the activity comes from a simulation without cell
  delays, so glitch power is left out. Power, the feed currents and the drop
  are estimates.
- Only the static drop was analysed. There is no dynamic drop, and the grid
  currents were not judged against electromigration limits.
- ASAP7 has no LVS deck and no antenna rules. LVS traced the metal and vias to
  the cells' pins without extracting devices, and no antenna check was made.
  The DRC deck ran on 137 of the die's 684 windows, and 102,535 markers in 14
  rules that stock blocks also break were not judged (signoff-e20fbcf).
- The macros have no layout in the kit. DRC and LVS took them as their LEF
  pins, and the GDS holds empty cells for them.
- One set of RC rules serves the slow and the fast corner.
- Equivalence was proved with ``scan_en`` and ``scan_mode`` at 0, so scan mode
  is covered by the shift simulation only. No test patterns or fault coverage
  were generated.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff/``.
The views below are those of the signed-off layout of signoff-e20fbcf (final
DEF aec3d7f64803), written by ``make handoff`` on the same build (run
handoff-e20fbcf), and the checksums in ``SHA256SUMS`` are those of that build.
The figures of this section are those of handoff-e20fbcf unless another run
is named. Every view is checked as it is written, and the target fails on any
check. It also runs each check once on a bad input first (``make
handoff-bad``). The whole target took 129 s at eight threads.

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

The routed netlist must also read ``ID`` as 0x57460003 in a short simulation
of an AXI4-Lite read after reset. The bad case runs the same simulation on
the same netlist expecting 0x57460002, the revision before, and must fail.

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
  the clock path that the output's worst setup path shares with the reference
  register (the common path that flat timing credits). Its ``-min`` figure is
  the budget less the late arrival plus the common path of its worst hold
  path.
- The arrivals are counted from the clock's source latency, which stays in
  the SDC. That matters for ``axi_clk``, whose edge may come 0 to 60 ps after
  ``core_clk``'s.

Take the functional mode at SS of DEF aec3d7f64803 as an example.
``core_clk`` reaches its reference register 270.09 ps (early) to 316.84 ps
(late) after its pin, so the intake inputs get ``-max 616.8`` (300 + 316.84)
and ``-min 270.1``. The descriptor outputs get ``-max 57.8`` (345 - 270.09 -
17.16 ps of common path) and ``-min -299.7`` (0 - 316.84 + 17.16).
``axi_clk`` reaches its reference register 252.8 to 292.8 ps after its source
latency, so the AXI4-Lite inputs get ``-max 982.8`` (690 + 292.8). The
AXI4-Lite outputs share 95.66 ps of clock path and get ``-min -197.2``
(0 - 292.81 + 95.66), but the worst hold path of ``s_axi_wready`` shares
99.72 ps, so it gets ``-min -193.1``. A group's outputs share the figure that
most of them have, and the others are listed on their own.

.. list-table:: Clock arrival at the reference register, early / late, less source latency (DEF aec3d7f64803)
   :header-rows: 1

   * - mode
     - clock
     - SS
     - TT
     - FF
   * - func
     - ``core_clk``
     - 270.1 / 316.8 ps
     - 202.0 / 237.8 ps
     - 172.0 / 201.9 ps
   * - func
     - ``axi_clk``
     - 252.8 / 292.8 ps
     - 191.2 / 220.4 ps
     - 158.2 / 181.1 ps
   * - shift, capture
     - ``scan_clk``
     - 321.0 / 377.3 ps
     - 234.4 / 273.9 ps
     - 185.7 / 214.2 ps

The SDC keeps the block's clocks, uncertainties, mode settings, drivers,
loads and reset exceptions. It keeps the 5% derates too, because the views'
clock-to-output arcs are written without them while their setup and hold arcs
already hold them. The 10% derates of the SRAM macros are left out, since they
name cells inside the block. Each file's first line says that it is generated
and by what. The copies are committed with the project, and ``make handoff``
fails when a new layout no longer gives the same figures. ``make
handoff-sdc`` then writes them again for committing. The copies in the project
are those of DEF aec3d7f64803, written by ``make handoff-sdc`` on that
layout, and ``make handoff`` then found them unchanged (handoff-e20fbcf). The
example and the table above come from those files.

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
is compared with flat timing of the final layout at the same corner.

A view carries one arc for each port, and the hand-off SDC carries the
common-path credit of the worst path to the port. Where a second path to an
output shares more clock path with the reference register than the worst path
does, the view reads that path without its larger credit, so it can only read
pessimistic there. The check is therefore one-sided. A view may read at most 3
ps optimistic at any port check. It may read up to 10 ps pessimistic, and only
where the flat paths to the port explain it: flat timing lists up to eight
paths of each output check, one for each startpoint, and the view must lie
within 3 ps of the smallest slack less credit plus the worst path's credit.
Every check beyond 3 ps either way is listed in ``consistency.txt`` with its
paths. The hand-off SDC is not fitted to flat timing to close such a gap,
because the check would then compare a figure with itself.

All 27,960 checks of the three modes and corners pass. None reads more than
3 ps from flat timing, so ``consistency.txt`` lists no paths. The most
optimistic check is +1.3 ps, the hold of ``in_header[529]`` in func at FF, and
the most pessimistic -1.3 ps, the setup of the same port in shift and capture
at FF. Plain OpenSTA, given the same views, top and SDC, gives the same port slacks
within 0.001 ps in every mode and corner (28,002 port checks; it gives the
constant ``scan_en`` and ``scan_mode`` a slack of 0, and those are left out).

.. list-table:: Worst port slack of each group, view / flat, functional mode (handoff-e20fbcf)
   :header-rows: 1

   * - ports
     - setup at SS
     - hold at SS
     - setup at FF
     - hold at FF
   * - intake in
     - 38.7 / 38.6 ps
     - 54.2 / 53.4 ps
     - 169.4 / 169.4 ps
     - 17.6 / 17.6 ps
   * - intake out
     - 62.1 / 62.6 ps
     - 110.8 / 111.0 ps
     - 175.8 / 176.0 ps
     - 68.6 / 68.9 ps
   * - descriptor in
     - 37.4 / 37.4 ps
     - 55.1 / 55.0 ps
     - 154.6 / 154.5 ps
     - 24.8 / 24.8 ps
   * - descriptor out
     - 42.0 / 42.5 ps
     - 77.5 / 77.6 ps
     - 176.5 / 176.7 ps
     - 32.5 / 32.7 ps
   * - AXI4-Lite in
     - 82.3 / 82.4 ps
     - 106.7 / 106.6 ps
     - 359.1 / 359.1 ps
     - 9.6 / 9.6 ps
   * - AXI4-Lite out
     - 381.9 / 382.4 ps
     - 164.4 / 164.4 ps
     - 531.4 / 531.6 ps
     - 73.3 / 73.3 ps

The clock ports and the resets are not compared. The views fold the
synchronizers' clock latency into the reset arcs, so the reset bound reads
about 300 ps looser at the top than in the block, where it was met with 599.2
ps to spare (signoff-e20fbcf).

The flat timing above is the flow's own. The sign-off run of the same layout
(signoff-e20fbcf), which extracts its own parasitics and picks its own
reference registers, reads the ports differently, and ``consistency.txt``
lists both readings. In the functional mode at SS it gives the AXI4-Lite
outputs 41 to 52 ps less setup slack and 59 to 67 ps less hold slack, the
descriptor outputs 22 to 37 ps more setup slack, and the intake and AXI4-Lite
inputs up to 14 ps and 9 ps less hold slack. At FF the AXI4-Lite outputs' hold
margin is 73.3 ps flat and in the views but 13.7 ps in sign-off, so a top that
clocks the interconnect early must keep to the smaller figure. In shift mode
the scan inputs read up to 51 ps less hold slack in sign-off.

Estimates
~~~~~~~~~

In signoff-e20fbcf no worst path into an SRAM pin starts at a port, and no
output's worst path starts at an SRAM pin, in either mode at any corner. The
port arcs, the hand-off SDC and the consistency figures therefore do not rest
on the SRAM macros' typical-only views. What does rest on them is the block's
internal timing behind the views, that is the register-to-macro and
macro-to-register paths at SS and FF, whose worst figures are given under
Checks and estimates. The worst setup path of the block in sign-off (+39.6 ps
at SS) runs from ``in_valid`` into the enable of the intake's clock gate and
passes no macro. The views give ``core_clk`` a minimum period of 659.4 ps at
SS, and the path that sets it was not traced, so it may run through a macro.
The residual slices' input hold at FF is +18.0 ps, into slice 4, and their
read data has +278.2 ps of setup at SS (signoff-e20fbcf,
``make review-timing``).
