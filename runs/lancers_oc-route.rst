Top clock tree and global route
===============================

``make gds-lancers_oc`` takes the placed top through the clock tree (``flow/lancers_oc/cts_pre.tcl``,
``cts_post.tcl``), global and detailed routing, fill and GDS. The run recorded here is ``lancers_oc-6``, on the
partitions' views written from their placed databases (``TOP_VIEWS = placed``), because the routed partitions'
views did not yet exist. It reached the clock tree and stopped in global routing, which overflowed.

Supply connections
------------------

ORFS connects the supplies of cells added after the floorplan only in its final report. The placed top of
``lancers_oc-5`` failed the supply check:

::

   FAIL supply pins: 8328 unconnected, first output1152/VDD output1152/VSS output1151/VDD ...

The scan, resize, legalization and clock tree hooks and every routing stage now run ``global_connect`` before
their database is written (``flow/lancers_oc/supply.tcl``). ``3_5_place_dp.odb``, ``3_place.odb`` and
``4_cts.odb`` pass ``scripts/check_supply.tcl``. The databases before detailed placement keep every supply pin on
its net but fail the grid part of the check, because their cells stand off the rows. ``make supply-lancers_oc``
checks the legal databases.

pdngen had also made supply pins of the M1 and M2 rails and the banks' M8 straps where they reach the die's edge.
``flow/lancers_oc/pdn_pins.tcl`` keeps the 48 VDD and 49 VSS pin shapes on M9 and drops the 496 others of each net.

Monitor pins
------------

Global routing first stopped in pin access:

::

   [ERROR DRT-0073] No access point for u_monitor/alarm (droop_thermal_monitor).

With ``alarm`` disconnected, ``droop[7]`` failed the same way, so no monitor pin had an access point. The M4
obstruction strips between the monitor's pins in its LEF are 0.048 um wide, which is wide metal on M4, and stand
0.06 um from the pins, where wide metal needs 0.072 um. With those strips reshaped in memory, pin access passed.
The flow now reads a run-time copy of the LEF (``flow/lancers_oc/monitor_lef.py``) that moves the 71 facing edges
back to 0.072 um, and the signoff configuration names that copy. The pins' corridor through the halo is open on
M3 to M5, and the monitor's origin sits on an M5 track (135.900 um, 0.010 um from 35% of the width).

Floorplan check
---------------

``make check-lancers_oc`` (``flow/lancers_oc/check_top.tcl``) holds the placed top to its floorplan and scan targets:
the partitions' orientations and corners, the macro masters and counts, the monitor's spot within 0.2 um, its halo,
keep-out and wires, the six channels (6.03 to 6.12 um, at most 12), the M9 supply pins and the top's chains on scan
bits 64 to 73. All 29 checks pass on ``build/lancers_oc/placed.odb``. ``make check-bad-lancers_oc`` damages a copy
(``tests/cases/floorplan_bad_lancers_oc.tcl``) and 15 checks fail on it, as they must.

Clock tree
----------

The tree is built for the top's 3,196 clk and 99 hclk registers (222 and 9 buffers), with clock wires timed on M5
and routed on M5 to M7. The staging SRAMs and the monitor are taken off the clock before the tree and hung on a
tree net within 40 um after it. A partition whose view carries a clock tree arc stays a sink of the tree builder,
which balances it by that insertion delay. The placed partitions' views carry none, and their clock pins show the
whole unbuffered clock net (302 fF on a bank), so in this run the partitions were hung like the SRAMs, each
through a BUFx12f.

::

   clock clk at slow: 3196 register pins, insertion delay 197.3 to 224.6 ps (mean 206.6), spread 27.3 ps
   clock hclk at slow: 99 register pins, insertion delay 75.2 to 78.0 ps (mean 76.5), spread 2.7 ps
   partition u_bank0: pin 435.9 ps ... against the registers' mean 206.6 ps at slow
   partition u_bank2: pin 280.4 ps ... against the registers' mean 206.6 ps at slow
   partition u_collector: pin 308.7 ps ... against the registers' mean 206.6 ps at slow

The SRAMs came 15 to 82 ps after the registers' mean and the partitions 74 to 269 ps after it, the banks the
latest because one buffer drives their 302 fF pins. After setup and then hold repair (1,668 hold buffers), setup
was -128.8 ps with a TNS of -859 ps at the slow corner, and hold +4.6 ps at the fast one. These figures rest on
the placed partitions' views and are estimates. With the routed partitions' views the clock pins are one
buffer's input, and the tree builder reads their insertion delay.

Global route
------------

Global routing did not converge: after five of thirty extra iterations the congestion report still held 20,000
regions, and the run was stopped. A diagnostic global route of ``4_cts.odb`` with three iterations
(``global_route -allow_congestion``) gave:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              508307        193182           38.00%             9 /  2 / 26907
   M3              602175        225494           37.45%             2 /  9 / 29384
   M4              484922        195354           40.29%            10 /  1 / 13983
   M5              473225        204599           43.24%             2 / 10 / 16699
   M6             1000156        442059           44.20%            34 /  1 / 177295
   M7             1649905        440572           26.70%             1 /  8 / 4213
   Total          4718690       1701260           36.05%            58 / 31 / 268481

Of the 20,000 congested regions in the fifth iteration's report, 12,409 have no capacity at all: the
router took wires over the macros, where the partitions' abstracts block M1 to M5 (banks) or M1 to M6
(collector). By place, the overflow of that report falls as follows.

.. list-table::
   :header-rows: 1

   * - Over
     - Orientation
     - Overflow
   * - u_collector
     - R0
     - 27,102
   * - u_bank3
     - R180
     - 9,637
   * - u_bank1
     - MY
     - 8,441
   * - u_bank0
     - R0
     - 3,456
   * - band and channels
     -
     - 3,000
   * - u_bank2
     - MX
     - 456

The pins of the read buses on ``3_place.odb`` show why (x in um of a bank's ``rd_data`` pin and of the collector
pin on its net):

.. list-table::
   :header-rows: 1

   * - Bank
     - Orientation
     - Bit 0
     - Bit 256
     - Bit 511
   * - u_bank0
     - R0
     - 46.1 to 165.0
     - 107.3 to 240.2
     - 151.1 to 302.0
   * - u_bank1
     - MY
     - 342.0 to a buffer
     - 280.8 to 246.3
     - 237.0 to 308.1
   * - u_bank2
     - MX
     - 46.1 to 161.9
     - 107.3 to 161.9
     - 151.1 to 161.9
   * - u_bank3
     - R180
     - 342.0 to 311.8
     - 280.8 to 311.8
     - 237.0 to 311.8

Banks 0 and 1 share the collector's north edge, where bank 0's bus arrives shifted 120 to 150 um east and bank 1's
in the reverse order, so most of their 1,024 wires run sideways in the 6 um channel. Banks 2 and 3 enter the
collector's west and east edges, 10 to 115 um beside their own pins. A channel gives a few hundred horizontal
tracks. To weigh the mirroring, banks 1 and 3 were turned to R0 and MX in place on ``4_cts.odb``, with every cell left
where it stood, and routed globally as above. The total overflow fell only from 268,481 to 242,417 (M6 from
177,295 to 147,417), so the reversed order is a tenth of it. The rest comes from the buses that must run sideways
to reach the collector's columns and side edges, and from the 6 um channels that carry them. The top cannot route
until the collector's pin columns lie over the banks' pins as placed, or the channels are widened toward the
specification's 12 um with the buses given M6 and M7 over the partitions; the pin plans are the partitions'.
A first guess, that the banks' macro grid blocks M6 and M7 over the banks
(``-obstructions {M6 M7 M8}``), was wrong: with every M6 and M7 obstruction removed from ``4_cts.odb`` there were
none to remove, and M6 loses only 28% of its resource to blockages.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Note
   * - lancers_oc-5
     - place
     - +14.5
     - 0
     - -6.7
     -
     - 8,328 supply pins unconnected
   * - lancers_oc-6
     - place
     - +17.4
     - 0
     -
     -
     - supplies connected, monitor on an M5 track
   * - lancers_oc-6
     - cts
     - -128.8
     - -859
     - +4.6
     -
     - placed partitions' views, partitions clocked 74 to 269 ps late
   * - lancers_oc-6
     - groute
     -
     -
     -
     - 268,481
     - wires over the macros, most over the collector and the mirrored banks

Not run
-------

The routed partitions' views appeared in ``build/rf_bank/views`` and ``build/operand_collector/views`` after this
run had placed the top. ``TOP_VIEWS`` now defaults to them, so the next ``make gds-lancers_oc`` starts again from
synthesis, and ``make signoff-lancers_oc`` passes them to the signoff configuration. The collector's slow view
gives 176.6 ps of clock insertion delay, which the tree builder will read. Detailed routing, fill, GDS and the
top's sign-off were not reached.
