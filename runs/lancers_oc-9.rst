Top run lancers_oc-9, trial of the replanned floorplan
======================================================

The replan moves the banks' write and control windows to their outer ends (run rf_bank-14: die x 21.0 to 81.5 um
for banks 0 and 2, 352.1 to 412.6 um for banks 1 and 3) and registers the collector's dispatch port, which widens
the collector to 175.77 x 59.94 um (east edge at x 342.6 um) with its dispatch pins on its south edge east of the
read windows and on its east edge. The trial places the top on views written from the placed partitions
(``flow/lancers_oc/abstract.tcl`` on both placed databases) and routes it globally with the placement's own
repair after it (``make groute-lancers_oc TOP_VIEWS=placed``, four threads), before either partition is routed
again.

The write-bus placement script (``flow/lancers_oc/legalize.tcl``) now spreads the east copy at its pins' x over the
band east of the collector, since every east write pin lies beyond the collector's east edge.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route
     - Where it stood
   * - new banks, the first pass's collector (136.08 um wide, dispatch pins at its east corners), signals on M2
       to M7
     - stopped after 15 extra iterations
     - not read further once the widened collector was placed
   * - new banks and widened collector, signals on M2 to M7
     - 8,092 overflow in 5,563 cells after three iterations (a separate route of the placed database)
     - horizontal, across the whole band from x 160 to 340 um: the staging data (12,685 of the nets' entries)
       and bank 2's read bus; the collector and the monitor's keep-out leave the band no horizontal track below M7,
       so all of it crowded the two 11.5 um channels
   * - the same with signals on M2 to M8
     - 60 overflow in 40 cells after three iterations; 0 after 11 of the stage's extra iterations
     - a few vertical cells at the west pins (x 12.5 um) and in the east band

Signals now route up to M8 (``MAX_ROUTING_LAYER = M8``). M8 carries the staging data across the band between the
mesh's straps. The platform gives M8 and M9 no resistance or capacitance, so every stage's estimate now reads
``flow/lancers_oc/set_rc.tcl``, which adds the extraction rules' resistance and takes M7's capacitance per micron.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - TNS
     - Hold at FF
     - Worst path
   * - placed
     - -81.0 ps
     - -2,934 ps
     - -6.4 ps
     - ``u_writer.picked_tag[2]`` to the east copy's ``wr_row[12]`` (20 levels, then 300 um)
   * - global route, before repair
     - -224.1 ps
     - -3,835 ps
     -
     - staging SRAM 1 ``rdata_out[9]`` to the east copy's ``wr_data[585]``
   * - global route, after repair
     - +1.8 ps
     - 0
     -
     - ``u_writer.picked_tag[0]`` to ``wr_mask[19]``; staging SRAM 2 to ``wr_data[691]`` at +2.4 ps

The crossing from the staging SRAMs to the east copy closes in its cycle by buffering on the global routes, so no
staging read register is added and the bank's read-modify-write keeps its timing. The latency test's back-to-back
read-modify-write order releases at 12 cycles on the design as it stands.

The one-cycle hops from every bank's commit notice, credit, ready and error counters to the top's registers were
timed on the placed trial (estimated wires, ideal clocks). The tightest are bank 1's error counters at +124.4 ps
and bank 3's credit at +171.0 ps; every hop holds at FF by 51 ps or more. None needs a register.

Outcome
-------

The floorplan is kept: no overflow and setup at +1.8 ps at global route. Both partitions are routed again on it.
Still unchecked in the trial: hold at global route and the clock tree, which need the routed partitions' views.
