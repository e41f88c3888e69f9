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

The registers' arrivals spread over 154.5 ps at SS, against 30 ps on lancers_oc-7. The east write-bus copy, 541
registers at x 352 to 412 um, is reached through one branch from the band's middle (``clkbuf_5_24_0`` at x
170.8 um, a repair buffer at x 274.5 um, a leaf at x 401.2 um), while the load-return input registers near the
north pins stand at the other end of the spread. The load-return input registers are port registers, held to
45.5 ps of the mean by the sign-off's clock rule. Two changes were tried and dropped:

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

Still open
----------

The tree must be balanced across the band: an own trunk to the east copy and the collector's east half, with the
sinks moved to its taps, is the next attempt. The top is not routed on this floorplan yet.
