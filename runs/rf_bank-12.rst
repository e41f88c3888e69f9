Bank run rf_bank-12, the new pin windows
========================================

The bank was rebuilt from synthesis on the current RTL with the new pin plan. The read window (``rd_valid``,
``rd_hold``, ``rd_row``, ``rd_data`` in the collector's order) stands at 140.0 to 190.0 um on the south edge,
its last pin 1.008 um from the east edge, and every other pin stands in one window at 79.4 to 139.8 um, 4 tracks
west of it. Placement repair kept a setup margin of 20 ps and a slew margin of 20%. The tree kept no setup
margin, and global route repaired setup with a 30 ps margin before hold (``flow/common/groute_repair.tcl``).
The run was stopped after global route.

Placement and global route
--------------------------

The placer packs the logic east of x = 50 um, towards the pins, so the west half of the strip is almost empty
and the strip between SRAMs 2 and 8 is busy on every layer. The global route of the placement had no overflow
(M2 32.6%, M3 36.9%, M4 31.6%, M5 14.7% of the resources).

::

   setup at slow on global routes before repair: worst slack -64.1 ps, TNS -2630.6 ps
       -64.1  scan_en -> rd_data[238]$_DFF_P_/SE
   setup at slow on global routes after repair: worst slack 20.1 ps, TNS 0.0 ps
        20.1  rd_data[19]$_DFF_P_/QN -> rd_data[19]

The read data registers stand between their SRAMs and the east end. The worst of them had 0.2 ps after
placement, where the register of ``rd_data[10]`` sits at x = 51 um, 90 um from its pin, and drives it through
two wire buffers. Repair on the global routes gives them the 20 ps.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF
     - Note
   * - Tree, before repair
     - -25.1 ps
     - -45.4 ps
     - spread 34.3 ps at SS, 26.9 ps at FF
   * - Tree, after repair
     - -1.4 ps
     - -16.0 ps
     - about 3,400 hold cells, the rest on ``scan_en`` to SE pins, which no sign-off mode times
   * - Global route, before repair
     - -92.9 ps
     - -39.2 ps
     - 278,570 um, no overflow
   * - Global route, after repair
     - +3.1 ps
     - -29.4 ps
     - 56 SRAM inputs short of hold

::

   repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -hold -setup_margin 0 -max_buffer_percent 40 -verbose
       final |       6 |      46 |            0 |    +0.5% | -29.370 | -515.634 | g_data_sram[7].u_sram.u_ram/wd_in[60]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The SRAM inputs that missed hold are clocked late. The clock pin of an SRAM is at the top of its west edge,
45 um above the logic strip, and the global router took the branches of SRAMs 1 and 7 around the SRAM on M2
and M3 instead of up the busy pin channel on M5:

::

   clock_macro_buffer_1/Y (BUFx4_ASAP7_75t_L)     39.0 fF   31.4 ps  116.9 ps
   g_data_sram[7].u_sram.u_ram/clk             207.9 ps slew   91.3 ps  208.2 ps   (fast corner)

SRAM 7 was clocked at 208 ps at the fast corner against 125 ps at the registers, and at 296 ps at the slow
corner against a mean of 226 ps. Its inputs then need 84 ps more hold than the other SRAMs'. The delay cells
that would add it cost about 2.7 times as much at the slow corner, where the same paths have no room.

Fix
---

The SRAMs are now placed mirrored (MX), so that the clock, enable and address pins are at the bottom of each
SRAM's west edge, next to the logic strip. The clock branch becomes about 4 um long, and the read address and
enables no longer climb the channel. The read data pins move to the top instead. Their paths had 33 to 128 ps
of slack on the global routes here, the least on SRAMs 1 and 7, which were clocked 70 ps late. The next run is
rf_bank-13 (``runs/rf_bank-13.rst``).
