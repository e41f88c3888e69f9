Top run lancers_oc-17: third ECO round and sign-off
===================================================

Run lancers_oc-17 takes the second round's three setup repeaters out of the routed result of run lancers_oc-16
(flow variant ``eco3``, ``make eco3-lancers_oc``, commit 471641e), routes the layout again and signs it off on the
bank's views of run rf_bank-16 and the collector's of run operand_collector-18. It is the top's final variant.

Plan and route
--------------

``flow/lancers_oc/eco_round3.tcl`` lists every ``eco2_setup_repeat*`` cell of the second round, the last of a chain
first, as removals: ``eco2_setup_repeater_1_1``, ``_0_2`` and ``_0_1``. The route session
(``flow/common/eco_route.tcl``, seven threads on cores 0 to 6) replays them, removes the wires of the two joined
nets and routes the whole layout in detail:

.. code-block:: text

   Number of violations = 149, 17, 4, 0

A first route stopped before the detailed route on a destroyed net left in the list of nets to reroute: the
second removal of a chain destroys the net that the first removal had touched. ``eco_remove`` now takes that net
off the list.

The check session read setup at SS -67.2 ps (11 endpoints under 10 ps), hold +2.7 ps (none under 0).

Sign-off
--------

``signoff run signoff/lancers_oc.toml -j 12 --record`` on the merged GDS, after a first pass of the timing, clock,
electrical and drop checks alone (``--only``) that brought the pending rows up to date:

.. list-table::
   :header-rows: 1

   * - Figure
     - lancers_oc-15
     - lancers_oc-17
   * - Setup at SS
     - -73.7 ps (5 endpoints), reset into bank 3
     - -67.2 ps (9 endpoints), test-injection nets into bank 3 behind the second round's slew repeaters; reset
       into bank 3 -13.2 ps, into bank 1 -0.5 ps
   * - Setup at TT, FF
     - met
     - met, +39.3 and +49.0 ps
   * - Hold at FF (TT, SS)
     - -15.5 ps (met, met)
     - +2.7 ps (+4.5, +7.7 ps) in func, shift and capture
   * - Port skew at SS (limit 45.45 ps)
     - 56.0 ps, ``single_previous[48]``
     - 40.8 ps at ``double_previous[40]``, 0 of 661 registers over (37.4 ps at TT, 39.0 ps at FF)
   * - Clock slew at TT (limit 60 ps)
     - 70.8 ps, 14 pins
     - 61.8 ps, 4 pins of the issue interface's head entries
   * - Pins over the slew limit at SS (TT, FF)
     - 170
     - 38 (13, 12), worst 0.80 ns at ``eco2_far_buffer_1/A``
   * - Drop VDD, VSS
     - 2.00% at bank 1, 2.03% at bank 2
     - 1.69% at ``rebuffer16182`` west of the collector, 1.52% at ``output2070`` in the channel below it; the
       banks 1.44%
   * - DRC
     - none beyond a stock block's
     - none beyond a stock block's (258 rules); LVS passes
   * - Cells, utilization, SLVT
     - 26,784, 78.93%, 9.8%
     - 27,013, 78.95%, 11.5% (``make own-slvt``: 3,102 of 26,990 cells)

The run reads **SIGNOFF OPEN** (25 checks passed; open: ir, slack, clocks, electrical), 415.4 mW at the workload.
Hold, port skew and DRC pass with the second round's grid, and the reset into the banks gained 60 ps once its wire
was whole again. ``make own-scan-out``, ``own-monitor`` (0.094% and 0.015% at the monitor's pins), ``own-slvt``
and ``own-channels`` pass on this layout.

Flat timing
-----------

``make own-flat-timing`` on the final netlists and sign-off parasitics of all three levels:

.. code-block:: text

   func slow:    setup WNS -141.3 ps, inject_bit1[1] into bank 1 (bank 3 -99.9 ps); hold WNS +4.0 ps, lr_data[294]
   func fast:    setup WNS +49.0 ps; hold WNS -5.2 ps, bank 1's rd_data[469] into the collector
   shift slow:   setup +235.6 ps, hold +7.8 ps        PASS
   shift fast:   setup +555.8 ps, hold +2.7 ps        PASS
   capture slow: setup +235.6 ps, hold +7.8 ps        PASS
   capture fast: setup +555.8 ps, hold +2.7 ps        PASS

Against run lancers_oc-15 the func setup miss fell from -172.1 to -141.3 ps and hold at FF from -15.5 to -5.2 ps;
shift and capture, which failed hold at FF, pass. The check fails.

What the rounds left
--------------------

- Every chain of repeaters that the second round placed was routed longer than the wire it replaced: the reset's
  by about twice, the test-injection nets' by more (251 ps through ``eco2_slew_repeater_52_1``). The incremental
  route gives the new short nets no layer and no path of their own, so the next step is to route such chains
  with guides drawn along the planned points on M5 to M7, or to keep the single wire and size its driver.
- The clock leaf of the issue interface's head entries needs one size more than the plan's 75 ps bound at SS gave.
- The drop at the end of the rows west of the collector and among the dispatch output buffers needs grid changes
  that leave the pin corridors and the dispatch wires' tracks free.
