Top global route with every M7 track over the collector (lancers_oc-24)
=======================================================================

The trial of run lancers_oc-23 (RTL of commit d255abc, the bank of run rf_bank-18, the collector's views from its
first ECO variant, six threads on cores 0 to 5) stopped in the global route stage: after the repair's 129 slew
buffers and 191 setup buffers, the incremental route ended with GRT-0116. This run takes the same clock tree
database and repeats only the global route stage, on cores 6 to 11 with six threads, so that the route layers are
the one change.

Cause
-----

The congestion reports of the first route's later passes name two nets only, each over 105 edges in a single column
across the collector with no capacity left (``capacity:0 usage:1``):

.. code-block:: text

   105  srcs: net:u_writer.wr_valid\[3\]
   105  srcs: net:net17358         (wire17370 at 265.1, 168.8 um to wire17369 at 281.3, 103.1 um; routed at x 210.9 um)

``net17358`` runs from just north of the collector to just south of it, 16 um apart in x, and the router took it
55 um west to find a column, so the columns over the collector were full. The collector's 3,720 pins all lie on
its south edge, and its abstract blocks M1 to M6, so the top's nets between the north banks and the collector or
the south half cross it on M7 alone. Of the top's signal nets, 2,323 have pins both north and south of the
collector, and 1,002 of them have every pin within its width. Over the block these wires are straight and carry
no via, yet the route stage kept 10% of M7 for vias there as everywhere.

Fix
---

``flow/lancers_oc/groute_layers.tcl`` keeps every M7 track (adjustment 0.0 in place of 0.10). M7 was 20% used over
the die. A region adjustment that would have kept the 10% outside the collector only was tried first; the
router's resource count then gave M7 30,554,563 against 2,711,852 tracks (-1026.70% reduction), so that trial
was stopped and the form dropped.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - lancers_oc-23 (M7 at 0.10)
     - lancers_oc-24 (M7 at 0.0)
   * - first route
     - 0 overflow after 17 extra iterations
     - 0 overflow after 18 extra iterations, M7 18.03% used
   * - repair on the global route
     - 129 slew buffers, 191 setup buffers, 1 hold buffer
     - 172 setup buffers (33 removed), 17 hold buffers
   * - incremental route after repair
     - GRT-0116, congestion
     - routed, no overflow
   * - setup at SS after repair
     - not reached
     - -36.0 ps (u_writer.wr_data[835] D)

The stage took 31 min 20 s. The strip that crowded the route of run lancers_oc-22 (x 30 to 50 um, y 166 to 178 um,
under the west end of bank 0's write window) holds 733 cells here (57 of them ``hold*`` delay cells, 41.9% of the
box in cell area), against 1,109 with 256 delay cells there. The channel from x 20 to 211 um below bank 0 holds
3,845 cells, 767 of them ``HB4xp67`` hold cells.

Not checked: this is not the flow's run (other collector views and thread count). A detailed route of this
database was started as a lookahead; the top's own build waits for the collector's final views.
