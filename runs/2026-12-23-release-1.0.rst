Release 1.0
===========

Release 1.0 of waterfall_bsid is commit 6dda8ac. Its layout was built and
signed off by ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 09e85b1 (run signoff-09e85b1, see the record of that run). Commit
6dda8ac adds to it the files that run generated and that must be committed
after it: the sign-off record (``runs/signoff.csv``) and the hand-off SDC of
that layout (``constraints/handoff/``), the pending row's text and documents,
and three make rules that run after sign-off (``capture-signoff``,
``drop-map-idle`` and ``ir-trial``). No input of a layout stage differs, and
``make`` in a checkout of 6dda8ac with that build found every stage up to
date (content stamps, not dates), so ``make handoff`` and the release run read
exactly the signed layout (final DEF 27fc940aacac).

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
     - run
   * - ``make signoff`` from a clean checkout of 09e85b1
     - SIGNOFF OPEN: 26 checks pass, open only the static IR drop (3.47% on
       VDD, 3.55% on VSS against 3%); every own check passes
     - signoff-09e85b1
   * - ``make handoff`` on that layout
     - 28 files in 317 s at four threads; every view check passes; the
       consistency run compares 27,960 port checks in func, shift and capture
       at SS, TT and FF with flat timing, none beyond the 3 ps tolerance
     - handoff-6dda8ac
   * - ``signoff run signoff/waterfall_bsid.toml --release``
     - SIGNOFF FAIL: 27 checks pass (record among them, 27 of 27 figures within 2%), and ir fails (3.47% and 3.55%)
     - release-6dda8ac

The release bars allow nothing open, so the release run cannot pass while the
static drop stays open. The block is released as 1.0 with that check not
signed off: 3.47% and 3.55% at clock leaf buffers between the residual
columns. Two grids went through the flow and sign-off, and a third round of
trials found a grid that reads 2.75% and 2.58% in the calibrated model (run
ir3-c), which has not been built yet.

Hand-off views
--------------

Consistency of the views (excerpt of ``consistency.txt``): the timer loads the
abstract, each corner's Liberty and a small top that instantiates the block
with the hand-off SDC's clocks and budgets, and its port slacks are set
against the flow's flat timing of the same layout.

.. code-block:: text

   mode     corner   ports               check  view_ps  flat_ps  diff_ps  worst_port_diff_ps  at
   func     slow     intake inputs       setup  19.0     19.1     -0.1     -1.3                in_header[562]
   func     slow     intake inputs       hold   56.4     56.4     -0.0     +1.5                in_header[562]
   func     slow     descriptor outputs  setup  37.3     37.6     -0.4     -0.6                out_desc[208]
   func     slow     AXI4-Lite outputs   setup  317.7    318.6    -0.9     -0.9                s_axi_rvalid
   func     typical  AXI4-Lite outputs   setup  429.9    430.9    -1.0     -1.0                s_axi_rvalid
   PASS consistency: 27960 port checks in func, shift, capture at slow, typical, fast, 0 beyond 3 ps or unmatched

The same file sets the flow's flat timing against sign-off's own. Sign-off
reads the AXI4-Lite outputs 26 to 57 ps lower at SS in setup and 54 to 77 ps
lower in hold, and the descriptor outputs 26 to 53 ps higher. The views follow
the flow's extraction, so a top that times against them should keep that
spread in hand at the AXI4-Lite outputs. Sign-off has no capture-mode timing of
its own to compare with.

Checksums (SHA-256) of the hand-off files, from ``SHA256SUMS``:

.. code-block:: text

   ec87b9dba7eb62d01a1cafa300e3ebbe491865c51c00137e63406ea440a916b0  waterfall_bsid.gds
   ff8fd0fb3670781b340d09d0f71039af85276c1991cbbf468019cfd901ad8046  waterfall_bsid.lef
   e827a91f3eefc9504564665490a37fef985706d4c6a48ffde0d9557dee4c2732  waterfall_bsid.v
   0de59ef6bbc5c9b89f41d896c5bd48497a9acbf1c397022d1067c92757732d0e  waterfall_bsid_physical.v
   cdfd5aba79ddf2cc59872a318b77082a2e36a0e52015f2119a36814979ea1879  waterfall_bsid_slow.lib
   5989a7ed7bb0ec5450a33c0908ffd8df35526557f1a73e9c5df1322771d6c585  waterfall_bsid_typical.lib
   4a57a8be77884d6fafd787069bc428b9992c8c39f5f9302f854e53a8af66642f  waterfall_bsid_fast.lib
   508ea4b5dcd575fdfb677802d026cad3d547021fc64ed045a319fbbb3224a9a1  waterfall_bsid_shift_slow.lib
   1056ab8afb74c585d87357528e0e8ce9e208ee8ce2a425c9bb2fe22b345eba9c  waterfall_bsid_shift_typical.lib
   0217aa562e428d4862fe1cc27ef51aac58f1333c1aeb6b381726a8eff6316d3d  waterfall_bsid_shift_fast.lib
   9043bc98812e9fd76c0bd571ba27de2d79a27cfb058f01281f3dddf9e654d5f0  waterfall_bsid_capture_slow.lib
   2881a529b2c6b40002de91372ba3ebab3bb81fc73014173f004524fd457e1de5  waterfall_bsid_capture_typical.lib
   9938b502c24a0ab239d6f5ee353a54b2743f33e94b28a6bdb13f2b9b3779b539  waterfall_bsid_capture_fast.lib
   61b6d0bf63695e10ba7b54758c6a7b92840f85ecaf1abf649e747fbfffaa2efa  waterfall_bsid_{slow,typical,fast}.spef
   9501ba93a04989cb7de17a0fc972dad6782e185319989077e7666a97492c47b3  constraints/func_slow.sdc
   334752ccd07ffec972a88589ed2d74863598f10c67407d9eda2c4b0caa0616af  constraints/func_typical.sdc
   645cd7d8bcc76c8fcdaa0eb2f5162806a0a1ae601133d495588254383f0baded  constraints/func_fast.sdc
   ebd0d29e4b7bd57e354d741e8996049ced196e1d621b330490dd6cc1f9503287  constraints/shift_slow.sdc
   c866321fbac2a7a2590c2fcb6792e8d05d26d28cd80842b5e930b104cf1a690c  constraints/shift_typical.sdc
   3dc69e89be5e6af17d7814d97b683f0bda91cc7bcc1d43ca567f86c84d9b6c29  constraints/shift_fast.sdc
   8566ee03bc03b78856d80f5a5552490d68217cd7136459f5cc1521e879d89ac9  constraints/capture_slow.sdc
   7df353f11615ad11120fd2536983df82af71731dbb6704e61bc1f3c91b679758  constraints/capture_typical.sdc
   92bc3298110d5a252dde506778e0025ea08313c7a3dec831290c826d4c763e38  constraints/capture_fast.sdc
   69223f933231b16752f3a0571343827dd752191cc38bdd3e677a16a7d217aea1  kit.py

The three SPEF files are the same, since the kit has one set of RC rules.

Not checked, or checked elsewhere
---------------------------------

- The release clone had no copy of the locked limits beside it, so its lock
  check read N/A; ``signoff run --only lock`` in the project's own checkout
  passed on the same files.
- The SRAM macros have typical views only, so every figure of a path through
  them is an estimate, and the GDS holds them as empty cells that the chip's
  merge must fill.
- Capture-mode timing on sign-off's parasitics (``make capture-signoff``):
  setup +644.5 and +668.4 ps, hold +25.0 and +6.3 ps at SS and FF; 430
  drivers without parasitics in sign-off's files, against 306 in the flow's
  (nets without wire).
