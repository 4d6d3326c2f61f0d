REPLACE-C-SID packed positions: new layout, SIGNOFF PASS
=========================================================

The REPLACE-C-SID encoding of the layout of 4ee4567 put the C-SIDs of each
packed SRH container in reverse position. RFC 9800 numbers a packed container's
32-bit positions by C-SID index from the most significant end, and a
REPLACE-CSID endpoint that arrives with index 0 sets the index to 3 and takes
bits 31:0 first. The builder put the first packed C-SID in bits 127:96. For the
interface's own example (policy 0x010, three C-SIDs behind fcbb:bb00) SRH entry
0 was ``0001:0003:0001:0004::``, so the endpoint at ``0001:0002`` took a zero
C-SID, and a full container was walked last C-SID first. The model and the
worked examples had the same positions, so every test agreed with the fault.

The builder now places packed unit ``i`` at unit ``6 - 2*(i/2) + i%2`` (commit
457e092), and the interface, the model and the worked examples give the RFC's
positions (entry 0 of the example is ``::0001:0004:0001:0003``). The bench walks
every forwarded REPLACE-C-SID result as the RFC's endpoints do, and its
``stitch`` run walks joined lists of 1 to 13 C-SIDs at each block length. On
the builder of a0273b8 ``stitch`` fails with "REPLACE-C-SID walk, B=1, 2
C-SIDs: endpoint 1 took 00000000 at Segments Left 0, index 3, expected
c1020201", as do both ``random`` runs, ``reset_core`` and ``reset_both``.

The new layout met two flow faults on its way to sign-off.

Scan enable of moved clock gates
--------------------------------

The first layout of 457e092 (rep-457e092-eco) failed sign-off's electrical check
at SS (work-457e092):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 593 s
           fail slew/func/SS: 1 pins over; worst eco_slew_buf38261/A 0.3681 ns (at most 0.32)

The ECO had split the net four times and each new buffer was legalized back
towards the driver, since the region was full. The net was the scan enable of
``clockgate$_753``. The scan-enable tree is built from placed positions, and
the clock tree builder then moved that gate 115 um west to its registers, so
its SE pin hung on a leaf at x = 312 um and its routed wire ran 219 um. After
the tree each clock gate whose SE driver lies beyond the leaves' 40 um span now
takes ``scan_en`` from the nearest leaf buffer (commit fda6419). That moved 184
gates, the ECO needed one round instead of four, and slack and electrical
passed (work-fda6419).

Capture hold from scan_in
-------------------------

``make signoff`` on a091a3f gave SIGNOFF PASS, but the project's capture check
on sign-off's parasitics failed (run signoff-a091a3f):

.. code-block:: text

   Error: capture_timing.tcl, 34 capture mode fails at fast: setup 646.7 ps, hold -1.8 ps

The path runs from ``scan_in[10]`` through its input buffer and scan gate into
the SI pin of the first flop of its chain, whose clock arrives about 32 ps
after the reference register of the port budget. The routed ECO timed only
shift, with both corners in one mode. The port budget then took a reference
register that lies close to the mean at SS and FF together, 6.9 ps later at
FF than the one that a session of one corner takes, so the ECO saw 7.6 ps on a
path with 0.7 ps. The ECO now loads shift and capture once func is met, each
in a mode of its own at each corner with the fast corner read first, and
repairs their hold to 8 ps (commit 76230ca). The pass touched 8 nets and took
capture hold at FF from 0.7 to 8.5 ps on the flow's parasitics and to 6.4 ps
on sign-off's.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of e20fbcf beside the
locked limits, with an empty build folder and HOME (run signoff-e20fbcf), took
3,234 s with the flow.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 740 s
   PASS  ir           2 of 2 items passed, 1217 s
   PASS  routing      6 of 6 items passed, 1514 s
   SIGNOFF PASS waterfall_bsid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-power PASS: idle 4.698 mW, full load 46.724 mW, ratio 10.1% (limit 15%), standard cells at the typical corner
   check-count PASS: 86273 cells (+5.2% against 82000, limit 15%), 28 macros (expected 28), 575293 taps, fill and decap left out, in build/final/waterfall_bsid.def
   capture fast: setup 646.7 ps, hold 6.4 ps

Flow of that run: detailed routing -7.8 ps func setup, +6.6 ps hold and -0.6
ps shift hold at FF, no violation; the ECO's first round took func to +30.1 ps
setup and +8.5 ps hold, and its scan pass took shift and capture hold to +8.5
ps.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4ee4567
     - signoff-e20fbcf
   * - setup, func, SS / TT / FF (ps)
     - +38.4 / +117.8 / +157.1
     - +39.6 / +120.8 / +157.3
   * - setup, shift, SS / TT / FF (ps)
     - +644.1 / +659.7 / +668.3
     - +599.2 / +630.3 / +646.7
   * - hold, func, SS / TT / FF (ps)
     - +27.5 / +16.2 / +7.3
     - +22.6 / +14.6 / +8.1
   * - hold, shift, SS / TT / FF (ps)
     - +27.5 / +16.2 / +7.0
     - +22.6 / +14.6 / +8.3
   * - capture, sign-off parasitics, setup SS / FF, hold SS / FF (ps)
     - +644.1 / +668.3, +27.5 / +7.0
     - +599.1 / +646.7, +22.5 / +6.4
   * - capture, flow parasitics (ps)
     - +643.0 / +668.2, +27.9 / +8.6
     - +590.9 / +644.0, +23.6 / +8.5
   * - static drop, VDD / VSS
     - 2.74% (19.2 mV) / 2.83% (19.8 mV)
     - 2.77% (19.4 mV) / 2.87% (20.1 mV), at ``clkbuf_6_1__f__024241_``
       (x = 64.3, y = 172.0 um)
   * - power at TT
     - 194.9 mW
     - 195.4 mW
   * - cells synthesized / placed
     - 60,794 / 89,497
     - 61,052 / 86,273
   * - SLVT share
     - 11.7%
     - 12.5%
   * - idle power against full load
     - 9.8%
     - 10.1%
   * - wire length
     - 1,421,499 um
     - 1,423,810 um
   * - mutants, coverage
     - 29 of 30, 18 of 20; 99.82% / 99.51%
     - 29 of 30, 18 of 20; 99.82% / 99.51%

The 3,224 fewer placed cells are repair buffers: the scan enables no longer
cross the block, and the ECO ran one round. Shift setup fell by 45 ps at SS on
the ``max_delay`` path from ``core_rst_n`` to its synchronizer, whose input
buffer now drives 8.4 fF of wire against 0.6 fF, with 599 ps still to spare.
The bench (12 runs), gatesim (24 of 24), equivalence, structure, crossings, DRC
(0 violations; 102,535 markers of rules that stock blocks break too, not
judged) and LVS all passed. The mutant survivors are 29, 94 and 99, as before.

On the same build ``make handoff-sdc`` renewed the committed hand-off SDC and
``make handoff`` passed every check (run handoff-e20fbcf, 129 s): 28 files,
consistency on 27,960 port checks with none beyond 3 ps, plain OpenSTA within
0.5 ps on 28,002 checks, and the netlist reads ``ID`` 0x57460003.

Not run or open
---------------

- The walk follows RFC 9800's End with REPLACE-CSID processing as the interface
  states it. It was not compared here with the RFC's text, an outside
  implementation or a packet capture.
- ``--release`` was not run on this layout, and no release was made of it.
- The pins keep their edges, layers and counts but moved along the edges again
  (1,800 of 1,951, median 3.6 um), because the floorplan places them from the
  synthesized netlist. The east edge's span is y 15.4 to 178.1 um against 24.8
  to 178.7 um in handoff-4ee4567, and the abstract is new.
- The route stage's own shift hold read -0.6 ps at FF; only the ECO's figures
  are gated, and the ECO repaired it.
- The SRAM macros still have typical views only, so timing through them and
  their power are estimates.
