Bank placement: outline, legalization and the pin-channel keep-out
==================================================================

Outline
-------

With the 4.2 um channels (``runs/rf_bank-groute.rst``) the row fixes the width at 191.05 um, and the height
sets utilization. At 88.56 um the placed bank measured:

::

   cells 16163 (2753.0 um2), macros 9 (6320.2 um2), taps 34.8 um2
   core 188.89 x 86.40 um, utilization 55.81%

That is within the 2 points of the 53% target, but leaves nothing for the clock tree and the hold buffers that
the SRAM inputs need. The height was raised to 94.77 um, which puts the placed bank at 52.1% and keeps the
logic strip at about 48 um.

Legalization
------------

On the first run at 94.77 um the setup repair after global placement reached +10.4 ps, and legalization then
lost 33 ps on the SRAM controls:

::

   3_4 repair_timing   final | ... |  10.398 | ... | g_data_sram\[7\].u_sram.u_ram/ce_in
   place summary       setup at slow: worst slack -22.3 ps, TNS -66.5 ps
                       -22.3   8  rd_valid -> g_data_sram[3].u_sram.u_ram/we_in

``rd_valid`` arrives 400 ps into the cycle and drives the chip enable and write enable of all nine SRAMs,
whose pins sit at the top of the channels, up to 95 um along and 42 um up from the centred pin. Repair had
sized the buffer tree for the cells' spots before legalization. A second setup repair now runs on the legal
placement (``flow/common/repair_legal.tcl``, POST_DETAIL_PLACE_TCL) and legalizes what it adds.

Keep-out
--------

The floorplan check then failed on the same run:

::

   FAIL keep-out g_data_sram\[0\].u_sram.u_ram: 4.2 um channel and 2.0 um halo, 332 instances inside

The rows' halo (MACRO_ROWS_HALO_X) was still 3.2 um. Between two SRAMs the halos of both cover the channel,
but the first channel lies against the core's west edge, so a 1 um strip of rows stayed in it and took cells.
The halo is now 4.3 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Utilization
     - Setup worst slack
     - TNS
     - Floorplan check
   * - rf_bank-3
     - 191.05 x 88.56
     - 55.81%
     - +7 ps
     - 0
     - not run
   * - rf_bank-5
     - 191.05 x 94.77
     - 52.19%
     - -22 ps
     - -66 ps
     - 1 failure (channel 0)
   * - rf_bank-6
     - 191.05 x 94.77
     - 52.14%
     - +8 ps
     - 0
     - 40 checks passed

In rf_bank-6 the legal placement met timing without the second repair (legalization cost 10 ps), so the
new step is untested on the bank's own miss. Runs on three and six threads differ by up to 20 ps. The slacks
above were taken with the gated registers clocked 60 ps early, which the clock-gate record
(``runs/partitions-clock-gates.rst``) corrects: the -45 ps of hold came from that, and the current placement
(rf_bank-8) has +10 ps of setup and no hold miss before the clock tree.
