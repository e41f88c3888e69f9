Collector tree and global route (operand_collector-10)
======================================================

The collector was placed again with 10% of M4 and M6 in reserve for global routing, set at the floorplan so
that routability-driven placement reads it too. Setup repair after placement kept a margin of 40 ps, and slew
repair one of 20%.

Placement and global route
--------------------------

::

   cells 23693 (4024.8 um2), macros 0 (0.0 um2), taps 28.2 um2
   core 133.92 x 57.78 um, utilization 52.38%
   setup at slow: worst slack 31.5 ps, TNS 0.0 ps; hold at fast: worst slack 0.9 ps

``make groute-operand_collector`` routed it without overflow (427,751 um, M4 68.8% and M6 62.6% used). On the
global routes the dispatch bus fell to -110.3 ps before repair, and repair brought it to +40.2 ps:

::

   -110.3  u_dispatch.select[0]$_SDFF_PN0_/QN -> dsp_data[243]
     40.2  u_dispatch.select[0]$_SDFF_PN0_/QN -> dsp_data[455]

Hold after the tree
-------------------

The tree reached the 5,552 registers with a spread of 29.2 ps at SS and 19.2 ps at FF. The chains now run clock
branch by clock branch (``flow/operand_collector/place_scan.tcl``), so no scan input needed a hold cell, where
about 3,600 did in operand_collector-7. The read data did: hold repair found 1,883 endpoints short of its 10 ps
margin, nearly all of them the bank ports' input registers, and added 1,874 HB4xp67 cells:

::

   [INFO RSZ-0046] Found 1883 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1874 hold buffers.

That put the collector at 55.96%. A read input leaves its 15 ps minimum input delay through its port buffer into
a register whose clock comes 20 to 40 ps after the registers' mean at FF, behind an ICG and three buffer levels.
``flow/operand_collector/cts_post.tcl`` now turns each port buffer that falls short into the smallest delay cell
that covers the margin, before the shared repair:

::

   hold: 1756 of the read data's port buffers made HB2xp67_ASAP7_75t_R
   hold: 922 of the read data's port buffers made HB3xp67_ASAP7_75t_R
   hold: 33 of the read data's port buffers made HB4xp67_ASAP7_75t_R
   [INFO RSZ-0046] Found 127 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 118 hold buffers.

HB2xp67 is as wide as BUFx2, so the swap costs area only where a wider cell is needed.

Global route with repair
------------------------

The routing stage's global route ended without overflow (441,448 um). Its repair reached +30.6 ps against the
40 ps margin and added 54 hold cells, and the incremental route after the repair left setup at -2.1 ps
(``Clock clk slack -2.077``).

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Utilization
     - Hold cells
   * - Placement
     - 23,693
     - 52.38%
     -
   * - Tree, shared repair
     - 27,016
     - 55.96%
     - 1,874
   * - Tree, port buffers first
     - 25,260
     - 53.82%
     - 118
   * - Global route and repair
     - 25,509
     - 54.23%
     - 172

Detailed routing was stopped after a minute, because 54.23% is over the 52% target's upper bound of 54%. The
next run (operand_collector-11) keeps 5 ps of hold margin instead of 10 ps, since each hop input already leaves
10 ps for skew between the levels in its minimum delay, and repairs slew with a margin only from global routing
on, where the delay cells are in place.
