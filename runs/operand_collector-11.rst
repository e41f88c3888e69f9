Collector route and sign-off (operand_collector-11)
===================================================

The collector was placed again on the same outline and pins, with slew repaired to a margin only from global
routing on, and routed to GDS. Hold repair kept 5 ps in hand instead of 10 ps.

Tree and hold
-------------

``flow/operand_collector/cts_post.tcl`` hangs the six dispatch select registers on the tree net above their
leaf, because each drives 512 multiplexers and their paths to the dispatch pins are the longest:

::

   clock tree: u_dispatch.select\[0\]$_SDFF_PN0_ on clknet_1_0__leaf_clk_regs, 30.6 ps before the mean at SS and 15.8 ps at FF
   clock tree: u_dispatch.select\[5\]$_SDFF_PN0_ on clknet_1_1__leaf_clk_regs, 33.0 ps before the mean at SS and 18.2 ps at FF
   hold: 1519 of the read data's port buffers made HB2xp67_ASAP7_75t_R
   hold: 322 of the read data's port buffers made HB3xp67_ASAP7_75t_R
   hold: 4 of the read data's port buffers made HB4xp67_ASAP7_75t_R
   [INFO RSZ-0032] Inserted 17 hold buffers.

The other 5,546 registers lie between 227 and 253 ps at SS. Global routing ended without overflow
(441,235 um), its repair reached the 40 ps setup margin, and after the incremental route setup stood at +6.4 ps.
Detailed routing took 51.2 minutes: 19,057 violations after the first pass and none after the seventh
(383,700 um, 402,830 vias).

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Utilization
     - Setup at SS
     - Hold at FF
   * - Placement
     - 23,675
     - 52.35%
     - +32.2 ps
     - +0.6 ps (ideal clock)
   * - Tree and repair
     - 25,140
     - 53.55%
     - +40.7 ps
     - +5.1 ps
   * - Global route and repair
     - 25,382
     - 53.95%
     - +6.4 ps
     - +3.7 ps
   * - Sign-off
     - 24,414 (fill aside)
     - 53.95%
     - -9.6 ps
     - see below

Sign-off
--------

``make signoff-operand_collector`` gave SIGNOFF FAIL on structure, slack and record, with electrical open.
DRC, LVS, routing, gate simulation, clocks, power (16.48 mW) and drop (0.44% on VSS) pass. The port skew is
39.3 ps against 45.5 ps, from the select registers.

::

   output_setup/func/SS fail | -0.009606 ns (at least 0), u_dispatch.select[0]$_SDFF_PN0_/QN to dsp_data[234]; 12 of 1613 endpoints miss
   hold/shift/FF fail | -0.013504 ns (at least 0), rd_data[33] to g_bank[0].u_port.operand[33]$_DFF_P_/D; 702 of 11114 endpoints miss
   slew/func/SS fail | 7 pins over; worst place7843/A 0.348 ns (at most 0.32)
   slew/func/FF fail | 12 pins over; worst _26149_/B2 0.328 ns (at most 0.32)

The dispatch outputs lost 16 ps in detailed routing. Their multiplexers stand beside the slot registers, between
the banks' read windows, and 464 of them were 80 to 148 um from their pins on the east edge.

The shift and capture modes timed every input from 0 ps, while the flow repaired hold with the functional 15 ps.
The read data and requests leave the banks' and the top's registers in those modes too, so their SDCs now give
those inputs the same 15 ps, and the reset and scan inputs keep 0. ``signoff run --only slack,sdc`` on the same
layout then passed the SDC check, and three hold endpoints were left in each test mode:

::

   fail hold/shift/FF: -0.001729 ns (at least 0), rst_n to g_unit[0].u_unit.read_id[0]$_SDFF_PN0_/D; 3 of 11114 endpoints miss

In those modes ``rst_n`` comes from the tester's pin at 0 ps, while the flow repaired it from 15 ps.

The slew misses are on three nets: the slot-select register ``g_bank[0].u_port.arrival[3]`` (SDFHx4) into
23 loads, a select buffer (BUFx10) into 36 dispatch multiplexers, and two read inputs whose port buffers became
HB2xp67 and drive long wires.

The structure row of the pending list for ``test_mode`` no longer fails, and the record still holds
operand_collector-7's figures.
