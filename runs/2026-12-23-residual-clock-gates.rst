Residual clock gates, the clock-tree stage and the routed ECO
===============================================================

After the trial (previous record), the residual buffer's macro clocks were
gated in the RTL (commit b055058): ``rclk`` by ``read_q``, ``wclk`` by the
intake's hand-off, through two ``clock_gate`` instances with ``scan_en`` as
their test enable. The grid of the trial went into the flow with it (commit
41f8b27). Every run below is at eight threads, on the flow of the named commit.

Clock tree
----------

The first gated run (run gate-unlifted) left each slice's clock buffer on the
gate's output. The tree builder saw no sink behind the two gates, since the
macro clock pins come off before the tree, so it ended the gates' clocks at a
leaf like a register's, and the slices were clocked 170 to 350 ps after the
mean register:

.. code-block:: text

   clock      corner   sinks    min_ps   mean_ps    max_ps   skew_ps
   core_clk   slow     21329     350.6     359.5     669.2     318.5

   u_residual_buffer.u_read_clock_gate.u_icg/CLK   367.0   GCLK 488.6
   u_residual_buffer.g_slice[0].u_slice_ram.u_macro/rclk 710.0   wclk 657.6
   u_residual_buffer.g_slice[2].u_slice_ram.u_macro/rclk 535.6   wclk 535.3

Hold repair at the tree stage then stopped at its buffer limit with -259.8 ps
at ``g_slice[5]`` ``wdata_in[63]``, and the read data path into
``residual_q`` missed setup by 92 ps. The stage now finds every gate that
clocks only macros, sizes it to ICGx4, places it among its macros' buffers and
connects its clock pin to the net up its branch whose arrival brings the
macros nearest the mean register arrival (commit b055058). Each buffer and net
is named by instance and pin, so the two clock pins of a slice get two
buffers:

.. code-block:: text

   cts: 36 macros taken off their clock nets
   cts: u_residual_buffer.u_read_clock_gate.u_icg on clknet_5_1_0__024231_, its macros at 368.8 ps against 359.5
   cts: u_residual_buffer.u_write_clock_gate.u_icg on clknet_5_1_0__024231_, its macros at 372.6 ps against 359.5

   clock      corner   sinks    min_ps   mean_ps    max_ps   skew_ps
   core_clk   slow     21329     338.7     359.4     397.2      58.5
   core_clk   fast     21329     221.1     240.1     274.5      53.5

Routed ECO
----------

On the gated netlist global placement came out differently, and the routed
database missed setup on bank 3's list registers into lane 1 and inside the
builder (capture to pack), where the capture clock arrived 60 to 70 ps before
the launch:

.. code-block:: text

   Startpoint: g_bank[3].u_policy_bank.list_q[67]$_DFF_P_
   Endpoint: g_lane[1].u_stitch_lane.merge_list[35]$_DFF_P_
          -93.68   slack (VIOLATED)
   Startpoint: u_srh_builder.capture_units[151]$_DFFE_PP_
   Endpoint: u_srh_builder.pack[319]$_DFFE_PP_
          -74.54   slack (VIOLATED)

The ECO repaired it to +1.2 ps on its own estimate, touching 530 nets, but it
routed every net again from a fresh global route, which left 33 router
violations after two calls, so it kept the routed database. Routing only the
touched nets was clean, at -47.9 ps once extracted, because the repair reads
global-route wires and the routed ones came out up to 50 ps slower on the
paths it had just met. The ECO now repairs in up to three rounds, each on the
extracted wires of the round before, aims 30 ps above the target, and routes
the touched nets alone while they are at most 2% of the nets (commit ae1acaa).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup (ps)
     - hold (ps)
     - router violations
   * - gate-unlifted
     - clock tree
     - -48.0
     - hold repair stopped at -259.8 (slow corner, macro inputs)
     -
   * - gate-unlifted
     - route, ECO
     - -86.6, -103.9
     - +9.8, +10.2
     - 0
   * - gated, lifted gates
     - clock tree, global route
     - +1.8, -205.0
     - +5.4, +9.5
     -
   * - gated, lifted gates
     - route
     - -93.7
     - +9.8
     - 0
   * - ECO, every net routed again
     - round 1
     - (kept the route)
     -
     - 33
   * - ECO, touched nets alone, no aim
     - rounds 1 to 3
     - -47.9, -48.7, -5.7
     - +10.2
     - 0
   * - ECO, touched nets alone, 30 ps aim
     - rounds 1 and 2
     - -14.7, +16.6
     - +10.2
     - 0

The second round's detailed route took 21 minutes for 132 touched nets (950
violations on its first pass), against 3 minutes for the first round. The
flow repeats exactly at eight threads, so CI pays it too.

Gate enables and the macro paths
--------------------------------

Lifting the gates moves their clock pins up the tree, so their enables have
less time. The write gate's enable is the intake's hand-off, which is not
registered: it comes from the fetch unit's queue count through the intake
(flow timing of the final database of rel-ae1acaa-eco with its SPEF, 5%
derates):

.. code-block:: text

   Startpoint: u_policy_fetch.queue_count_q[2]$_DFF_P_
   Endpoint: u_residual_buffer.u_write_clock_gate.u_icg
             (rising clock gating-check end-point clocked by core_clk)
     0.9  365.3 ^ u_policy_fetch.queue_count_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    11.3  749.6 v u_residual_buffer.u_write_clock_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
     2.9  893.0 ^ u_residual_buffer.u_write_clock_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)
   -49.9  846.6   library setup time
            97.0   slack (MET)

.. list-table::
   :header-rows: 1

   * - check (rel-ae1acaa-eco, flow timing)
     - slack
   * - write gate enable, setup at SS
     - +97.0 ps
   * - read gate enable (``read_q``), setup at SS
     - +131.6 ps
   * - residual macro inputs, hold at FF (worst, ``g_slice[4]`` from the intake's header register)
     - +21.3 ps
   * - residual read data into ``residual_q``, setup at SS
     - +293.7 ps
