Top run lancers_oc-10, replanned floorplan with the new grid, to the clock tree
===============================================================================

Run lancers_oc-10 places the top as the trial lancers_oc-9 did, now on the grid of run lancers_oc-grid (M8 rows
over each bank's strap middles, M7/M8 grids over the collector and the staging SRAMs, ``-cut_pitch`` on every
connection that places V6 or V7, no rows on the die's edges) and the monitor's closed keep-out. The bank's view is
written from its clock-tree database (run rf_bank-14), the collector's from its placed database, since the
collector was not yet routed. It stops after the clock tree, because the tree is not balanced (below), and no
partition view with the collector's tree existed yet.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - TNS
     - Overflow
     - Worst path
   * - placed
     - -94.7 ps
     - -2,005 ps
     -
     - ``u_writer.picked_tag[0]`` to the east copy's ``wr_row[12]`` (22 levels)
   * - global route, before repair
     - -364.8 ps
     - -10,789 ps
     - 0
     - staging SRAM 0 ``rdata_out[1]`` to ``wr_data[513]``
   * - global route, after repair
     - -26.5 ps
     - -62.7 ps
     - 0
     - ``u_writer.picked_tag[0]`` to the east copy's ``wr_mask[18]``; the staging data closes at +1.3 ps

The new grid's M7 and M8 rows over the collector and the staging SRAMs take tracks from the band's crossing, and the
writer's paths from its tag table to the east copy end 26.5 ps short after repair on the global routes, against
+1.8 ps on the trial's grid. Those paths run 22 levels of logic in the writer and then about 300 um of wire.

Clock tree
----------

The tree is built on the bank's clock-tree view and with the collector's clock pin hung on the registers' tree like
an SRAM's. The monitor's clock is now aimed at the mean arrival of the 17 registers that capture its outputs
(420.5 ps, arrival 411.5 ps at SS) instead of the tree's mean.

.. code-block:: text

   clock clk at slow: 3734 register pins, insertion delay 384.0 to 538.5 ps (mean 430.3), spread 154.5 ps
   worst slack max -111.20   worst slack min 1.56   (after the tree's setup and hold repair)

The registers' arrivals spread over 154.5 ps at SS, against 30 ps on lancers_oc-7. Read by group with the
flow's clock wire model, almost all of it is the east write-bus copy: its 541 registers at x 352 to 412 um are
reached through one branch from the band's middle (``clkbuf_5_24_0`` at x 170.8 um, a repair buffer at x
274.5 um, a leaf at x 401.2 um) and see up to 538.5 ps, while every other group lies between 384 and 447 ps. That
lateness helps the tag-table paths into the copy and costs nothing on its outputs, which reach banks 1 and 3 with
over 250 ps to spare. The load-return input registers, which are port registers held to 45.5 ps of the mean by
the sign-off's clock rule, lie from 384.0 to 453.6 ps against a mean of 430.3 ps, at the rule's edge.
Two changes were tried and dropped:

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - east copy clocked 35 ps late behind buffers of its own at its sinks' centroid (useful skew for the tag-table
       paths)
     - the buffers made no measured change and were removed
   * - ``-distance_between_buffers 60 -balance_levels`` added to the tree builder's arguments
     - spread 177.0 ps (403.4 to 580.5 ps), setup -131.7 ps after repair: worse, not kept

Most of the flow's remaining setup TNS is on ``scan_en`` to the ``hclk`` registers' scan-enable pins (-216 ps), a
path that exists only in the flow's constraints, where the test controls are left free. Sign-off holds
``scan_en`` constant in every mode.

Route on the tree
-----------------

Since the spread is the east copy's late branch, which the timing can take, the top was routed on this tree with
the flow's own global route stage, still on the collector's placed view (``make .../5_route.odb``, eight threads).

.. code-block:: text

   Layer   Resource   Demand    Usage   Overflow
   M6      1280042    213298   16.66%          0
   M7      2485973    489415   19.69%          0
   M8      1194617     66143    5.54%          0
   Total   8220127   1770493   21.54%          0
   [INFO RSZ-0032] Inserted 1179 hold buffers.   (hold +0.185 ps left, within the 10 ps margin at 1 endpoint)

The global route has no overflow. After its repair the flow's worst setup is -133.7 ps on ``scan_en`` to the
``hclk`` registers' scan enables, the path that exists only in the flow's constraints. The detailed route's first
passes ended as follows (the router's ``DRT-0199`` count after each pass; lancers_oc-8, on the previous
floorplan with its overflow kept, reached 36,382, 11,730 and 7,825 after its first three and 2,585 after eleven):

.. code-block:: text

   pass      1      2      3    4    5    6    7   8   9  10  11  12  13
   lancers_oc-10  17128   4265   3550  553  218  151  113  89  80  68  65  63  63

The route was still running its stubborn-tile passes at 63 violations when this record was written (the first
three passes took about 12 minutes each at eight threads, the later ones a few minutes). No timing has been read on its wires, and no GDS can be made until the collector is routed.

Still open
----------

The load-return input registers need the tree to hold them closer to the mean, and the east copy's late branch
must be judged on routed wires.
