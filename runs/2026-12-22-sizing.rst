Sizing: first synthesis and placement, choice of LANES
=======================================================

The first synthesis of the whole RTL (commit af8cd12) gave 91,057 cells at
``LANES`` = 4, well above the plan's estimate of 85,500, and the first placement
counted 115,176 cells and 28 macros (taps aside). We then synthesized and placed
the same RTL with the package changed in the build folder only, at three and two
lanes with six contexts each, since below four lanes a lane's crossbar is busy
in every cycle at full rate and the occupancy model needs six contexts there.

.. list-table::
   :header-rows: 1

   * - run
     - lanes x contexts
     - synthesized cells
     - registers
     - placed cells
     - die (um)
     - WNS (ps)
   * - trial-l4
     - 4 x 5
     - 91,057
     - 27,159
     - 115,176
     - 375.9 x 190.1
     - -410.5
   * - trial-l3
     - 3 x 6
     - 82,042
     - 25,174
     - 103,624
     - 369.4 x 187.1
     - -494.9
   * - trial-l2
     - 2 x 6
     - 67,032
     - 20,355
     - 85,594
     - 357.2 x 180.9
     - -393.9

Registers cost more cells than the plan allowed for. ASAP7's scan flops and the
flops that synthesis maps (DFFHQNx1) have only an inverted output, so a register
comes with an inverter: the trial-l4 netlist has 27,159 flops and 15,497
inverters. By unit, the lanes hold 16,060 of the 27,289 registers at four lanes
(a context is 512 bits of list, 107 of header fields and the fill and check
state), the control registers 2,544 (the 2,048-bit source-address table), the
builder 2,456, the banks' read registers 2,352 and the fetch unit 2,235.

Placement added about 18,000 cells at every size (repair buffers and inverter
pairs of the timing-driven placer), with timing missed by 400 to 500 ps. Closing
timing removes part of that, and the clock tree and hold repair add some back:
the plan's allowance was 10,000 to 15,000 cells. With that allowance the three
sizes land near 105,000, 95,000 and 80,000 cells as placed, so two lanes come
nearest the planned 82,000. ``LANES`` is therefore 2, with six contexts a lane,
and the block's throughput goal becomes half a header a cycle (``0.25 *
LANES``). The count is checked again after the first full pass.

What was not checked: these placements have ideal clocks, no clock tree and no
hold repair, and the placer had no setup repair step of its own.
