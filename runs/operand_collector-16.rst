Collector placed and routed ECO (operand_collector-16)
======================================================

This run places and routes timing changes on the collector's first ECO (flow variant eco, rerun first with the
pin-shape rule, which left setup at SS at -51.5 ps and no open net) as flow variant eco3, whose fill stage the
flow's final report and GDS steps finish. Four threads on cores 0 to 3, commits e75a842 to 4eb04f6.

The plan (``flow/operand_collector/eco_timing.tcl``) extracts the eco layout as sign-off does and times it with
``constraints/operand_collector/func.sdc``. It resizes 139 cells (11 NAND2x1 to NAND2x2 on the reset paths into
the dispatch register, larger drivers on the select and reset trees, 96 input delay cells one step slower for
hold on ``rd_data``), and adds 14 buffers for far loads, 21 delay cells for hold, and a chain of three buffers from
``delaynet_4_clk`` that takes the eight dispatch control flops off their distant leaf:

.. code-block:: text

   eco before:  setup at slow -51.5 ps (57 endpoints under 8 ps), hold at fast -3.2 ps, 80 pins over 320 ps,
                controls slow +62.1 ps from the mean 340.5 ps, fast +46.7 ps from the mean 208.8 ps
   eco planned: setup at slow 7.4 ps, hold at fast 4.0 ps, 0 pins over 320 ps, controls slow -16.3 ps

``flow/operand_collector/eco_route.tcl`` legalizes the changed cells alone, removes the wires of 339 nets, routes
them with the incremental global route, and routes the whole layout in detail with the guides and wires of every
other net kept. The first attempt stopped in its third pass on a net that the ECO did not touch:

.. code-block:: text

   [ERROR DRT-1231] Pin u_dispatch.g_pair\[1\].pair_inverted\[154\]$_DFF_P_/SI does not have access point

With that net's wires removed as well, the route ended clean in 44 minutes (peak 15.0 GB):

.. code-block:: text

   Number of violations = 2809, 252, 170, 7, 4, 4, 1, 0

.. list-table::
   :header-rows: 1

   * - Figure
     - eco (sign-off of operand_collector-15)
     - eco3 (sign-off)
   * - Setup at SS
     - -51.3 ps
     - -40.9 ps (``dsp_data[1035]``); registers -40.6 ps, 51 endpoints
   * - Setup at TT
     - -8.4 ps
     - -13.9 ps on 5 outputs
   * - Hold
     - -3.6 ps at FF
     - +0.6 ps at SS, +2.2 ps at FF
   * - Port skew (limit 45.45 ps)
     - 62.1 ps
     - 25.1 ps
   * - Pins over the slew limit
     - 76 at SS
     - 2 at SS, 10 at FF
   * - Router violations, DRC
     - 1 open net
     - 0, 0
   * - Cells, utilization, drop
     - 31,555, 53.95%
     - 31,593, 54.03%, 0.51%

The first sign-off of the variant (``signoff run signoff/operand_collector.toml -j 4``) ended SIGNOFF FAIL:
routing, LVS, parasitics and clocks failed only on their pending rows, which nothing failed any more, and slack
and electrical stayed open. The plan's estimate of the new wires was optimistic: it left out the wire from the
original driver to each new buffer, so it chose BUFx4f repeaters that made ``dsp_data[1035]`` (-17.5 to -41.9
ps) and ``dsp_data[14]`` worse, and the long nets of resized drivers came back slower from their new routes (the
wire from ``_33138_`` to ``pair_inverted[135]`` from 25 to 96 ps), so 55 endpoints miss setup against 35 before.
The variant was kept as the final one for the closed port skew, hold and open net and the better worst slack.
The insertion delay in the collector's slow view moved from 361.5 to 356.1 ps.
