waterfall-bsid integration notes
================================

waterfall-bsid is one flat block, closed on the seven-metal ASAP7 stack (M8 and
M9 removed) at 1.45 GHz. The chip has eight copies, one per ingress pipeline.
These notes are for the owner of the level above. The ports and registers are
specified in the interface document.

Hand-off
--------

``make handoff`` writes the views under ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - the block's layout, cells included, macros as the kit's abstracts
   * - LEF abstract
     - pins on the block's edges, obstructions on M1 to M7
   * - Liberty, one file per corner
     - timing of the block's ports, written one corner per session
   * - netlist
     - the routed Verilog netlist
   * - SPEF, one file per corner
     - parasitics of the routed block
   * - SDC
     - the ``func`` and ``shift`` constraints of the block
   * - stack set-up script
     - ``flow/kit.py``, which derives the seven-metal kit from the installed
       ASAP7 (technology LEF, layer map, RC, tracks)

The seven-metal kit only removes layers, so the stock DRC and LVS decks apply
to the merged GDS.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``in_valid``, ``in_ready``, ``in_header[767:0]``
     - M4
   * - east
     - ``out_valid``, ``out_ready``, ``out_desc[1023:0]``
     - M4
   * - north, middle
     - ``s_axi_*``, ``scan_*``, clocks and resets (clocks and resets in a 10 um
       window at the middle)
     - M5

The intake budget assumes that the parser abuts the west edge (300 ps outside
the block both ways), and the descriptor budget a channel to the rewrite engine
(345 ps). AXI4-Lite has 690 ps outside the block both ways on ``axi_clk``.
Inputs are assumed driven by BUFx2_ASAP7_75t_R and outputs loaded with 4 fF.

Timing
------

The block is flat, with one level and no partitions. Its sign-off timing, with
extracted parasitics at SS, TT and FF in both modes, is therefore also the flat
timing that a hierarchy would need across its levels. The timing views of the
hand-off are written one corner per session.

Clocks
------

``axi_clk`` must come from the chip's divider of ``core_clk``, with rising edges
aligned to every other ``core_clk`` edge. The block's constraints allow its edge
to reach the ``axi_clk`` pin 0 to 60 ps after the ``core_clk`` edge reaches the
``core_clk`` pin. The crossings between the two domains are timed as
synchronous paths against that window at the slow and fast corners, so a
divider whose output arrives outside it breaks them. ``scan_clk`` is used only
with ``scan_mode`` = 1.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are asynchronous at the pins; each reaches only
a synchronizer. The interface document gives each reset's minimum low time (8
``core_clk`` cycles and 4 ``axi_clk`` cycles), the edges at which the readies
fall, and what a reset of one domain alone does. Both clocks must run during a
reset.

Power
-----

VDD and VSS enter at M7 feed points, one per net in each tile of a 9 x 5 grid
(39.2 x 35.3 um). The project's sign-off configuration lists them. The static
drop limit of 3% is all the block's: the level above must budget its own drop
on top.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, stitched by location,
with lengths that differ by at most one flop. Both ends of every chain are
gated by ``scan_mode``. ASAP7's scan flops have only an inverted output, so a
chain may invert: the placement stage writes the chain map
(``build/place/scan_chains.rpt``) with each chain's length, polarity and lockup
latches.
