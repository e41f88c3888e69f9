Top floorplan: outline, macros, power grid
==========================================

The top is built by ``make floorplan-lancers_oc`` on the partitions' abstracts, which ``make
abstract-lancers_oc`` writes from their placed databases (``build/rf_bank/placed.odb`` and
``build/operand_collector/placed.odb``). The outline follows from the abstracts' sizes
(``flow/lancers_oc/outline.py``), and every macro is found by its master and placed by
``flow/lancers_oc/macros.tcl``.

Outline and macros
------------------

The abstracts measure 191.052 x 94.77 um (bank) and 150.012 x 55.62 um (collector). Two banks and a 6 um
channel make the width, two banks, the band and two channels the height:

::

   die 388.314 x 257.310
   u_bank0      R0     0.000  162.540  191.052  257.310
   u_bank1      MY   197.100  162.540  388.152  257.310
   u_bank2      MX     0.000    0.000  191.052   94.770
   u_bank3      R180 197.100    0.000  388.152   94.770
   u_collector  R0   161.952  100.800  311.964  156.420
   u_monitor    R0   135.918  115.776  151.918  127.776
   staging SRAMs R0   28.038 to 129.918, 130.560 to 158.560, 5 um pin channels

The ratio is 1.51. The monitor's corner is at 35.00% of the width and 44.99% of the height, on the M4 track
grid. The channels measure 6.05 um between the banks, 6.03 um under the band, 6.12 um above it and 6.03 um
between the monitor's halo and the collector. The band keeps 76 um east of the collector for the alarm output
and bank 3's read bus.

The first outline with placeholder abstracts of the planned sizes (180 x 90 and 150 x 49 um) was 366.2 x
241.1 um.

Three faults were found and fixed on the way:

- ``place_macro`` snaps a macro's pins to the tracks and pushed bank 1 0.02 um past the die edge. The outline
  carries one M5 pitch of four (0.192 um) for the snap, and ``macros.tcl`` steps a macro back inside if needed.
- With the staging SRAMs raised 1 um short of bank 0, the two row halos overlapped and the tap-cell step left
  rows under bank 0 from x = 125 to 183 um (``u_bank0 overlaps PHY_EDGE_ROW_563_10_Left_777`` in the
  legalizer's check). The SRAM row now stops where the halos meet.
- Placement blockages over the SRAM pin channels reached 2 um further west than the row halo, so the end cells
  of 104 rows stood inside them (``Placed in rows check failed (104)``). The blockages are gone, and the halos
  of neighbouring SRAMs keep the channels free.

Power grid
----------

``flow/lancers_oc/pdn.tcl`` builds M1/M2 rails, M7 straps over the top's own rows, a die-wide M8/M9 mesh whose
M9 straps are the block's pins, an M8 layer at 10.8 um over the banks (21.6 um elsewhere) joined to their M5
straps by via stacks, M7 straps over the collector joined to its M6 straps, M5 straps over the staging SRAMs
joined to their M4 stripes and up to M8, and the monitor's M8 bars joined to the M9 straps that cross it (two
pairs at an 8 um pitch).

The first grid also had M6 straps over the top's rows. pdngen could then place no rail via stack up to M7 near
them and stopped:

::

   [WARNING PDN-0178] Remaining channel (0.0000, 98.5410) - (208.0080, 100.4490) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Centring each M6 strap on a rail of its own net and joining M2 to M6 directly did not clear it, so the top has
no M6 straps. The sliver rows between the banks had no M7 strap either; a row halo of 3 um now removes them.

``check_power_grid`` passes on both nets of the floorplan, with every macro's supply pins on the grid.

Not checked yet
---------------

The static drop (1.5% at the top and at the monitor's pins) needs the routed top and the partitions' power,
and the channel-width and keep-out checks that the top needs are listed in ``flow/lancers_oc/expect.tcl`` but
not yet in the floorplan check.
