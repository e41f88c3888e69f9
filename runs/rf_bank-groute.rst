Bank global route and the SRAM pin channels
===========================================

The bank was placed on the plan's 180.04 x 90.18 um outline, with the nine SRAMs along the north edge and a
3.0 um pin channel west of each, and then routed globally on M2 to M5 alone (``make groute-rf_bank``). The
router could not remove the overflow:

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              254458         92560           36.38%             3 /  1 / 3382
   M3              340273        151925           44.65%             1 /  7 / 3209
   M4              261294         47063           18.01%             2 /  1 / 279
   M5              247426         24474            9.89%             0 /  4 / 194
   Total          1103451        316022           28.64%             6 / 13 / 7064

Of the 6,087 congested cells in the report, 5,781 have no capacity at all, and all lie above y = 40 um: in the
pin channels, on the SRAMs' west edges and along the row's lower edge. The logic strip below them had none.
Every one of an SRAM's 139 signal pins is on its west edge, spread over its 42 um height, so all 139 wires
climb the channel on M3 and M5 (the SRAM blocks M1 to M4 and nothing can drop onto a pin from over it). A 3 um
channel holds 83 M3 and 62 M5 tracks, less the supply straps that cross it, which is about one track a wire.

The channel was widened to 4.2 um, where the same wires take about three quarters of the tracks. The row is
then 188.6 um long and the bank 191.05 um wide, with the core 1.08 um inside the die. The strip was kept at
about 48 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Channel
     - Overflow
     - Setup WNS on global routes
     - TNS
   * - rf_bank-2
     - 180.04 x 90.18
     - 3.0 um
     - 7,064
     - -134 ps
     - -981 ps
   * - rf_bank-6
     - 191.05 x 94.77
     - 4.2 um
     - 0
     - -15 ps
     - -43 ps
   * - rf_bank-8, before repair
     - 191.05 x 94.77
     - 4.2 um
     - 0
     - -71 ps
     - -731 ps
   * - rf_bank-8, after repair
     - 191.05 x 94.77
     - 4.2 um
     - 0
     - +7 ps
     - 0

On rf_bank-8 (the bank RTL of commit 780b81e) the global routes of ``rd_valid`` to the address pins of
SRAMs 0 to 2, the far west end of the row, came out 71 ps late, against +10 ps on the placement's estimate:

::

   -71.0  rd_valid -> g_data_sram[2].u_sram.u_ram/addr_in[2]
   -65.5  rd_valid -> g_data_sram[1].u_sram.u_ram/addr_in[2]

The global-route step now repairs on the routed parasitics and routes the changes again, as the routing stage
will, and the same paths then pass with 7 ps to spare. ``runs/rf_bank-congestion.png`` is the router's map of
rf_bank-8 after repair. The channels are the busiest places left, at their lower ends.

The widening makes each bank 11 um wider than the plan's 180 um, so the die grows by 22 um in width. The top's
outline is computed from the banks' abstracts. Detailed routing was not run, so the channels' fit is judged on
the global router's count alone.
