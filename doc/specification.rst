waterfall-bsid specification
============================

waterfall-bsid is the binding-SID stitching unit of the border router's ingress
pipeline. It takes parsed SRv6 headers whose destination is one of our binding
SIDs, looks up the SR policy that the binding SID names, follows chained binding
SIDs up to a depth of three, joins the fetched lists and the header's residual
list into one compressed-SID list, and gives the rewrite engine a 1,024-bit
insert descriptor for End.B6.Encaps.Red. The chip has eight copies, one per
ingress pipeline. The block is closed flat, as one level, on ASAP7 with M8 and
M9 removed, at 1.45 GHz.

What is seen at the ports and registers, the list formats and the drop reasons
are in the interface document. This document gives the design behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - macros
     - job
   * - intake
     - ``intake``
     -
     - input register with a skid buffer, header split, residual slot and
       sequence number
   * - residual buffer
     - ``residual_buffer``
     - 8 x fakeregfile_128x64
     - 128 slots of 512 bits, written at intake, read once per header
   * - policy fetch
     - ``policy_fetch``
     -
     - binding SID decode, pending queue, walk table, bank and lane arbitration,
       chain detection, post-reset clear
   * - policy store
     - ``policy_bank`` x 4
     - per bank 4 x fakeram_256x128 and 1 x fakeram_256x64
     - one read or one write a cycle, read register beside the macros
   * - staging
     - ``policy_stage`` x 2
     -
     - 576-bit staging register beside each macro block
   * - stitch lanes
     - ``stitch_lane`` x ``LANES``
     -
     - ``CONTEXTS`` header contexts, block strip, alignment and merge in C-SID
       unit space
   * - SRH builder
     - ``srh_builder``
     -
     - in-order retirement, container packing, SRH fields, descriptor register
   * - control port
     - ``axi_slave``, ``control_regs``
     -
     - AXI4-Lite on ``axi_clk``, registers and counters on ``core_clk``

``LANES`` (2 to 5) and ``CONTEXTS`` are parameters of the package that the RTL
and the testbench share. ``LANES`` is 2, chosen from the placed cell count (see
Sizing), and ``CONTEXTS`` is 6. Memories, clock gates, clock multiplexers
and synchronizers sit behind the wrappers ``sram_1rw_256x128``,
``sram_1rw_256x64``, ``sram_1r1w_128x64``, ``clock_gate``, ``clock_mux`` and
``reset_sync``.

Pipeline
--------

Edge n is the nth rising edge of ``core_clk`` after the cycle in which the header
was accepted (edge 0 ends that cycle). A header alone in the block, at chain
depth three, goes through these steps.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - header in the intake register
   * - 1
     - binding SID decoded, policy index, bank and early drop reason in the
       pending queue; residual slot written
   * - 2
     - read 1 granted, address registered at the bank, lane context started
   * - 3
     - read 1, the bank's macros sample the address
   * - 4
     - list 1 and its descriptor in the bank read register
   * - 5
     - list 1 aligned in the lane; chain detected and the next index registered
   * - 6
     - list 1 merged into the context; read 2 granted
   * - 7
     - read 2
   * - 10
     - read 3 granted
   * - 11
     - read 3; residual read granted
   * - 12
     - list 3 in the bank read register; residual read
   * - 13
     - list 3 aligned; residual in the residual read register
   * - 14
     - list 3 merged; residual aligned
   * - 15
     - residual merged, context complete
   * - 16
     - context on the retire bus, captured by the builder
   * - 17
     - containers packed
   * - 18
     - descriptor register; ``out_valid`` is high in the cycle after

That is 19 cycles, which is the specification's limit, with no spare. The fetch
loop is four cycles (grant at edge 2, 6 and 10). At depth one and two the
residual read is granted in the walk's next four-cycle slot after the last list,
so those headers take 14 and 18 cycles. At depth three the residual read is
granted one cycle after read 3, before the chain detector has seen list 3: a
list 3 that chains drops the header anyway (``DEPTH`` or ``LOOP``), so that read
is never wasted on a header that needs a fourth list. The testbench measures
``depth3_latency_cycles`` and ``chain_step_cycles`` on an idle block.

Walks and arbitration
---------------------

Every header gets a *walk*: zero to three list steps and one final step. A list
step reads one policy row. The final step reads the header's residual slot and
closes the lane context, carrying an early drop reason where there is one. A
header that drops at intake (``BAD_HEADER``, ``NOT_LOCAL``) has only the final
step, four cycles after its start. A walk that stops on ``NO_POLICY``,
``BAD_POLICY``, ``LOOP`` or ``DEPTH`` goes to its final step in its next slot.
A walk goes on after ``MISMATCH`` or ``OVERFLOW`` and fetches every list that
chains, so its latency is that of its depth.

Every step that is granted in cycle t reaches its lane's alignment stage at
t + 3, whichever source it reads, so the crossbar slot of a step is its grant
cycle. The arbiter grants, in each cycle:

- at most one read or one write per bank;
- at most one residual read;
- at most one step per lane.

When it grants a step it reserves the same lane's slot four cycles later for the
walk's next step, so that chained reads keep their four-cycle loop. A walk's
step uses its reserved slot and can only slip when it loses its bank to an older
walk, in which case it takes the next free slot of its lane.

Priorities, from the highest:

1. Steps of walks already started, oldest header first. A walk competes for its
   bank (list steps) or for the residual port (final steps).
2. The first step of the header at the head of the pending queue. First steps
   are granted strictly in acceptance order, at most one a cycle, so no younger
   header can hold a context that an older one waits for. It needs a lane whose
   slot is free now and four cycles ahead and that has a free context. The
   arbiter keeps to the lane that it used last while that lane can take the
   header, and otherwise takes the next lane in turn.
3. A policy commit, in a cycle in which no read is granted to its bank. Once a
   waiting commit has lost its bank to a read, no first step is granted to any
   bank until it is done, so it waits at most for the walks already started.

A context is taken when its walk starts and freed when the builder retires it.
Retirement is in acceptance order, so the builder keeps a queue of the (lane,
context) pairs in start order, which is acceptance order.

Occupancy at full rate
~~~~~~~~~~~~~~~~~~~~~~

At full rate and depth three, every lane's crossbar is busy in every cycle: four
source lists a header, a header every four cycles a lane. The residual read of
one header then cannot take the slot one cycle after its read 3, because another
header of the same lane holds it, so it takes the reserved slot four cycles
later. A context is then held from its start at t to retirement at t + 17, which
is more than four contexts cover.

We checked this with a cycle model of the arbitration rules above (one header a
cycle offered, a pending queue of four, retirement one a cycle):

.. list-table::
   :header-rows: 1

   * - lanes
     - contexts a lane
     - headers a cycle
     - needed
   * - 4
     - 4
     - 0.889
     - 1.0
   * - 4
     - 5
     - 1.000
     - 1.0
   * - 3
     - 5
     - 0.683
     - 0.75
   * - 3
     - 6
     - 0.750
     - 0.75
   * - 2
     - 5
     - 0.471
     - 0.5
   * - 2
     - 6
     - 0.500
     - 0.5

The plan had four contexts a lane. In the model four lanes need five, and fewer
lanes, which keep to one lane for four headers in a row, need six. The RTL frees
a context in the cycle after the builder retires it, one cycle later than the
model, and at four lanes with five contexts the testbench measured 0.941 headers
a cycle; six contexts gave 1.000. So every lane has six contexts. The sustained
testbench run measures the figure at the chosen size.

Sizing
------

The first synthesis gave 91,057 cells at four lanes, and placement added about
18,000 more (the run record of the sizing gives the table). ASAP7's flops have
only an inverted output, so each of the 20,000 to 27,000 registers comes with
an inverter. Three lanes placed at 103,624 cells and two at 85,594, with timing
still open; with the allowance of the plan for the clock tree and hold
buffers, two lanes come nearest the planned 82,000 cells as placed. The block's
throughput is then half a header a cycle.

Stitch lanes
------------

A lane works in C-SID unit space: a context holds the joined list as up to 32
16-bit units with no block, and its fill count. A step's list goes through two
stages.

Alignment
  The lane selects the source (one of the four bank read registers or the
  residual read register), drops units 0 to ``B-1`` of each container and the
  unused unit of a REPLACE-C-SID container, so that the list's C-SIDs are
  consecutive, and registers the list with the context's stored flavor, ``B``
  and block for the checks.

Merge
  The lane shifts the list to the context's fill with a five-stage shifter and
  writes every unit from the fill up, and runs the checks of the
  interface document in their order. The fill and the reason reach the context
  one cycle after the merge, so alignment takes them through a bypass when the
  residual follows list 3 by one to three cycles. Units beyond the fill are left
  as they were, and the builder masks them. The first reason sticks. On list 1
  the lane keeps the flavor, ``B``, block and source-address index.

A list of 28 units shifted to a fill of 28 reaches past unit 31; the lost units
only belong to a header that drops with ``OVERFLOW``.

SRH builder
-----------

The builder takes the oldest context once it is complete, over one retire bus
shared by the lanes (its head is kept one-hot and worked out a cycle ahead), and
encodes the list by its flavor. A NEXT-C-SID list gets the block back at the
head of each container (``max(1, ceil(fill / P))`` containers). A
REPLACE-C-SID list gets the block and its first C-SID in the destination and
its other C-SIDs in packed SRH containers of four, with no block
(``1 + ceil((fill - 2) / 8)`` containers), as RFC 9800 gives. The first C-SID
of a packed container goes to its least significant 32 bits (C-SID index 3),
because a REPLACE-CSID endpoint takes index 3 first. The lanes check
``OVERFLOW`` against those four containers, so the REPLACE-C-SID bound (26
units) is larger than a stored list's. The builder then fills in the SRH fields
and the outer header and registers the descriptor. Only the output register
sees ``out_ready``: a one-entry skid behind it takes the packed word when the
output stalls, and the stages before it move on registered state. A dropped header's
descriptor is cleared but for its drop flag, reason, tag and sequence.

Control port
------------

``axi_slave`` runs the AXI4-Lite protocol on ``axi_clk``. Each request goes to
``control_regs`` on ``core_clk`` over a level handshake: the slave raises a
request with address and data and holds them until the acknowledge comes back,
and each level is held for at least two core cycles. ``axi_clk`` is divided from
``core_clk`` and phase aligned, so the crossing is timed as a synchronous path.

Policy writes go over a 32-bit bus from ``control_regs`` into both staging
registers, one beside each macro block. A commit writes the five macros of the
target bank from its block's staging register in one cycle.

The counters sit behind the coarse gate ``u_count_clock_gate``, whose enable is
any registered event or a counter read. Synthesis gives them no further gate:
each counter's own enable is a hold multiplexer on its D inputs. A read clears a
counter in the cycle in which ``control_regs`` captures its value
(``read_pending``), decoded from ``read_address_q``, so the clear needs no new
register. Every gate in front of a counter must open for that clear, or a read
in a cycle with no event clears nothing and the next read returns the same
events again.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - reaches
   * - ``core_clk``
     - 689.66 ps
     - port
     - datapath, policy store, residual buffer, control registers, counters
   * - ``axi_clk``
     - 1379.32 ps
     - port, divided by two from ``core_clk``, phase aligned
     - AXI4-Lite protocol logic
   * - ``scan_clk``
     - 5 ns
     - port
     - every flop and macro in scan mode

``axi_clk`` comes from the chip's clock divider, so it reaches its pin somewhat
after ``core_clk``, and the two trees share no cell. The constraints declare the
window of that arrival as source latency, the flow balances the two trees' mean
arrivals after the clock tree is built, and the crossing paths are closed against
the window with the full derates of both trees.

Each reset pin reaches only a two-flop synchronizer (``reset_sync``) on its own
clock. Every other flop resets synchronously, because ASAP7's scan flops have no
asynchronous reset. The AXI domain enters and leaves reset on its synchronizer's
output. A core reset is a sequence, because the AXI readies are registered on
``axi_clk`` and cannot fall in the same core cycle as the reset: the
synchronizer's output first makes the slave drop its readies, and six core cycles
later the core domain enters reset. The interface document gives the edges and
the minimum lengths. The minimum core reset of nine cycles covers the
synchronizer (two), the wait (six), and the edge that metastability can lose.
The stitch lanes and the builder open their clock gates on a registered enable,
so they need two cycles of reset. The AXI reset's four ``axi_clk`` cycles
cover its synchronizer (two) and the core side of an abandoned handshake, which
drops its acknowledge within two ``axi_clk`` cycles of the request falling.

In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1, ``scan_clk`` is the only
clock, the clock gates are transparent through their test enable and the
synchronized resets are held inactive. In ``func`` both are 0. Full scan in 16
chains is inserted after the floorplan and stitched by location after global
placement. The reset synchronizers stay out of the chains.

Floorplan
---------

The outline follows from synthesis: the instance area, macros included, at 62%
utilization of the core, as a rectangle of aspect 2:1. The frozen RTL
synthesizes to 38,313.8 um2 of instances (27,530 of them macros), which gives a
core of 351.594 x 175.770 um and, with a margin of 2.16 um on each side, a die
of 355.914 x 180.090 um (64,097 um2). The floorplan settings now hold this
outline, so it no longer moves with the netlist.

Data flows from west to east, and the heavy traffic is horizontal. Only M6
crosses a macro horizontally, because the macros block M1 to M4 and M5 and M7
are vertical.

.. list-table::
   :header-rows: 1

   * - region, west to east
     - contents
   * - west strip
     - ``in_`` pins, intake, the eight residual slices in two columns of four,
       read pins toward the middle
   * - west macro block
     - banks 0 and 1, 45 um from the west core edge: each bank a back-to-back
       pair of list columns two macros high (168 um), flush with the south
       edge, the pairs 10 um apart
   * - middle
     - the four descriptor macros beside the blocks' inner faces (10 um
       channel), 54 um between the descriptor columns; lanes, fetch unit,
       control port, clock roots; AXI4-Lite and scan pins above it on the
       north edge
   * - east macro block
     - banks 2 and 3, mirrored
   * - east strip
     - SRH builder, descriptor register, control registers, ``out_`` pins

Cuts
~~~~

A vertical cut through a macro block has M6 over the macros and every layer in
the 8.6 um strip above them. M6 has 2,759 tracks over the core height, of which
the straps take 396 (14.4%), and about 2,200 are free over a 168 um column.
The bits that must cross each cut:

.. list-table::
   :header-rows: 1

   * - cut
     - crossing
     - bits
     - share of free M6
   * - west block
     - residual list (512), bank 0 and the outer column of bank 1 toward the
       middle (576 + 256), intake to fetch (about 130)
     - about 1,470
     - 67%
   * - east block
     - retire bus (about 700), outer column of bank 2 and bank 3 (256 + 576)
     - about 1,530
     - 70%
   * - pair channels (10 um)
     - 2 x 267 macro pins facing each other, about 200 vertical M5 and M7
       tracks
     - 534 pins
     - reached from both ends of the channel

The cut through the middle has the full core height on M2 to M7 and is light.
These are upper bounds: a bank read register can sit on either side of its
block, and the placer chooses. Global routing of the placed design confirms or
refutes the cuts (see the run records); if a block cut overflows, the residual
buffer moves to the middle, so that the intake's write data crosses instead of
the read data, or the blocks move outward.

Channels between macros get soft placement blockages that leave room for hold
buffers (about five on each macro input) but not for logic. Every other macro
face with signal pins gets a 2 um hard keepout, because repair buffers and the
drivers of nets that cross a block otherwise crowd against the pins, and their
vias left the router shorts there that it could not move.

The blocks stand 45 um from the core edges rather than the 60 um of the first
floorplan. At 60 um only 24 um were left between the descriptor columns, and
the placer put about 60% of the lanes' context registers (2,688 a lane) in the
east strip, beside the builder that reads them, while the merge logic that
writes them stayed in the middle. Every merge then crossed the east block on
M6, and the lanes' merge was the worst setup group after routing. The strips
are 45 um wide now, which still holds the intake and the residual buffer in
the west and the builder and control registers in the east.

Global placement places the units freely between the blocks. Holding each
unit on its own side of the blocks with placement regions improved timing on
global routes but not after detailed routing, and crowded the router in the
middle, so the flow has none (see the run records).

Power grid
----------

The seven-metal kit is derived at build time from the installed ASAP7
technology LEF by removing M8, M9, V7, V8 and V9 and the vias and rules that use
them. The grid has rails on M1 and M2, straps on M5 (0.12 um every 5.4 um), M6
(0.288 um every 5.4 um) and M7 (0.544 um every 10.8 um, 7.6 um from the core
edge, so that a strap pair lies over each residual column). The M6 and M7
straps take 14.4% and 10.5% of those layers' tracks, under the specification's
20%. The M1 and M2 rails are only 18 nm wide, so the distance along a rail to
the next M5 strap sets much of the drop under a busy cell. Over the rows a
second M5 pair runs half-way between the core pairs, so that no cell is more
than 1.35 um of rail from a strap. These extra straps stop 1 um short of every
macro, because over the macros M5 is one of the three layers left to the buses
that cross them. Over the residual slices and over the 10 um channel between
the two residual columns the M5 straps are denser still (every 1.08 um). The
channel holds clock leaf buffers and the residual buffer's logic, and had the
worst drop of the block on the sparser grid. Every added strap is joined to
each rail below it and to each M6 strap above it. The macros join the grid
from the M5 straps over their M4 pins.

Power enters at M7 feed points, one per net in each tile of at most 40 x 40 um.
The feed array is laid out around the residual buffer, which draws the most
current per area: the first column of tiles ends at the west edge of the east
residual column (x = 35.52 um), so that each residual column has its own column
of feed points over it, and the other eight columns are 39.8 um wide. Columns 2
and 3 take their points nearer bank 0's outer list column and bank 1's
descriptor column (targets x = 85 and 125 um), which otherwise lie 25 to 30 um
from the nearest point. There are five rows of 35.2 um.

The static drop limit of 3% is the block's whole budget, since the block is
flat. Sign-off charges each macro its Liberty power at the workload plus the
specification's full-rate figure. For a residual slice that was 7.8 + 1.2 mW
while its two clock pins toggled every cycle, and 7.28% of drop at the residual
columns on the first grid. The slices' clocks are now gated (see Clock
structure). With the gates and the feed array above but the core M5 alone, the
sign-off from a clean checkout (run signoff-09e85b1) still read 3.47% on VDD
and 3.55% on VSS, at clock leaf buffers in the residual channel. The added M5
straps were chosen on trials on that routed layout (see the run records), and
the sign-off from a clean checkout with them reads 2.72% on VDD, at bank 0's
list macro 1, and 2.78% on VSS, at a clock root buffer at the south edge near
x = 230 um (run signoff-16049a0). Denser M6 and M7 read lower still in the trials, but the router
could not close the buses over banks 2 and 3 with them, since M6 is the only
horizontal layer over the macros.

Clock structure
---------------

Each functional clock root is a ``clock_mux`` that selects ``scan_clk`` in scan
mode. The lanes, banks (with their macros' clocks), the fetch unit, the builder
and the intake each have a coarse ``clock_gate`` at the unit, enabled when the
unit has work; synthesis adds fine-grained gates on register enables. The
residual buffer has two gates for its macros: the write clock runs when the
intake hands a header over (``write``, which is not registered and comes from
the intake through the top level), the read clock when ``read_q`` is set. Each
slice's ``rclk`` and ``wclk`` cost 1.345 pJ a transition in the macro's Liberty
view, so an ungated slice drew 7.8 mW at 1.45 GHz, more than its full-rate
figure. Like every other gate of the block, both take ``scan_en`` as their test
enable. After the tree is built each macro clock pin gets a buffer of its own,
named after the instance and the pin. At idle
only the trunks, the gate enables, the AXI slave and the control registers
toggle. Idle power against full load is measured from the ``idle`` and
``workload`` runs of the testbench.

Design for test
---------------

Flops are swapped for scan flops after the floorplan and stitched by location
after the first global placement into 16 chains of equal length within one
flop, across both clock domains (a lockup latch where a chain passes from one
clock's flops to the other's). Both ends of every chain are gated by
``scan_mode``, so the scan ports are constant in functional mode. The inferred
clock gates take ``scan_en`` as their test enable. The reset synchronizers stay
out of the chains.

``scan_en`` reaches the scan flops and clock gates through a buffer tree that
is built from their placed positions, with leaf buffers that drive at most 24
pins within 40 um of half perimeter. The clock tree builder then moves many
clock gates towards their registers, some over 100 um, so after the tree each
gate whose leaf lies beyond 40 um takes ``scan_en`` from the nearest leaf
instead. Left on its old leaf, one such net broke the slew limit at SS.

Shift mode is timed at SS and FF after the clock tree, after detailed routing
and after every round of the routed ECO stage, on the same wires as func, and
the routed ECO times capture mode beside it. Each scan mode reads its
constraints once for each corner, the fast corner first, so that its port
budgets at FF take the same reference register as sign-off. Shift hold is
repaired after the tree to 10 ps, and the routed ECO repairs the hold of both
scan modes to 8 ps. The thin paths from ``scan_in`` into the first flop of each
chain then keep a few picoseconds at sign-off, which has read them up to 5 ps
lower than the flow. CI's gate fails on negative shift slack of the routed ECO
as it does on func slack, and the capture check fails on negative capture
slack.

RTL freeze
----------

The RTL was frozen at commit ba545bd (six contexts a lane at every size). The
first full pass to GDS and sign-off asked for no RTL change for timing: its
setup misses lay on wires that crossed the macro columns, and they closed in
the floorplan once the blocks moved outward. Its static drop did ask for one.
The sign-off of the layout of commit a2050d4 put 51 mV (7.28%) at the residual
slices, most of it the Liberty power of their ungated clock pins, so the
residual buffer's macro clocks are gated since (see Clock structure and the run
records). Any later RTL change also needs a reason from a report, a review or a
failing test. Three followed. The counters saturate and clear on read (asked
for as ECO 1 on the released layout, and in the RTL since). REPLACE-C-SID
results are RFC 9800 encodings (the interface's own example failed against the
RFC: a REPLACE-CSID endpoint read the next C-SIDs as its argument and found no
SRH). Their packed containers hold the C-SIDs at the RFC's C-SID indexes (an
endpoint walking the interface's example took a zero C-SID from the SRH). The outline stays the one that 62% starting utilization gave for the
frozen RTL, as given under Floorplan: die 355.914 x 180.090 um (64,097 um2).

ECO 1
-----

Release 1.2 added the saturating counters as ECO 1, a scripted stage on the
routed database of release 1.1 that copied the changed registers' cones into
the layout and routed only the nets that changed. The counters are in the RTL
now, so the layout is built from the sources and the ECO is no longer part of
the build. Its patch, stage scripts and configuration stay in the tree
(``eco/``, ``flow/eco1.mk``, ``flow/eco1.tcl``, ``scripts/eco_patch.py``,
``signoff/waterfall_bsid_eco1.toml``) and run at commit be91fa6, the release
commit of release 1.2. The run records of ECO 1 give its figures.
