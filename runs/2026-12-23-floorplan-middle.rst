Macro blocks moved out: setup and slew close
=============================================

The flow of commit cec3ee4 was rebuilt from a clean build at eight threads
and gave the layout of run int-f to the figure (routed setup -188.4 ps, TNS
-60,819 ps, hold +1.9 ps, no router violation), so the runs repeat. Its worst
setup path at SS after routing was the lane merge:

.. code-block:: text

   370.91  ^ g_lane[0].u_stitch_lane.merge_offset[0][0]$_DFF_P_/CLK
    85.54  ^ _092850_/Y (AND4x2_ASAP7_75t_L)
    62.66  ^ _092851_/Y (AND3x1_ASAP7_75t_R)
   313.14  v load_slew35463/Y (BUFx3_ASAP7_75t_R)
   129.84  ^ rebuffer4368/Y (INVx2_ASAP7_75t_L)
           ^ g_lane[0].u_stitch_lane.units[5][11]$_DFFE_PP_/D
  -188.37  slack (VIOLATED)

The buffer drives a wire from x = 252 um to the context registers at x = 307
um, in the east strip. The merge registers of lane 0 were at x = 163 to 177
um, but 1,602 of its 2,688 context registers were east of the east block, and
lane 1 was the same. The descriptor columns left only 24 um between them (x
166 to 190 um), and the lanes, the fetch unit's middle part and the bank read
registers did not fit there, so the placer put the context registers beside
the builder, which reads them. Every merge then crossed the east block on M6.

Fix
---

The plan allows the blocks to move outward. ``macros(bank_inset)`` went from
60 to 45 um (commit a2050d4), which widens the gap between the descriptor
columns to 54 um and leaves strips of 45 um. No lane's context register is in
the east strip any more, and 1,459 and 1,530 of them lie between the
descriptor columns. The residual columns' read faces now stand 3.3 um from
bank 0's outer column, under a soft blockage; the router left no violation
there.

.. list-table::
   :header-rows: 1

   * - stage (flow figures, SS)
     - blocks at 60 um (cec3ee4)
     - blocks at 45 um (a2050d4)
   * - placement, setup WNS
     - -154.0 ps
     - +6.0 ps
   * - after the clock tree
     - -178.3 ps
     - -29.1 ps
   * - global routes, before / after repair
     - -556.8 / -365.3 ps
     - -117.4 / -40.7 ps
   * - global-route overflow, M6 use
     - 0, 51.4%
     - 0, 46.9%
   * - detailed route: setup, hold, violations
     - -188.4 ps, +1.9 ps, 0
     - +12.2 ps, -12.9 ps, 0
   * - detailed routing time
     - 2,247 s
     - 160 s
   * - routed ECO: setup, hold, violations
     - -139.9 ps, +7.7 ps, 405 (not kept)
     - +9.9 ps, +9.2 ps, 0 (kept)
   * - cells as placed
     - 89,741
     - 90,648

With 60 um blocks the ECO's full re-route left 405 violations (158 end-of-line
keepouts, 111 shorts), 160 of them in the 20 um square at x 200 to 220 um, y
160 to 180 um, at the top of the east descriptor column. With 45 um blocks the
ECO touched 335 nets, the re-route finished clean after four router calls, and
its database is the final one.

Sign-off
--------

The whole sign-off ran on this layout with ``--record`` (run
signoff-a2050d4). Slack passes in both modes at SS, TT and FF, and electrical
passes with no pin over a limit:

.. code-block:: text

   PASS setup/func/SS: 0.011799 ns, out_ready to u_srh_builder.out_fields[50]$_DFFE_PP_/D
   PASS output_setup/func/SS: 0.063379 ns, u_srh_builder.out_fields[755]$_DFFE_PP_/QN to out_desc[783]
   PASS hold/func/FF: 0.004101 ns, g_stage[0].u_policy_stage.list[225]$_DFFE_PP_/QN to
        g_bank[1].u_policy_bank.g_list[1].u_list_ram.u_macro/wd_in[97]
   PASS slew/func/SS: 0 pins over; worst u_policy_fetch.queue_meta_q[2][77]$_DFFE_PP_/SI 0.3153 ns
   OPEN drop/VDD: 7.2843 % (at most 3), 51 mV at u_residual_buffer.g_slice[6].u_slice_ram.u_macro
   OPEN drop/VSS: 7.2953 % (at most 3), 51.1 mV at u_residual_buffer.g_slice[6].u_slice_ram.u_macro

.. list-table::
   :header-rows: 1

   * - sign-off
     - signoff-e54b1b2 (blocks at 60 um)
     - signoff-a2050d4 (blocks at 45 um)
   * - setup func SS / TT / FF
     - -197.4 / -52.1 / -43.6 ps
     - +11.8 / +87.1 / +121.6 ps
   * - setup shift SS
     - +634.2 ps
     - +553.4 ps
   * - hold func SS / TT / FF
     - +23.7 / +13.0 / -1.8 ps
     - +24.4 / +15.5 / +4.1 ps
   * - output setup at SS
     - -55.9 ps
     - +63.4 ps
   * - pins over the slew limit at SS
     - 142
     - 0
   * - static drop VDD / VSS
     - 7.29% / 7.47%
     - 7.28% / 7.30%
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0

The pending rows for slack, electrical and the record went, since nothing
failed under them. The static drop is unchanged, because the residual columns
did not move, and stays open. The constraint audit of shift mode at SS
(checks sdc, exceptions, clocks and constrained) ran past its 60-minute
time-out in this run, while the other checks shared the machine, and ended
as errors. It had passed on the earlier layout. The configuration now sets
``patience = 3``. Run alone with that setting on the same layout (with ``--record``), the
four checks passed in 86 minutes: 98,263 timed endpoints, 8 exceptions on 8
endpoints.

The project's own checks passed on the same layout: floorplan and scan check
(7 of 7), GDS scan (1,329,049 shapes, none on M8, M9 or V7 to V9), straps
(M6 14.4%, M7 10.8%), SLVT 12.2%, feed points, four-state simulation, scan
shift through 16 chains of 1,338 to 1,339 flops, idle power 11.3% (5.76 of
50.95 mW), cell count 90,648 and 28 macros, and capture-mode timing (setup
+548.3 / +625.0 ps, hold +27.8 / +9.2 ps at SS / FF). The clock tree reads
core_clk 334.3 to 398.7 ps at SS (64.4 ps skew) and axi_clk 351.4 ps mean.
