Bank run rf_bank-14, write window in the outer half
===================================================

The bank of rf_bank-13 was placed again with its write and control window moved to the bank's west end, and
routed globally as a trial for the top (run lancers_oc-9). The RTL, the floorplan, the SRAM row and the repair
settings are those of rf_bank-13. The placement was then taken to GDS, written as views and signed off, after
the minimum input delays of 11 ps on the hops and -10 ps on the tester's inputs had reached the constraints.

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

Synthesis again for the new minimum delays
------------------------------------------

The functional constraints are an input of synthesis, so the new minimum input delays made synthesis run again
(``make PARTITION_CPUS=6-10 PARTITION_THREADS=5 place-rf_bank``). Yosys reads only the clock period from them
(909 ps before and after). The netlist equals rf_bank-13's but for the source paths in its attributes, and the
floorplan and placement came out byte for byte as before, so the trial of lancers_oc-9 stands on this placement.
Hold at FF on the placement moved from -0.1 ps to -8.6 ps, as the tester's inputs may now switch 10 ps ahead
of the clock. Its endpoint was not read, and the tree's repair covers it.

Clock tree and routing
----------------------

::

   make PARTITION_CPUS=6-10 PARTITION_THREADS=5 gds-rf_bank

The clock now enters at the west window, so the tree is longer than in rf_bank-13. The SRAMs land 23 ps before to
4 ps after the registers' mean at the slow corner.

::

   clock clk at slow: 3794 register pins, insertion delay 246.1 to 277.2 ps (mean 257.2), spread 31.1 ps
   clock clk at fast: 3794 register pins, insertion delay 138.5 to 165.8 ps (mean 147.0), spread 27.2 ps

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF
     - Note
   * - Tree, after repair
     - 0.0 ps
     - +4.7 ps
     - 719 hold buffers, SRAM 4's ``addr_in[0]`` left under the 10 ps margin
   * - Global route, before repair
     - -72.2 ps
     - +3.5 ps
     - 327,005 um, no overflow (M2 47.0%, M3 44.2%, M4 43.1%, M5 12.1%)
   * - Global route, setup repaired
     - +17.2 ps
     -
     - 30 ps margin, not reached on the read data outputs
   * - Global route, hold repaired
     - +17.1 ps
     - +10.0 ps
     - 30 hold buffers
   * - Detailed route and fill
     - -0.3 ps
     - +4.1 ps
     - 0 violations after 7 iterations, 27.7 min, 286,313 um, 247,600 vias
   * - Timing ECO (same footprints)
     - +1.6 ps
     - +4.1 ps
     - 34 cells to faster twins

Detailed routing took 17 ps from the read data outputs, which the global route's repair had left nearest its
margin. Sign-off of the routed layout read -6.5 ps at SS there (``rd_data[48]``, 4 of 564 output endpoints).
Each of these read registers stands beside its SRAM, 45 to 65 um west of its pin, and its SDFHx1 drives that
whole wire into an INVx1 beside the output buffer (``rd_data[152]``: flop at x 85.9 um, inverter at 133.9 um,
13.8 fF on the flop's output, 156 ps of slew).

The timing ECO of the collector (``flow/operand_collector/eco.tcl``) now runs on the bank too, as the flow
variant ``eco``. On the extracted layout it took setup at SS from -6.9 to -5.0 ps. The worst path left is
``rd_data[152]``, whose flop, inverter and buffer were SLVT already, so no cell of the same footprint is
faster. The reset step found every reset endpoint at 10 ps of hold or more. No wire moved.

Views
-----

As soon as the tree was built, placed-style views were written from its database for the top
(``flow/lancers_oc/abstract.tcl`` with ``ABSTRACT_ODB`` on ``4_cts.odb``, one session a corner, in
``build/rf_bank/cts_views``). The script finds the tree by its buffers, so it propagates the clock and keeps the
clock tree paths. It estimates the wires from the placement, clock wires included. Their clock tree path reads
208.9 ps at SS and 122.5 ps at FF.

The final views (``make abstract-rf_bank``, in ``build/rf_bank/views``) were written from the ECO's database,
one session a corner, on the extracted wires.

Sign-off
--------

``signoff run signoff/rf_bank.toml -j 5 --out build/signoff_rf_bank`` on cores 6 to 10 took 14.7 minutes on the
routed layout and 13.3 on the ECO's. On the routed layout it failed on the read data outputs (-6.5 ps at SS, 4
of 564 endpoints) and on the record, whose bench release latency (now 12 cycles, from the back-to-back
read-modify-write order of the latency test) and wire length had moved. On the ECO's layout every check that
judges the layout passed except the output setup below, which now stands in ``signoff/pending``. Run again
with that row and this run's figures in ``runs/signoff.csv`` (12.1 minutes), it ends SIGNOFF OPEN, with the
record passing and the slack check open on that row alone.

.. list-table::
   :header-rows: 1

   * - Figure
     - rf_bank-13
     - rf_bank-14, routed
     - rf_bank-14, after the ECO
   * - Setup, func at SS
     - +10.7 ps
     - -6.5 ps (``rd_data[48]`` output)
     - -4.6 ps (``rd_data[152]`` output, 2 endpoints); +12.8 ps inside the bank
   * - Hold, func at SS
     -
     - +13.8 ps
     - +13.8 ps (``wr_data[367]`` to its input register)
   * - Setup, func at FF
     -
     - +91.7 ps
     - +91.7 ps
   * - Hold, func at FF
     - +1.9 ps
     - +0.8 ps
     - +0.8 ps (``rd_row[0]`` to SRAM 4 ``addr_in[0]``)
   * - Shift and capture at SS and FF
     -
     - setup +6,524 ps, hold +13.8 and +0.8 ps
     - the same
   * - Worst slew (limit 320 ps)
     - 288 ps
     - 276 ps
     - 276 ps
   * - Clock latency, skew and port skew at SS
     - 205 ps, 28.6 ps, 15.7 ps
     - 252 ps, 36.4 ps, 21.8 ps
     - the same
   * - Clock-pin slew at TT (limit 60 ps)
     - 39.3 ps
     - 51.9 ps
     - the same
   * - Cells, cell area
     - 20,309, 3,228.3 um2
     - 19,921, 3,254.4 um2
     - the same
   * - Hold cells
     - 2,986 HB4xp67 and 3 buffers
     - 2,814 HB4xp67 and 1 HB1xp67
     - the same
   * - Utilization, SLVT share
     - 54.75%, 4.5%
     - 54.90%, 3.8%
     - 54.90%, 3.9% (785 cells)
   * - Power at TT, leakage
     - 71.7 mW, 1.2 mW
     - 72.2 mW, 1.2 mW
     - the same
   * - IR drop (limit 1%)
     - 0.25%
     - VDD 0.250%, VSS 0.253%
     - the same
   * - DRC and router markers
     - 0 and 0
     - 0 and 0
     - 0 and 0

Gate simulation, the mutants, LVS, equivalence, clocks, power and drop pass as well.

What is open
------------

The read data outputs miss setup at SS by 4.6 ps on ``rd_data[152]`` and 0.7 ps on one more, so the bank is not
signed off. The cause is the read register's weak flop driving the long wire to its pin's inverter. A buffer at
the flop, placed and routed as the collector's second ECO does (``flow/operand_collector/eco_timing.tcl`` and
the scripts after it), or a placement that puts the inverter beside the flop, would close it. Neither was run.

Hold at FF is +0.8 ps on the read row inputs into SRAM 4's address, less than the 4 to 6 ps that flat timing
has taken from a block's hold. The tree's repair could not give that endpoint its 10 ps margin.

The views written from the tree's database carry a clock tree path of 208.9 ps at SS and 122.5 ps at FF, against
250.5 and 161.5 ps in the final views, about 40 ps early at both corners. A top balanced to the early views must
be balanced again on the final ones. In the final views' own sessions, which drive no port, hold reads -3.2 ps
at SS and -5.0 ps at FF on the write and read row inputs, since their ports switch with no slew.
