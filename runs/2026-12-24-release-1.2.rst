Release 1.2
===========

Release 1.2 of waterfall_bsid is commit be91fa6: the layout of ECO 1
(counters that saturate and clear on read, ``ID`` 0x57460002) on the routed
database of release 1.1, with its hand-off views. One clean checkout of
be91fa6, beside the locked limits, with an empty build folder and an empty
HOME, ran on one build folder:

1. ``make signoff SIGNOFF_FLAGS=--release`` (run release-be91fa6): the flow to
   the release 1.1 GDS, sign-off of ``signoff/waterfall_bsid.toml`` with
   ``--release`` and every own check on it, then the ECO stage, its final
   views and GDS, sign-off of ``signoff/waterfall_bsid_eco1.toml`` with
   ``--release`` and every own check on the ECO;
2. ``make handoff-eco1`` (run handoff-eco1-be91fa6);
3. ``make handoff`` (run handoff-be91fa6), release 1.1's views beside the
   ECO's.

The ECO record, with the patch's cone, the attempts and the frozen figures, is
``runs/2026-12-24-eco1.rst``.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
     - run
   * - ``make signoff`` with ``--release``, release 1.1 configuration
     - SIGNOFF PASS: 29 checks pass, lock (2 of 2) and record (27 of 27)
       among them; frozen, antenna, rebuilt, levels and faults have nothing
       to judge. Every own check passes. Final DEF 61de369589b4, the same as
       release 1.1.
     - part of 13,649 s
     - release-be91fa6
   * - the same ``make signoff``, ECO 1 configuration
     - SIGNOFF PASS: 30 checks pass, frozen (6 of 6), goals (6 of 6), lock
       and record (27 of 27) among them; antenna, rebuilt, levels and faults
       have nothing to judge. Every own check on the ECO passes. ECO final
       DEF fb161a05b0f3, the same as eco1-held-nets and ci-7884e13.
     - the whole target, both configurations and the flow: 13,649 s
     - release-be91fa6
   * - ``make handoff-eco1``
     - 28 files. Consistency passes on 27,960 port checks, 3 pessimistic
       beyond 3 ps and explained (hold of ``out_valid``, 4.6 ps at SS in func
       and at FF in shift and capture); plain OpenSTA within 0.5 ps on 28,002
       port checks; the netlist reads ``ID`` 0x57460002; the release 1.1
       netlist fails that check and the bad views fail the consistency check
       (``handoff-eco1-bad``).
     - 375 s
     - handoff-eco1-be91fa6
   * - ``make handoff`` (release 1.1 in the same build)
     - 28 files; consistency passes on 27,960 port checks, 3 explained; plain
       OpenSTA within 0.5 ps on 28,002. Every file but the GDS has the
       checksum of handoff-5363d5b.
     - 376 s
     - handoff-be91fa6

Excerpt of the sign-off log of release-be91fa6, ECO 1 configuration (check lines
and verdict; notes left out):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 116 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 158 s
   PASS  bench        17 of 17 items passed, 182 s
   PASS  structure    7 of 7 items passed, 183 s
   PASS  placement    4 of 4 items passed, 281 s
   PASS  coverage     3 of 3 items passed, 325 s
   PASS  crossings    4 of 4 items passed, 563 s
   PASS  mutants      2 of 2 items passed, 571 s
   PASS  equiv        6 of 6 items passed, 1108 s
   PASS  frozen       6 of 6 items passed, 1162 s
   PASS  gatesim      24 of 24 items passed, 1462 s
   PASS  grid         7 of 7 items passed, 1554 s
   PASS  parasitics   3 of 3 items passed, 1741 s
   PASS  electrical   13 of 13 items passed, 1742 s
   PASS  slack        36 of 36 items passed, 1761 s
   PASS  corners      11 of 11 items passed, 1763 s
   PASS  lvs          7 of 7 items passed, 1785 s
   PASS  macros       15 of 15 items passed, 2077 s
   PASS  rtl          6 of 6 items passed, 2253 s
   PASS  power        4 of 4 items passed, 2357 s
   PASS  drc          3 of 3 items passed, 2575 s
   PASS  ir           2 of 2 items passed, 2982 s
   PASS  exceptions   3 of 3 items passed, 5485 s
   PASS  clocks       13 of 13 items passed, 5487 s
   PASS  constrained  19 of 19 items passed, 5487 s
   PASS  sdc          22 of 22 items passed, 5489 s
   PASS  routing      6 of 6 items passed, 6128 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS waterfall_bsid_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and the verdict of the release 1.1 configuration in the same run:

.. code-block:: text

   SIGNOFF PASS waterfall_bsid: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The frozen check's items (``report.json`` of the ECO configuration):

.. code-block:: text

   placement     pass  0 changes
   pins          pass  0 changes
   pin_order     pass  0 changes
   outline       pass  0 changes
   clock_tree    pass  0 changes
   listed        pass  0 frozen.except names that match no change
   goals: cells_added 1730 (at most 2524), cells_moved 0 (at most 0)

Figures of ECO 1 in release-be91fa6
-----------------------------------

Every figure of the record check equals the row of ``waterfall_bsid_eco1`` in
``runs/signoff.csv`` (eco1-signoff-9acf52c), and every figure of the release
1.1 configuration equals its row (signoff-16049a0).

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 (release 1.2)
     - release 1.1, same run
   * - setup, func, SS / TT / FF
     - +32.3 / +116.0 / +130.9 ps
     - +39.8 / +116.6 / +130.9 ps
   * - setup, shift, SS / TT / FF
     - +627.8 / +650.2 / +661.0 ps
     - +627.8 / +650.2 / +661.0 ps
   * - hold, func, SS / TT / FF
     - +23.9 / +13.9 / +8.6 ps
     - +23.9 / +13.9 / +8.6 ps
   * - hold, shift, SS / TT / FF
     - +20.3 / +7.9 / +1.9 ps
     - +18.4 / +8.7 / +1.8 ps
   * - capture, setup and hold at SS and FF (own check, sign-off's parasitics)
     - +627.8 / +661.0 ps; +19.8 / +2.5 ps
     - +627.8 / +661.0 ps; +19.7 / +2.4 ps
   * - static drop
     - 2.78% (19.5 mV)
     - 2.78% (19.5 mV)
   * - power at the workload (TT)
     - 194.6 mW
     - 194.6 mW
   * - idle power against full load (own check)
     - 10.5%
     - 10.5%
   * - DRC, LVS, routing
     - 0 deck violations; pass; pass, 0 router violations
     - the same
   * - cells added, removed, resized, moved (frozen check)
     - 1,730; 1,439; 0; 0 (goals: at most 2,524 added, 0 moved)
     - -
   * - nets rerouted (frozen check)
     - 4,011
     - -
   * - synthesized / placed cells
     - 61,233 / 86,650
     - 61,139 / 86,359
   * - wire
     - 1,367,870 um
     - 1,358,356 um
   * - SLVT share (own check)
     - 12.1%
     - 12.0%
   * - bench, mutants, coverage
     - pass (17 items); 29 of 30 and 18 of 20; 99.82% lines, 99.51% branches
     - pass (17 items); 29 of 30 and 18 of 20; 99.82% lines, 99.75% branches
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - saturation simulation (own check)
     - 66 of 66 reads on the patched RTL and on the ECO's netlist; 44 of 66
       wrong on revision 1
     - -
   * - scan shift, four-state (own checks)
     - 16 chains, 21,409 flops; 0 unknown
     - the same

The three mutants that survive on the patched RTL are the release's three
(``walk_final_q`` stuck at 0, ``access_q`` of bank 3 stuck at 1 and
``write_start`` inverted in the source address's logic); none lies in the new
counter logic.

Hand-off files of release 1.2
-----------------------------

Checksums (SHA-256) from ``SHA256SUMS`` of handoff-eco1-be91fa6:

.. code-block:: text

   f99ec7db67222b0012fb6b08a714b1083f24d2cfe4fcfafbb1ad0013aa957426  waterfall_bsid.gds
   ff8fd0fb3670781b340d09d0f71039af85276c1991cbbf468019cfd901ad8046  waterfall_bsid.lef
   4745f9d4f0c0e19584af6d9cfd0e29ed05589f660694d420da4bb446f547e1a0  waterfall_bsid.v
   0f41debe9ef412de644fb7973cd4d1f37885fd269c3940882584f9bb3b1c5d40  waterfall_bsid_physical.v
   3738add5beb77a80782a03651aa7c058c92df8faf71acc6e25372423f58c39f3  waterfall_bsid_slow.lib
   a2b711fbb789036e4994b193a9a2c7909300e936c60e3e9ca53a0e380e8af5c9  waterfall_bsid_typical.lib
   42e160f61b20366289865686b425d7cb719f050d30a3c65b0c9524c3f7180311  waterfall_bsid_fast.lib
   d7d27a0e04fd994afde960d30dff5786a23a45600b3c73a14e86fe3bb37f07f1  waterfall_bsid_shift_slow.lib
   5286fa7f53841171c5cb52017953e76248d725ef23923dfd458d412cc1523296  waterfall_bsid_shift_typical.lib
   db7d45b3d6cdde541da0cb85e97d4d41a395623fcac09cbc0a71f4574d8ebbc6  waterfall_bsid_shift_fast.lib
   681d43feaac4d5b8c2744ad4873422b8ab7a94a82e55d6aac7e3fe1716b9640f  waterfall_bsid_capture_slow.lib
   3ac687fec4ac027eeae268d9a2e5c01dfc542dc618921d9686e11206e49de6c4  waterfall_bsid_capture_typical.lib
   987ae73533177853db125219845396f51dcae6d2739ff9bbf83ba0b0df7fba88  waterfall_bsid_capture_fast.lib
   a8df7914caaf9173da3f1cdabc5a746d60a9dae6c3d8efbd30104879766229f0  waterfall_bsid_{slow,typical,fast}.spef
   adef60e7f8489e4b5ad901ca406142f75fb478957931fa2728e4e336d2cb2c5f  constraints/func_slow.sdc
   011c8f52200494e802541330d00ec66afd2088bc1389ff41b89a481e8cb95fa8  constraints/func_typical.sdc
   6aaf7bba098fb211ce6deecc24c4c7b07df3bb74c949b89c5b12c38f928a0401  constraints/func_fast.sdc
   4ece076d386ab83d9dff2e2df64226a13684d77f90a19b1b7d70a8acb94fa9a3  constraints/shift_slow.sdc
   ba751c0e788a9bb5c352d57f3a3faf1aa9713e26ed494811eed9cdba373ca2e3  constraints/shift_typical.sdc
   eb2be4959c078d53a424b06ea2925c6491343b2875aec42bc1c0ae3353c5bd91  constraints/shift_fast.sdc
   229e50e54b2aad8406651eb6421f7eb270bbfdd73f7b2db903c084b9ff09b59c  constraints/capture_slow.sdc
   c824cecc4aed61f5c9bf99ccb3e0f984802bbadef464be7b8da3ba3bbcb3a16d  constraints/capture_typical.sdc
   5bfc67684d2fcd0ed7424705c087dee51cfb9afc9c281268667db32ad70cb4a1  constraints/capture_fast.sdc
   69223f933231b16752f3a0571343827dd752191cc38bdd3e677a16a7d217aea1  kit.py

The LEF and ``kit.py`` equal release 1.1's: the outline, the pins and the feed
points did not move. Every file but the GDS equals the one that
handoff-eco1-9acf52c built in the working build.

The GDS of a build carries its date
-----------------------------------

The GDS merge writes the date of the build into the library and structure
headers of the GDS, so the GDS checksum changes from build to build. The GDS
of release-be91fa6 differs from that of the working build (56d7e0cfc0cb…,
handoff-eco1-9acf52c) and release 1.1's GDS in this build from that of
handoff-5363d5b (501783f5b7f5… against 166078fe7e5a…). With the 295 date
fields of each file set to zero, a one-off comparison (a short script run
here, not part of the repository) gave equal SHA-256 on both pairs
(98d22243b3be6ef0 for ECO 1, a932359c6a22f5ee for release 1.1), and
different ones between the two releases. The GDS is therefore the same layout;
its checksum identifies this build's file only.

Not checked, or left open
-------------------------

- The GDS merge writes build dates, so a rebuilt GDS has another checksum (see
  above). Writing without dates changes an input of release 1.1's GDS stage
  and is left for the next layout change.
- The floorplan and scan check on the ECO reads the ECO's final DEF, with fill
  and tap cells, because the ECO has no separate placement DEF: its placement
  line counts 660,849 instances and gives an SLVT share of 10.1% of 649,725
  cells, diluted by fill. The SLVT check proper (12.1% of standard cells,
  fill left out) passes on the same DEF.
- Two hold margins stay thin but positive at FF: shift +1.9 ps and capture
  +2.5 ps on sign-off's parasitics.
- The worst func setup at SS is in the patch's counter incrementers, +32.3 ps
  (release 1.1: +39.8 ps).
- The SRAM macros have typical views only, so every figure of a path through
  them is an estimate, and the GDS holds them as empty cells that the chip's
  merge must fill.
