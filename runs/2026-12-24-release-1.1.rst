Release 1.1
===========

Release 1.1 of waterfall_bsid is commit 5363d5b, the signed-off layout of
commit 16049a0 (final DEF 61de369589b4) with its hand-off views. One clean
checkout of 5363d5b, beside the locked limits and with an empty build folder,
ran ``make signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` on the
same build (runs release-5363d5b and handoff-5363d5b). The commits between
16049a0 and 5363d5b change no input of a layout stage: the flow rebuilt the
same final DEF at its pinned eight threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
     - run
   * - ``make signoff`` with ``--release``
     - SIGNOFF PASS: 29 checks pass, lock (2 of 2) and record (27 of 27)
       among them; frozen, antenna, rebuilt, levels and faults have nothing to
       judge. Every own check passes, ``review-timing`` included.
     - 6,189 s, flow to GDS included
     - release-5363d5b
   * - ``make handoff``
     - 28 files. Consistency passes on 27,960 port checks, 3 of them
       pessimistic beyond 3 ps and explained; plain OpenSTA gives the views'
       slacks within 0.001 ps on 28,002 port checks.
     - 224 s
     - handoff-5363d5b

Every figure of the record check equals the one in ``runs/signoff.csv``
(signoff-16049a0) exactly: setup +39.8 ps at SS in func, hold +1.8 ps at FF in
shift, static drop 2.78% (19.5 mV) on VSS, 194.6 mW, 61,139 synthesized and
86,359 placed cells, 98,267 timed endpoints, 1,358,356 um of wire. Capture mode
on sign-off's parasitics also repeats (setup +627.8 and +661.0 ps, hold +19.7
and +2.4 ps at SS and FF).

The view check
--------------

The check of the views against flat timing is now one-sided. A view may read
at most 3 ps optimistic. It may read up to 10 ps pessimistic where a second
path to the port shares more clock path with the reference register than the
worst path, because a view carries one arc a port with the worst path's
credit. The flat timing session lists up to eight paths of each output check,
one a startpoint, and the check predicts the view as the smallest slack less
credit plus the worst path's credit. The three checks beyond 3 ps are the hold
of ``out_valid``, each predicted within 0.1 ps:

.. code-block:: text

   func slow: hold of out_valid is 125.9 ps in the views and 131.8 ps flat (-5.9 ps):
     pessimistic, explained by a second path's credit (paths predict 125.9 ps)
         131.776   16.862  u_srh_builder.out_valid$_DFF_P_/QN
         135.120   26.049  request_delay[5]$_DFF_P_/QN
   shift fast: hold of out_valid is 78.1 ps in the views and 83.4 ps flat (-5.3 ps):
     pessimistic, explained by a second path's credit (paths predict 78.2 ps)
   capture fast: the same as shift fast
   PASS consistency: 27960 port checks in func, shift, capture at slow, typical, fast,
     3 pessimistic beyond 3 ps and explained, 0 failed or unmatched

The most optimistic port check is +1.9 ps (hold of ``in_header[562]`` at FF
in func and shift). ``make handoff-bad`` sees the check fail on a view 4 ps
optimistic, on one 11 ps pessimistic that a credit would explain, and on an
unexplained 5 ps, and pass on the explained case.

Figures re-measured on this layout
----------------------------------

``make review-timing`` runs after sign-off on its parasitics. It replaces the
figures of the closure review that rested on the layout of 09e85b1.

.. list-table::
   :header-rows: 1

   * - figure (release-5363d5b, sign-off's parasitics)
     - SS
     - FF
     - layout of 09e85b1
   * - residual macro inputs, hold (func)
     - +63.3 ps
     - +19.4 ps
     - +91.6, +19.4 ps
   * - read data into ``residual_q``, setup (func)
     - +276.0 ps
     - +294.3 ps
     - +298.9 ps at SS
   * - write gate ``ENA``, setup (func)
     - +104.7 ps
     - +335.7 ps
     - +100.4 ps at SS
   * - read gate ``ENA``, setup (func)
     - +200.8 ps
     - +381.6 ps
     - +141.2 ps at SS
   * - residual macro inputs in capture, setup and hold
     - +4,471.8 and +63.3 ps
     - +4,653.2 and +19.4 ps
     - +4,406 and +91.6 ps at SS
   * - write gate ``ENA`` in capture, setup
     - +4,415.0 ps
     - +4,646.1 ps
     - +4,411 ps at SS
   * - clock at the slices' pins against every register (func, late)
     - 288.0 to 289.2 ps; registers 288.1 to 398.0, mean 325.8
     - 185.5 to 186.7 ps; registers 185.5 to 275.5, mean 210.7
     - 368.8 and 372.6 ps against a mean of 359.5 (flow, rel-ae1acaa-gr)

The write gate's enable now starts at ``u_policy_fetch.queue_count_q[1]``
(it was ``u_intake.slot_busy_q``). On this layout the slices' clocks arrive
about 37 ps before the registers' mean at SS, where the 09e85b1 layout had
them about 10 ps after. Their input hold at FF is the same +19.4 ps, into
``g_slice[4]`` from the intake's header register.

The plain-timer cross-check of the views, last made on the layout of a2050d4
in func at SS only, now runs in every ``make handoff`` at every mode and
corner: 28,002 port checks, largest difference 0.001 ps. Plain OpenSTA gives
``scan_en`` and ``scan_mode`` a slack of 0 where they are constant, and those
two ports are left out.

Hand-off files
--------------

Checksums (SHA-256) from ``SHA256SUMS`` of handoff-5363d5b:

.. code-block:: text

   166078fe7e5aeca8d5ebd5ceb6c9deb17bea857ed24da4fba73a0ab110df9800  waterfall_bsid.gds
   ff8fd0fb3670781b340d09d0f71039af85276c1991cbbf468019cfd901ad8046  waterfall_bsid.lef
   7298689efd58fd818f1d534479a7064aadaddec15818cf4686b1206b788782a4  waterfall_bsid.v
   29adbcfa22af75e5285188fbae2ea6f3f8a4fefd2fd65e8b7509edab7fba17d9  waterfall_bsid_physical.v
   bf1b4013c442ea5fb3c462489fcc4330ab1bbeec508a4b4eda8fbe1790fd4e48  waterfall_bsid_slow.lib
   7258bbeb3ced012a09e2519f525629511cad10ca1a1a9dc8836b99e8fb3589dc  waterfall_bsid_typical.lib
   53a238621fff8030c75f877a6b18aea70889c4fc9e6a0fcbcb015f571f2c412f  waterfall_bsid_fast.lib
   fe43779372093399b411d28a7a28969dcc8157ee91839ca98238a9c88c6c6348  waterfall_bsid_shift_slow.lib
   518a1f53f2ddbdb63b9c652b707fbd952807fdbc24f430ab4444e6c7cb5ad184  waterfall_bsid_shift_typical.lib
   40bbcad1836462100c7c2db60915301631b454ac90d3f45b39de2b6761950b02  waterfall_bsid_shift_fast.lib
   bb3a2e73593f2eca5f2e902f4d66132798130a50da5d83f809afe7fbfbc01ae8  waterfall_bsid_capture_slow.lib
   4622065d8ba1ed8475f0e5215ab11694d713e2716ba7e5f1469d033bccdeeedf  waterfall_bsid_capture_typical.lib
   618a3a5d49a75329bbf636c9036c630cf1bdef6b03c7e7874fc4f5e617c69403  waterfall_bsid_capture_fast.lib
   7f825c9518475bddd4931a89ea0111aed69fc26d6cb01f18f7734b96d11a7f2d  waterfall_bsid_{slow,typical,fast}.spef
   1fb6c16f9e9f90830375f26227f6c3204f897243c51671cfbb98b87477062d17  constraints/func_slow.sdc
   611211c38b531658c94683740291058f9303850e1b82c1c3cfd5161faea03be2  constraints/func_typical.sdc
   d66ef42fc6f97c9360296b2e97bdfda3faa33c89836e3e3df9c833beef96ffe5  constraints/func_fast.sdc
   478cff907e0cf32053478fec58cdc077624514689f8f8183eb9477c5570b323e  constraints/shift_slow.sdc
   56a0cafab02b70ad79331c5d8430ffc4bab4f9fbf460330922503f95e7e91f4e  constraints/shift_typical.sdc
   1a74ff8d55707b5095f4eb2ea0b10894731c7c60a6ef3aadea7f83e3704832b0  constraints/shift_fast.sdc
   40d7ea9738f841304f5d3f107a6088a1a11a6927ff611c8462560d85ec20d334  constraints/capture_slow.sdc
   d67fb4e5eab27b296de72dc6ffb368204e5d4ae9bf10aef7cda040b1a1c0dd21  constraints/capture_typical.sdc
   ebd7c35d791677d977967e0b4a935ad277dc3fc50ae78a8fa17000ac2821e5e5  constraints/capture_fast.sdc
   69223f933231b16752f3a0571343827dd752191cc38bdd3e677a16a7d217aea1  kit.py

The LEF and ``kit.py`` equal those of release 1.0, since the outline, the
pins and the feed points did not move.

Not checked, or left open
-------------------------

- The SRAM macros have typical views only, so every figure of a path through
  them is an estimate, and the GDS holds them as empty cells that the chip's
  merge must fill.
- Two margins stay thin but positive: shift hold at FF (+1.8 ps, ``scan_in[13]``)
  and capture hold at FF (+2.4 ps on sign-off's parasitics).
- ``review-timing`` measures its figures with the flow's timer on sign-off's
  parasitics and the flow's own reading of the constraints. Sign-off itself
  judged every one of these endpoints in its slack check, which passed.
