Bank run rf_bank-14, write window in the outer half
===================================================

The bank of rf_bank-13 was placed again with its write and control window moved to the bank's west end, and
then routed globally. The RTL, the floorplan, the SRAM row and the repair settings are those of rf_bank-13, and
synthesis was taken from that run, whose netlist and inputs are unchanged. The run stops at global route: no
clock tree and no detailed route were built.

::

   make PARTITION_CPUS=6-9 PARTITION_THREADS=4 place-rf_bank
   make PARTITION_CPUS=6-9 PARTITION_THREADS=4 groute-rf_bank
   make check-rf_bank check-bad-rf_bank

Pin windows
-----------

In rf_bank-13 both windows stood at the east end of the south edge, so the write pins of bank 1 (MY) and bank 3
(R180) stood at x 273.8 to 334.2 um on the die, half over the collector, where the top's global route kept its
overflow. The write window now starts 1 um from the bank's west edge, which lies in the bank's outer half in every
orientation. It holds lane pairs 0 to 7 in SRAM order and then the controls, clock, reset and scan pins, so that
the clock enters nearer the bank's middle. The read window, with ``rd_hold``, stays at the east end.

.. list-table::
   :header-rows: 1

   * - Window
     - Bank frame (x, um)
     - Banks 0 (R0) and 2 (MX), die x
     - Banks 1 (MY) and 3 (R180), die x
   * - write and control, 631 pins
     - 1.020 to 61.500
     - 21.036 to 81.516
     - 352.140 to 412.620
   * - read, 522 pins
     - 140.028 to 190.044
     - 160.044 to 210.060
     - 223.596 to 273.612

The die positions take the banks' lower-left corners at x 20.016 um (banks 0 and 2) and 222.588 um (banks 1 and
3). The pins of banks 0 and 1 lie at y 177.93 um, and those of banks 2 and 3 at y 94.77 um, on their north edges
once flipped. The floorplan check now holds the write window's first pin to 1.0 to 1.1 um from the west edge and
its last to at most 73.6 um, which keeps the mirrored banks' write pins east of x 340 um. It passed 41 of 41
checks on the placement, and failed 9 on the damaged copy, among them the write window (a data pin moved 60 um
east, ending the window at 111.6 um).

Placement
---------

::

   cells 16640 (2878.1 um2), macros 9 (6320.2 um2), taps 28.9 um2
   core 188.89 x 92.61 um, utilization 52.75%
   threshold voltages: LVT 8030, RVT 8491, SLVT 119 (0.7%)
   setup at slow: worst slack 0.1 ps, TNS 0.0 ps; hold at fast: worst slack -0.1 ps

The placer puts each lane pair's input and queue registers next to that pair's SRAM, not next to the pins. Pair 7's
input registers stand at x 145 to 167 um and its queue entries at 148 to 176 um, under SRAM 7 at 172.9 um. The wire
from the west window to the far SRAMs is therefore paid between the pins and the input registers, in the 429 ps
that the 450 ps input budget leaves, and the cycle after the input register carries the encoder and the queue
entry. The queue's entry select then reaches the SRAM write data locally.

The slacks below were read at SS with the clock gates early, as in the flow, on the placement's estimate and on
a global route of the placement without repair, made in a session of its own with the flow's router settings.
That route gives the same worst paths as the flow's own before its repair.

.. list-table::
   :header-rows: 1

   * - Path at SS (setup slack)
     - Placement estimate
     - Global routes, before repair
   * - write pins to input registers
     - +276.1 ps
     - +240.8 ps
   * - input registers to queue entries
     - +252.4 ps
     - +239.4 ps
   * - queue to SRAM 7 write data (far end)
     - +70.5 ps
     - +31.0 ps
   * - queue to SRAM 6 write data
     - +75.1 ps
     - -17.2 ps
   * - queue to check SRAM write data
     - +72.0 ps
     - +0.7 ps
   * - queue to SRAM 2 address
     - +74.2 ps
     - -10.8 ps
   * - ``rd_valid`` and ``rd_row`` to the SRAMs
     - +6.7 ps
     - -29.7 ps
   * - SRAM read data to read registers
     - +54.0 ps
     - -33.1 ps
   * - read registers to ``rd_data`` pins
     - +0.1 ps
     - -23.6 ps

The worst write data path to a far SRAM comes from the queue's one-hot entry select, which drives the 604-bit
entry multiplexer across the bank, and not from the data wires themselves. With the same global route of
rf_bank-13's placement, SRAM 6's write data read -0.8 ps and SRAM 7's +27.6 ps, so the move costs the write data
about 16 ps on SRAM 6 and nothing on SRAM 7. The read side loses more. On the same fresh route, rf_bank-13 read
-13.8 ps for the read command, -7.3 ps into the read registers and -7.3 ps at the read pins, against -29.7,
-33.1 and -23.6 ps now. The 512 write wires now run the length of the logic strip, where the read data of SRAMs 0
to 3 also run east, and M2 and M4 are the strip's only horizontal layers.

Hold at FF before the tree is -0.1 ps at worst, on the write pins (``wr_data[107]``), whose minimum input delay
is 0. The tree's hold repair covers these as in rf_bank-13.

Global route
------------

The flow's global route (``groute-rf_bank``) had no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              312058        138393           44.35%             0 /  0 /  0
   M3              403674        166654           41.28%             0 /  0 /  0
   M4              313230        128723           41.10%             0 /  0 /  0
   M5              294510         36967           12.55%             0 /  0 /  0
   Total          1323472        470737           35.57%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 308772 um

   setup at slow on global routes before repair: worst slack -33.1 ps, TNS -1083.7 ps
       -33.1  g_data_sram[1].u_sram.u_ram/rd_out[21] -> rd_data[123]$_DFF_P_/D
   setup at slow on global routes after repair: worst slack 19.2 ps, TNS 0.0 ps
        19.2  g_data_sram[1].u_sram.u_ram/rd_out[25] -> rd_data[122]$_DFF_P_/D

M2 rose from 35.3% to 44.4% and M4 from 32.8% to 41.1% of their resources against rf_bank-13's global route, which
was taken after its clock tree. ``runs/rf_bank-14-congestion.png`` shows the map. The repair on the global routes
recovers every endpoint to 19 ps or more, about what rf_bank-13 kept after the repair on its global routes
(+16.5 ps).

What was not changed or not run
-------------------------------

No placement setting was changed. Nothing in the pins or in ``flow/rf_bank/place.mk`` moves the write wires off
the read data's horizontal tracks, because both buses must cross the whole strip, and the repair closes what they
cost. The placement's setup repair runs without a margin: ORFS passes ``SETUP_SLACK_MARGIN`` to the floorplan,
tree and global route stages only, so the 20 ps that ``flow/rf_bank/place.mk`` sets reaches the repair of
``groute-rf_bank`` but not the placement's own, as in rf_bank-13. The clock tree, detailed route, views and sign-off of this placement were not run,
and the top has not been placed on it.
