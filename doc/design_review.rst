Design review
=============

The design review of the plan against the requirements worked concrete cases
through it; its findings are the rows below. A second review of the plan added
cases R2-1 to R2-4, and our own occupancy model added DR-12. Each row gives the
failing case, its severity, the fix or the reason for none, and the test or run
that covers it. Test names are the testbench's runs (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Depth-three stream, four lanes, reads in distinct banks. Three contexts a
       lane give 3/14 of a header a cycle a lane, 0.86 for the block.
     - serious
     - More contexts a lane (see DR-12). The arbiter reserves each
       walk's next crossbar slot when it grants a step. The specification gives
       the arbitration order and the occupancy.
     - ``workload`` (FIGURE headers_per_cycle, goal throughput_ratio);
       ``order`` (mixed depths, in-order retirement)
   * - DR-2
     - A depth-two header and a depth-one header four cycles later in one lane:
       a slipped list 1 meets the first header's residual in one crossbar cycle.
     - minor
     - Every source list, fetched or residual, is a step of its walk and takes
       its lane's slot at its grant, with the same latency to the crossbar.
     - the lane's assertion that at most one list enters a cycle, run by
       ``order`` and ``random``
   * - DR-3
     - NEXT-C-SID with a 32-bit block: placing a chained list at a fill offset
       in container space copies a block into the middle of the list and
       leaves the next container without one.
     - serious
     - Lanes work in C-SID unit space; the block is stripped on load and put
       back at the head of each output container. Lists that differ in flavor
       or block drop with ``MISMATCH``. The interface gives the packing rule and
       a worked example.
     - ``stitch`` (boundary-crossing stitches in both flavors and each block
       length); ``drops`` (each kind of mismatch)
   * - DR-4
     - Five C-SIDs in one container: an empty reduced SRH with Last Entry -1.
     - minor
     - A one-container result has no SRH (``srh_present`` = 0) and the outer
       Next Header names the inner packet.
     - ``stitch`` (one-container results)
   * - DR-5
     - All 20 policy macros in one row: every cut between two lanes carries
       3,300 to 3,900 bits against about 4,300 tracks.
     - serious
     - Two macro blocks facing a middle region with the lanes; one retire bus;
       policy write data on a 32-bit bus into a staging register beside each
       block. The specification derives each cut.
     - the first placement's global-route congestion against the cut table,
       in its run record
   * - DR-6
     - A 5 um channel between back-to-back macro pairs faces 534 pins against
       about 300 tracks; descriptor columns cannot sit beside all four banks.
     - serious
     - Channels of about 10 um where two pin faces meet, with soft blockages
       that leave room for hold buffers; descriptor macros in the middle.
     - global routing overflow at the channel mouths, in a run record; the
       floorplan check (orientation, channel width)
   * - DR-7
     - ``core_rst_n`` falls during an intake handshake; a synchronously reset
       ready lets the parser count a transfer that the block then loses, and the
       AXI slave could accept a write while the core is in reset.
     - serious
     - Each pin reaches only its synchronizer; every ready is low from the
       reset request on; the AXI slave holds its readies low while the core is
       in reset and answers SLVERR only to requests accepted before.
     - ``reset_core``, ``reset_axi``, ``reset_both``
   * - DR-8
     - A header for an unwritten row arrives right after reset; the descriptor
       macro returns unknown contents.
     - serious
     - After each core reset the fetch unit clears every descriptor row, with
       ``in_ready`` low and commits held off. Policies do not survive a core
       reset.
     - ``drops`` and ``reset_core`` (``NO_POLICY`` on an unwritten row right
       after the clear); gate-level simulation from random memory contents; the
       four-state check that no control output is unknown after reset
   * - DR-9
     - ``axi_clk`` reaches its pin after ``core_clk``; the divider's delay and
       the derates of two unshared trees exceed a 20 ps allowance, so crossing
       paths can fail hold at integration.
     - serious
     - The constraints declare an arrival window for ``axi_clk``; the flow
       balances the mean arrivals; the crossing is closed against the window
       with full derates; the integration notes state the window.
     - sign-off timing in ``func`` at the slow and fast corners, and a run
       record of the crossing paths
   * - DR-10
     - The locked ``cells`` of 164,000 would pass 246,000 synthesized cells.
     - serious, not changed
     - None. ``cells`` bounds synthesized cells at twice the estimate; the
       target of about 82,000 cells as placed is the project's own count.
     - the placed cell count in the README's target table
   * - DR-11
     - The estimate counts synthesized cells; repair buffers, the clock tree and
       hold buffers add 12,000 to 15,000 as placed.
     - serious
     - ``LANES`` is chosen from the placed count, with the allowance for the
       tree and hold stated.
     - the run record on sizing: 115,176, 103,624 and 85,594 cells placed at
       four, three and two lanes; ``LANES`` is 2
   * - DR-12
     - Full rate at depth three: the residual read of a header cannot follow
       its read 3 by one cycle, because another header of the lane holds that
       slot, so a context is held 17 cycles and four contexts give 0.889 of a
       header a cycle in the occupancy model.
     - serious
     - Six contexts a lane (the RTL frees a context the cycle after
       retirement, and five gave 0.941 on the RTL at four lanes); the arbiter
       keeps to one lane while it can take headers.
     - ``workload``
   * - R2-1
     - In-order retirement deadlocks when younger headers, granted first reads
       in bank 1 while the oldest waits for bank 0, take every context.
     - serious
     - First steps are granted strictly in acceptance order, so no header holds
       a context before every older one has its own.
     - ``order`` (the bank-0 pattern)
   * - R2-2
     - The plan does not say where a chained binding SID may sit or that it is
       removed; appending whole lists visits the chained policy twice.
     - serious
     - Only the last C-SID of a list is examined, and a chained binding SID is
       removed from the joined list. Elsewhere a local binding SID is an
       ordinary C-SID. Detector, lane and model agree on this.
     - ``stitch``
   * - R2-3
     - The core enters reset between two ``axi_clk`` edges while a registered
       AXI ready is still high, so a request is accepted with the core in reset.
     - serious
     - The reset request first drops the AXI readies, and the core enters reset
       six core cycles later, once they have been low a full ``axi_clk``
       cycle. The wait is part of the minimum reset length.
     - ``reset_core`` (a request in every phase of the reset sequence)
   * - R2-4
     - Scan capture (``scan_mode`` = 1, ``scan_en`` = 0) with ``scan_clk`` on
       both trees removes the ``axi_clk`` source offset, so a short axi-to-core
       path can fail hold although ``func`` and ``shift`` are clean.
     - serious
     - A capture-mode timing run at the slow and fast corners, with hold closed
       on the crossings in that mode too.
     - the capture-mode timing run of the flow (``make capture``), at the
       slow and fast corners on the routed layout

Review of the closure change
----------------------------

The gating of the residual macros' clocks and the new feed array (see the
specification, Power grid and Clock structure) changed the design after the
first full pass, and their review gave the findings CR-1 to CR-5 below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CR-1
     - With ``rclk`` and ``wclk`` on two gated nets, the clock-tree stage
       names the buffer of a macro by instance only, so the second pin of a
       slice makes a name that exists. Once named apart, each slice hangs from a
       gate output over a 134 um column and is clocked late, so hold at about
       640 residual macro inputs and the read data path must be closed again.
     - serious
     - Buffers and nets named by instance and pin. A gate that clocks only
       macros is sized up, placed among its buffers and fed from the tree net
       that brings its macros to the mean register arrival.
     - the clock-tree stage on the changed RTL; sign-off hold in ``func``
       and ``shift`` at SS, TT and FF
   * - CR-2
     - The plan's fallback called a remaining miss a fault of the sign-off
       command, although its configured behaviour adds the full-rate macro
       figure to the Liberty power.
     - serious
     - Fallback removed. Sign-off's figure is the one to meet, and a miss
       after three attempts stays a plain open item with its figure and cause.
     - the whole sign-off's static drop check
   * - CR-3
     - Gating alone scales the drop by at best 5.1/9.0, so 7.28% gives at
       least 4.1%, and the earlier aligned grid left the router hundreds of
       violations. Residual column 1 straddled a feed tile boundary.
     - serious
     - A trial on a copy of the routed layout before the RTL change, with the
       clock pins at half activity and the feed array moved so that both
       residual columns lie under feed points.
     - the trial's run record (runs ir-trial-route and ir-trial-signoff)
   * - CR-4
     - The write gate's enable is the intake's unregistered hand-off, which
       crosses two units; the plan said both enables come from registers.
     - minor
     - Corrected. The gate's own setup at SS is checked and the path is listed
       in the run record.
     - sign-off setup at SS on the changed RTL
   * - CR-5
     - The plan forced both gates on with ``scan_mode`` while every other gate
       takes ``scan_en``, so capture would treat the residual macros unlike the
       rest of the block.
     - minor
     - Both gates take ``scan_en`` as their test enable, like every other gate.
     - the capture-mode timing run, with the residual macros' clock pins among
       its endpoints

Review of ECO 1
---------------

ECO 1 (saturating counters that clear on read, see the interface, Control
registers) is patched into the routed layout of release 1.1. Its review worked
cases through the plan's sections on the ECO and on the release, and gave EC-1
to EC-4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EC-1
     - If synthesis gives each counter a clock gate on its own event, an ECO
       that copies only the flops' D cones leaves that gate and the coarse
       ``u_count_clock_gate`` closed on a read with no event: the counter keeps
       5 and the next read returns the same events. Copying the patched
       netlist's gates instead adds clock-tree cells with their test enables
       tied low.
     - serious
     - No clock gate is added. The enable pins of the existing gates are
       rewired to new enable logic and keep ``scan_en`` on their test pins.
       Synthesis infers no gate for a counter here (the counters' enables are
       hold multiplexers in the D cones, which the ECO copies), so the only
       gate to rewire is ``u_count_clock_gate``; the ECO finds it because its
       enable's logic differs.
     - equivalence of the ECO's netlist with the patched RTL; the frozen clock
       tree; the scan shift simulation on the ECO's netlist; the ``counters``
       sequence, which reads an idle counter twice
   * - EC-2
     - A hand-off made the release 1.1 way takes every view from the release's
       build folder and hands off the old layout (ID 0x57460001). Pointed at
       the ECO's files it fails on the committed SDC's layout hash, and a new
       SDC breaks the release 1.1 hand-off in the same build.
     - serious
     - The ECO writes its own database, DEF, SPEF, netlists and GDS in its own
       folder. Its hand-off has its own committed SDC folder and checks that
       its netlist reads ``ID`` as 0x57460002.
     - both hand-offs from one build, each with its consistency check
   * - EC-3
     - No bench run reaches saturation (2^32 events), and the reading
       ``(clear ? 0 : count) + (event & ~&count)`` loses the event in a cycle
       at all ones with an event and a read (0 where 1 is right) while every
       read still looks right.
     - serious
     - The plan states the next value as ``clear ? event : (event && count !=
       '1 ? count + 1 : count)``. A short simulation deposits 0xFFFFFFFD into
       each counter by register name and steps events and reads through the
       limit, that cycle included.
     - the saturation check on the patched RTL and on the ECO's netlist, in CI
       and in ``make signoff``; it fails on the released counters, which wrap
   * - EC-4
     - A counter read that the slave passed on before the edge at which an AXI
       reset takes effect is still captured and cleared by the core with no
       response, so "a read has no effect either way" is false for counters.
     - minor
     - The interface gives the outcome by the edge at which the read is passed
       on, as for writes: such a read clears the counter and its value is lost.
     - the reset sweep across a counter read, with the counter checked after
       each row

Review of the REPLACE-C-SID encoding
------------------------------------

REPLACE-C-SID results leave the block as RFC 9800 encodings (see the
interface, Joining). One reviewer who had no part in the change read the
interface, the specification's lane and builder sections and the changed RTL,
and walked packets of 1, 2, 5, 6, 9 and 13 C-SIDs with ``B`` = 1, 2 and 3
through the RFC's endpoint processing. The container count, descriptor fields,
dropped headers, NEXT-C-SID results and the ``OVERFLOW`` bound in the lanes
held, and the review gave RC-1 and RC-2. The walk read the C-SID index of a
packed container from the least significant end, which the RFC does not do, so
it passed containers whose C-SIDs stood in reverse position. That fault is
RC-3.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - RC-1
     - The reference model and its worked examples still built the old layout
       and the old bound: policy 0x010 with three C-SIDs expected one
       container, and ``B`` = 3 with a list of 8 C-SIDs and a residual of one
       expected ``OVERFLOW`` where the block forwards ``C`` = 3. The bench
       compares the block with the model, so the change had no passing
       evidence.
     - serious
     - The model encodes by flavor as Joining gives and bounds ``OVERFLOW`` by
       ``C`` of at most 4. The worked examples are rewritten and gain cases of
       1 to 13 C-SIDs, the boundary after a strip, and a residual that both
       mismatches and overflows.
     - the model's own testbench on the worked examples; the bench's
       ``stitch`` and random runs; the interface's example typed into the
       bench, seen to fail on the RTL before the change
   * - RC-2
     - "Capacity" was defined only for the residual list, while the joined
       list now has a larger bound of its own. A REPLACE-C-SID policy with
       ``B`` = 3 and 10 C-SIDs drops with ``BAD_POLICY``, which a reader who
       takes the 13-C-SID bound as its capacity does not expect.
     - minor
     - The interface defines a list's capacity once in C-SID lists (28, 24
       and 20, or 12, 12 and 8 C-SIDs) and says that the joined list's bound
       is apart from it.
     - ``BAD_POLICY`` in the ``drops`` run at ``B`` = 2 for both flavors (13
       and 25 C-SIDs), and the random runs' rows written over their capacity
       at every flavor and ``B``
   * - RC-3
     - Policy 0x010 of the interface's example (three C-SIDs behind
       fcbb:bb00) gave SRH entry 0 = ``0001:0003:0001:0004::``. The endpoint
       at ``0001:0002`` sets the C-SID index to 3 and takes bits 31:0 of the
       entry, which are zero, so the packet never reaches ``0001:0003``. A full
       container is walked last C-SID first. The model and the worked examples
       had the same positions, so the bench passed.
     - serious
     - Packed C-SID ``k`` goes to index ``3 - (k-1) % 4`` of its container in
       the builder, the model and the worked examples, and the interface
       states the positions.
     - an RFC 9800 endpoint walk of every REPLACE-C-SID result in ``stitch``
       (1 to 13 C-SIDs at each ``B``) and in the random runs; the interface's
       example typed into ``stitch``

Results
-------

The tests and runs above were run on the frozen RTL and on the routed layout
that CI builds. Bench runs pass in Verilator (the sign-off command's bench
check) and in the four-state simulator.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - id
     - result
     - run
   * - DR-1
     - ``workload`` passes with 0.500 headers a cycle at two lanes (throughput ratio 1.0); ``order`` passes
     - signoff-a2050d4 bench
   * - DR-2
     - the lane's assertion never fired in ``order`` and ``random``
     - signoff-a2050d4 bench
   * - DR-3
     - ``stitch`` and ``drops`` pass
     - signoff-a2050d4 bench
   * - DR-4
     - ``stitch`` passes
     - signoff-a2050d4 bench
   * - DR-5
     - global routing has no overflow on any layer; M6 is the busiest at 46.9%, as the cut table predicts
     - fp45-gr
   * - DR-6
     - no overflow at the channel mouths; the floorplan check passes (orientation, channel blockages)
     - fp45-gr
   * - DR-7
     - ``reset_core``, ``reset_axi`` and ``reset_both`` pass
     - signoff-a2050d4 bench
   * - DR-8
     - ``drops`` and ``reset_core`` pass; gate-level simulation passes 22 of 22 runs from random and all-ones starts; the four-state check finds no unknown control output after reset
     - signoff-a2050d4
   * - DR-9
     - the crossings are timed as synchronous against the window; setup and hold are met at SS, TT and FF in ``func`` (worst hold +4.1 ps at FF)
     - signoff-a2050d4
   * - DR-10
     - 90,648 cells placed, 10.5% over 82,000
     - fp45-eco
   * - DR-11
     - the sizing record gives the counts at four, three and two lanes; after the first full pass 90,648 placed at two lanes
     - fp45-eco
   * - DR-12
     - ``workload`` passes at 0.500 headers a cycle
     - signoff-a2050d4 bench
   * - R2-1
     - ``order`` passes
     - signoff-a2050d4 bench
   * - R2-2
     - ``stitch`` passes
     - signoff-a2050d4 bench
   * - R2-3
     - ``reset_core`` passes
     - signoff-a2050d4 bench
   * - R2-4
     - setup +548.3 and +625.0 ps, hold +27.8 and +9.2 ps at SS and FF
     - fp45-eco capture
   * - CR-1
     - the clock-tree stage names the buffers by pin and lifts both residual
       gates: core_clk 338.7 to 397.2 ps at SS, the slices' clocks at 368.8
       and 372.6 ps against a mean of 359.5 (flow, rel-ae1acaa-gr); on the
       released layout the slices' clocks arrive at 288.0 to 289.2 ps against
       registers at 288.1 to 398.0 ps (mean 325.8) at SS, residual macro
       inputs have +63.3 ps hold at SS and +19.4 ps at FF, read data into
       ``residual_q`` +276.0 ps setup at SS (``make review-timing``, timer on
       sign-off's parasitics), and sign-off hold is func +23.9, +13.9 and +8.6
       ps, shift +18.4, +8.7 and +1.8 ps at SS, TT and FF
     - rel-ae1acaa-gr, release-5363d5b
   * - CR-2
     - sign-off's own figure is met: 2.72% on VDD and 2.78% on VSS (was 3.47%
       and 3.55% in signoff-09e85b1), SIGNOFF PASS
     - signoff-16049a0
   * - CR-3
     - the trial read 4.64% and 4.53% at full activity and 3.01% in the model
       at half; after the gates sign-off read 3.47% and 3.55%; the third
       trial's denser M6 and M7 did not route (ir3c-flow), and the half-way M5
       over the rows with the channel straps reads 2.72% and 2.78% in sign-off
       (the model of ir3-j read 2.72% and 2.76%)
     - ir-trial-signoff, signoff-09e85b1, ir3c-flow, ir3-j, signoff-16049a0
   * - CR-4
     - write gate ``ENA`` +104.7 ps at SS from
       ``u_policy_fetch.queue_count_q[1]``, read gate +200.8 ps (``make
       review-timing``, timer on sign-off's parasitics); on the layout of
       09e85b1 they read +100.4 and +141.2 ps
     - release-5363d5b
   * - CR-5
     - in capture mode the slices' inputs are timed against ``wclk`` under
       scan_clk (setup +4,471.8 and +4,653.2 ps, hold +63.3 and +19.4 ps at SS
       and FF) and the write gate's ``ENA`` is an endpoint (+4,415.0 ps at
       SS) (``make review-timing`` on sign-off's parasitics)
     - release-5363d5b
   * - EC-1
     - ``u_count_clock_gate`` is the only gate rewired, its ``SE`` stays on
       ``scan_en``; the ECO's netlist is equivalent to the patched RTL
       (sign-off equiv and rtl, ``make eco1-equiv``); the frozen clock tree
       passes; the scan shift simulation passes through all 16 chains of the
       ECO's netlist; the ``counters`` phase of ``drops +counters`` reads an
       idle counter twice and passes
     - eco1-signoff-9acf52c
   * - EC-2
     - ``make handoff`` and ``make handoff-eco1`` both pass from one build, each
       with its consistency check (27,960 port checks each); the ECO's netlist
       reads ``ID`` 0x57460002 and release 1.1's fails that check
     - handoff-eco1-9acf52c
   * - EC-3
     - the saturation check passes on the patched RTL and on the ECO's netlist
       (66 reads) and fails on revision 1 (44 of 66 reads wrong, 22 wrapped)
     - eco1-signoff-9acf52c own checks
   * - EC-4
     - the reset sweep across a counter read passes on the patched RTL and
       fails on revision 1
     - eco1-signoff-9acf52c bench
   * - RC-1
     - the model's own testbench passes 42 worked examples of both flavors;
       ``stitch`` checks the interface's REPLACE-C-SID example field by field
       and counts results of 1 to 4 containers at each ``B``, 13 C-SIDs
       forwarded and 14 dropped; the example fails on the RTL before the
       encoding change ("containers is 1, expected 2"); all twelve bench runs
       pass
     - signoff-e20fbcf bench
   * - RC-2
     - ``drops`` and both ``random`` runs pass, every row over its capacity
       dropping with ``BAD_POLICY``
     - signoff-e20fbcf bench
   * - RC-3
     - ``stitch`` walks 39 joined lists (1 to 13 C-SIDs at ``B`` = 1, 2 and
       3) and every run walks each forwarded REPLACE-C-SID result; on the
       builder before the change ``stitch`` fails with "REPLACE-C-SID walk,
       B=1, 2 C-SIDs: endpoint 1 took 00000000 at Segments Left 0, index 3,
       expected c1020201", and both ``random`` runs, ``reset_core`` and
       ``reset_both`` fail too; all twelve runs pass on the current RTL
     - signoff-e20fbcf bench
