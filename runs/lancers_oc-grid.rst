Top power grid
==============

The sign-off of ``lancers_oc-8`` found a static drop of 7.75% on VDD, left VSS unjudged because 31 supply pins
of the bottom row in the west strip were cut off, and counted 35,870 V6 spacing markers at the grid's via
stacks. This record traces the drop, and gives the grid changes (``flow/lancers_oc/pdn.tcl``, ``pdn_pins.tcl``)
with the drop measured on the top's floorplan database.

Trace of the 7.75%
------------------

The sign-off's ir check feeds VDD at its 51 M9 pin shapes and draws each macro's power at one node, which is
tied to every supply strap of the macro at the node nearest the strap's middle. Each bank is drawn with the
71.7 mW of ``rf_bank-13`` (102 mA at 0.70 V, about 2.9 mA for each of its 35 VDD straps), the collector with
16.5 mW. The check's script (``ir/VDD.tcl``) was run again on the same database with ``write_pg_spice`` added
after ``analyze_power_grid``, which gives the resistance of every segment. ``scripts/ir_trace.py`` takes those
resistances with the segment currents of ``ir/VDD.current.csv`` and follows, from each instance's worst point in
``ir/VDD.voltage.csv``, the path of least summed drop to M9. Along a path on which the voltage only falls that
sum is the node's drop, and the traced drops equal the reported ones within 0.03 mV:

::

   ir-trace: instance, reported drop mV, traced drop mV, mesh, stacks, straps (mV), worst point
   ir-trace: u_bank0, 54.21, 54.19, 0.54, 1.24, 52.40, M5 113.388 225.315
   ir-trace: u_bank0 by layer, M5 52.40, V5 0.63, M8 0.51, V7 0.46, V6 0.15
   ir-trace: u_bank3, 54.28, 54.25, 0.00, 0.68, 53.57, M5 320.268 47.385
   ir-trace: u_collector, 12.55, 12.54, 0.06, 12.49, 0.00, M6 234.888 135.345
   ir-trace: u_collector by layer, M6 12.11, M7 0.33, M8 0.05
   ir-trace: u_staging_buffer.g_sram[0].u_sram, 18.48, 18.47, 2.59, 3.88, 12.00, M1 41.128 152.352
   ir-trace: u_staging_buffer.g_sram[0].u_sram by layer, M4 6.25, V4 5.75, M8 1.93, V5 1.47, V7 1.40, V6 0.74, V8 0.65, M6 0.23
   ir-trace: FILLER_404_5668 by layer, M1 9.53, M2 3.07, M7 1.11, V1 0.54, V5 0.30, M8 0.25, V7 0.08

At the banks, 0.0 to 0.5 mV of the 54 mV falls in the M9/M8 mesh, 0.7 to 1.2 mV in the via stacks from M8 into
the M5 straps, and 52.4 to 53.6 mV (97%) in the M5 straps themselves. The rows over a bank stood 21.6 um apart,
so the straps' middle lay about 11 um from the nearest stack, and a strap of 0.12 um has 3.9 ohm/um. The stacks
already had 21 to 48 cuts a level. The collector's drop lies on its own M6 straps between the mesh's M7 straps,
10.8 um apart. A staging SRAM's drop lies mostly on its M4 straps, their single-cut V4 and the M5 straps up to
the nearest M8 row. The worst top cell (2.15%, at the collector's east edge) loses its drop on the M1 and M2 rails.

Grid changes
------------

- Banks. A group of four 1.6 um M8 rows (VSS, VDD, VSS, VDD) crosses each bank's straps at their middle, with
  VDD right over it. Its east half, with every via under it, is moved down by one row pitch (2.6 um), so that
  VSS stands over the middle of the eastern straps. M8 rows with edges over 1 um long must stand 1.0 um apart
  (M8.S.8), so a narrower pair cannot straddle the middle, and rows of 0.48 um with 0.08 um gaps, tried first,
  break that rule. Four pairs of 0.96 um rows at 18 um carry the rest of each strap, so that no strap end lies
  more than 11 um from a row. The rows follow each bank's own pin shapes, not fixed coordinates.
- Collector. Its grid takes M7 and M8 from the mesh: M7 pairs at 10.8 um with one pair astride its M6 straps'
  middle, and M8 pairs at 5.4 um.
- Staging SRAMs. One pair of M5 straps stands astride the SRAMs' M4 straps' middle, and the grid has its own M8
  pairs at 5.4 um. The grid keeps to the SRAM's outline. With a 2 um halo it cut the mesh's M7 straps short of
  the first row of the channel above, whose cells then dropped 8.1% on VSS on the regridded routed database.
- Cut pitch. Every connection that places V6 or V7 has ``-cut_pitch 0.078``, the top's M2 to M7 stacks and the
  macro grids included. M8 to M9 keeps 0.114.
- Die edge. The four rows on the die's bottom and top edges (west strip and the gap between the banks) are
  removed with their eight edge cells before pdngen runs, since their outer rail lies on the die's edge where no
  via can stand.

M6 over a bank is blocked where stacks stand: 8.0 um of the middle group (its two halves cover five row places)
and 7.7 um of the outer pairs, 15.7 um of the bank's 94.8 um (17%), against 12.8 um (13.5%) before.

Results
-------

The floorplan was built with ``make floorplan-lancers_oc TOP_CPUS=14 TOP_THREADS=1`` from the synthesis and the
placed partitions' views of ``lancers_oc-8``. On its ``2_floorplan.odb`` a trial script ran
``check_power_grid`` and then ``analyze_power_grid`` as the sign-off's ir check runs it (the kit's layer
resistances, the M9 pin shapes as sources, the instance powers of its ``ir/VDD.tcl``), for VDD and VSS, with the
unplaced standard cells left out. For the last column the same script removed the supply wires of the routed
``final.odb`` of ``lancers_oc-8`` and ran ``pdn.tcl``, pdngen and ``pdn_pins.tcl`` on it, so that the top's own
cells are judged in place with their powers.

.. list-table::
   :header-rows: 1

   * - Worst drop
     - lancers_oc-8 sign-off, VDD
     - Floorplan, VDD / VSS
     - Routed lancers_oc-8 regridded, VDD / VSS
   * - Banks
     - 7.75%
     - 1.20% / 1.20%
     - 1.41% / 1.20%
   * - Collector
     - 1.79%
     - 0.26% / 0.35%
     - 0.26% / 0.35%
   * - Staging SRAMs
     - 2.64%
     - 0.78% / 0.80%
     - 0.78% / 0.80%
   * - Monitor
     - 0.09%
     - 0.09% / 0.02%
     - 0.09% / 0.02%
   * - Top cells
     - 2.15%
     - not placed
     - 2.12% / 1.70%

With the new grid, a bank's worst point loses 8.4 mV: 1.9 to 2.8 mV on M5, 5.4 to 6.2 mV in the stacks and
0.2 mV in the mesh. ``check_power_grid`` finds every VDD and VSS shape connected on the floorplan, the bottom
rows of the west strip and of the gap between banks 2 and 3 included.

::

   ir-trace: u_bank3, 8.37, 8.36, 0.23, 6.22, 1.91, M5 320.268 47.385
   ir-trace: u_bank3 by layer, V5 2.40, V6 2.08, M5 1.91, V7 1.74, V8 0.23
   ir-trace: u_bank2, 8.42, 8.41, 0.25, 5.36, 2.80, M5 113.196 47.392
   ir-trace: u_collector, 1.84, 1.84, 0.00, 1.84, 0.00, M1 234.888 135.345
   ir-trace: u_staging_buffer.g_sram[0].u_sram, 5.48, 5.48, 0.54, 1.01, 3.93, M1 41.128 152.352

The kit's KLayout deck (``platforms/asap7/drc/asap7.lydrc``) ran on a GDS of the grid alone (no cells or macros),
written from the floorplan's DEF in windows: first nine windows of an earlier state of the grid (outer bank rows
1.6 um wide, staging grid with a 2 um halo), then five of the committed one (both halves of a bank's middle group
and its break, the outer rows, a staging SRAM, the collector's east edge, the die's bottom corner). Neither found
a V6.S, V7.S or M8.S marker, nor any other spacing marker. The markers left are of classes the old grid shows in
the same windows too (V5.M6.AUX.2, V7.M8.AUX.2, M4.W.3 at the staging SRAMs' V4 pads, M5.W.2, M6.W.2), or
stand on the windows' cut edges (V1.W.1, V7.W.1, V8.W.1).

Monitor
-------

The monitor's LEF is written by ``views/droop_thermal_monitor_views.py`` with its M4 obstruction edges 0.072 um
from the pins, and the flow and the sign-off read the committed LEF, so the run-time copy is gone. On the floorplan
(``flow/lancers_oc/macros.tcl``) M1, M2, M3 and M5 are obstructed over the whole halo, and M4 too except beside
the pin column on the west side. There each of the 35 pin tracks stays open and the 106 other tracks get an
obstruction as wide as a wire. ``flow/lancers_oc/check_top.tcl`` finds no open point of the halo on M1 to M5:

::

   PASS monitor keep-out M4: 0 points of the halo on a 0.1 um grid without an obstruction
   own-monitor: VDD: drop 0.094% at the monitor's pin VDD on M1 at 152.8280 127.3360, 0.699344 V, at most 1.5%
   own-monitor: VSS: drop 0.015% at the monitor's pin VSS on M1 at 152.8280 130.3360, 0.000108 V, at most 1.5%

The two drop lines are ``scripts/own/monitor.tcl`` on the floorplan trial's reports. The routing keep-out needs
the routed top.

Open
----

- The top's own cells at the collector's east edge drop 2.12% on VDD and 1.70% on VSS, over the 1.5% limit.
  Their rows begin at the collector's edge, up to 10 um from the next M7 strap, and the output buffers there
  draw most of their current through the M1 and M2 rails. A trial that gave the collector's grid a 3 um halo
  with an M7 pair on each side (and an M2 to M7 connection there) read 2.01%, and it moved the collector's
  middle pair off its straps (0.94%), so it was not kept. Another that set the mesh's M7 offset so that a pair
  stood next to the collector's east edge read 1.97% on VDD. Neither trial was traced further.
- The placed and routed top was not built on this grid, so the sign-off's grid, ir and drc checks have not run
  on it, and the monitor's keep-out has not been checked on routed wires.
- The sign-off draws a bank's current at its straps' middle. The distributed current of a real bank loads the
  strap ends too, which the outer pairs serve.
