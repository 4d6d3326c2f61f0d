REPLACE-C-SID encoding and shift-mode gate: new layout, SIGNOFF PASS
====================================================================

Two faults of release 1.2 needed the RTL and the flow to change, so the block
was laid out again from the sources and signed off once for both.

REPLACE-C-SID results were not RFC 9800 encodings. The builder packed both
flavors alike, with the locator block at the head of every container, and sent
container 0 whole as the outer destination. For the interface's own example
(policy 0x010, three 32-bit C-SIDs behind fcbb:bb00) the descriptor carried
``outer_da`` fcbb:bb00:0001:0002:0001:0003:0001:0004 and no SRH, so a
REPLACE-CSID endpoint at 0001:0002 read 0001:0003:0001:0004 as its argument and
the packet never reached the other two segments. The builder now puts the
block, the first C-SID and a zero C-SID index in the destination and packs the
other C-SIDs four to an SRH entry without the block, and the lanes bound
``OVERFLOW`` by the descriptor's four containers (13 C-SIDs). Policies and the
residual list keep the block's own layout. The interface, the model and the
worked examples follow, and the bench's ``stitch`` run checks the example field
by field. On the RTL before the change that check fails with "containers is 1,
expected 2".

Scan shift was timed and repaired only after the clock tree, and CI's gate read
func slack alone, so a shift hold miss after routing could land unseen. The
route stage and every round of the routed ECO now time shift beside func at SS
and FF, the ECO repairs shift hold to 5 ps, and the gate fails on negative
shift slack that ``tb/pending`` does not list. The gate is seen to fail on
``tests/cases/gate_bad_shift_figures.txt`` (shift hold -0.4 ps). This layout
showed why: after detailed routing shift hold read -7.7 ps at FF on a chain
link in the builder (``capture_units[165]`` to ``capture_units[96]``, scan_clk
72 ps later at the capture flop), the ECO's func repair left it at -2.9 ps, and
the shift pass took it to +5.4 ps. Sign-off's worst shift hold is +7.0 ps at FF,
at the port ``in_header[537]``.

The counters of ECO 1 (saturating, cleared on read) moved into the RTL, ``ID``
reads 0x57460003, and ECO 1's stages left the build.

Working runs
------------

The first layout of the new RTL (rep-6e1b0ef) met func timing after the routed
ECO (+24.9 ps setup, +8.5 ps hold). A partial sign-off of it (work1-6e1b0ef)
passed slack but failed ``electrical``: ``scan_in[7]`` met logic with no
buffer. Timing-driven placement had put a buffer there before the port
buffering, which then left the port alone, and the clock-tree stage's setup
repair removed it with 2,425 others. The clock-tree, global-route and routed
ECO stages now buffer input ports again after their repairs. Buffering every
port again added 813 output buffers in each stage (rep-52a1652), so only inputs
are buffered (rep-afa6f85, one buffer).

The shift timing was first built on release 1.1's RTL (shift-bb19097 and
after). Shift in the route session from the start changed the route (func
setup -109.6 against -107.1 ps), so it joins only for the reports. With shift
hold in view during the ECO's first setup repair, func setup ended 4.4 ps
lower, so shift joins once func is met. A plain hold pass padded every narrow
end in both modes (324 buffers); on missed ends only it took one.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 4ee4567 beside the
locked limits, with an empty build folder and HOME (run signoff-4ee4567), took
3,537 s: 478 s of flow to GDS and 2,816 s of sign-off, the rest own checks.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 779 s
   PASS  ir           2 of 2 items passed, 1664 s
   PASS  routing      6 of 6 items passed, 1897 s
   PASS  sdc          22 of 22 items passed, 2816 s
   SIGNOFF PASS waterfall_bsid: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-power PASS: idle 4.533 mW, full load 46.252 mW, ratio 9.8% (limit 15%), standard cells at the typical corner
   check-count PASS: 89497 cells (+9.1% against 82000, limit 15%), 28 macros (expected 28), 566313 taps, fill and decap left out, in build/final/waterfall_bsid.def
   check-saturation-netlist PASS: 11 counters, 66 reads as expected

Flow of that run: global routes -86.7 ps (-440.4 ps before repair), no
overflow; detailed routing +3.8 ps func setup, -7.7 ps hold, no violation; two
ECO rounds to +30.0 ps setup, +9.0 ps hold, shift hold +5.4 ps at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (release-be91fa6)
     - signoff-4ee4567
   * - setup, func, SS / TT / FF (ps)
     - +32.3 / +116.0 / +130.9
     - +38.4 / +117.8 / +157.1
   * - setup, shift, SS / TT / FF (ps)
     - +627.8 / +650.2 / +661.0
     - +644.1 / +659.7 / +668.3
   * - hold, func, SS / TT / FF (ps)
     - +23.9 / +13.9 / +8.6
     - +27.5 / +16.2 / +7.3
   * - hold, shift, SS / TT / FF (ps)
     - +20.3 / +7.9 / +1.9
     - +27.5 / +16.2 / +7.0
   * - capture, sign-off parasitics, setup SS / FF, hold SS / FF (ps)
     - +627.8 / +661.0, +19.8 / +2.5
     - +644.1 / +668.3, +27.5 / +7.0
   * - capture, flow parasitics (ps)
     - not recorded
     - +643.0 / +668.2, +27.9 / +8.6
   * - static drop, VDD / VSS
     - 2.78% (VSS)
     - 2.74% (19.2 mV) / 2.83% (19.8 mV), both at clock leaf buffers near
       x = 190 um at the south edge
   * - power at TT
     - 194.6 mW
     - 194.9 mW
   * - cells synthesized / placed
     - 61,233 / 86,650
     - 60,794 / 89,497
   * - SLVT share
     - 12.1%
     - 11.7%
   * - idle power against full load
     - 10.5%
     - 9.8%
   * - wire length
     - 1,367,870 um
     - 1,421,499 um
   * - mutants, coverage
     - 29 of 30, 18 of 20; 99.82% / 99.51%
     - 29 of 30, 18 of 20; 99.82% / 99.51%

Release 1.2's column comes from its ECO layout, whose cell counts include the
ECO's cells. The 2,847 more placed cells here are hold and repair buffers of a
layout placed and repaired afresh, not the RTL (60,794 cells synthesized, 439
fewer). The bench, gatesim (24 of 24), equivalence, structure, crossings, DRC
(0 violations; 106,109 markers of rules that stock blocks break too, not
judged) and LVS all passed. The mutant survivors are 29, 94 and 99, none in the
new logic (testbench README).

On the same build ``make handoff-sdc`` renewed the committed hand-off SDC and
``make handoff`` passed every check (run handoff-4ee4567, 157 s): 28 files,
consistency on 27,960 port checks with none beyond 3 ps either way, plain
OpenSTA within 0.5 ps on 28,002 checks, and the netlist reads ``ID``
0x57460003.

Not run or open
---------------

- The encoding follows RFC 9800's REPLACE-CSID processing as the interface
  states it: C-SID index 3 in the most significant 32 bits of a packed
  container, zeros after the last C-SID, and a zero index in the destination
  with Segments Left one past Last Entry. It was not compared here with the
  RFC's text, an outside implementation or a packet capture.
- ``--release`` was not run on this layout, and no release was made of it.
- The floorplan places the pins along their edges from the synthesized
  netlist, so the pins keep their edges, layers and counts but not their
  places: the east edge's span is y 24.8 to 178.7 um against 25.4 to 178.3 um
  in release 1.1 and 1.2. The abstract is therefore a new one (LEF
  536103779194f7f8 in handoff-4ee4567).
- The SRAM macros still have typical views only, so timing through them and
  their power are estimates.
