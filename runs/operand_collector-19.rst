Collector area ECO into its utilization band (operand_collector-19)
===================================================================

This run takes the collector's signed-off eco4 layout (runs operand_collector-17 and -18), 0.07 points over its
utilization band at 54.07% against 52% within 2 points, back into the band without losing slack, and signs the
result off. It adds one flow variant, ``eco5`` (``make eco5-plan-operand_collector``, then the variant's route,
check and GDS rules in ``mk/partitions.mk``), which is the collector's final variant. Six threads on cores 0 to 5.

Plan
----

``flow/operand_collector/eco_area.tcl`` extracts the routed eco4 layout, times it in func at the slow and fast
corners on the committed constraints, and steps large data buffers (BUFx6f to BUFx24) down one drive of their own
threshold voltage where the output keeps 120 ps of setup at SS and 15 ps of hold at FF. Clock buffers, the tree's
dummy loads, untimed nets (the scan enable's tree in func) and the buffers on a port's net keep their cells, so the
views' boundary arcs do not move. After swapping all candidates it gives back each swap whose output lost half of
either margin or drives an edge over 200 ps, and it refuses a plan that loses worst slack or adds a slew or
capacitance violator. A first what-if in a sign-off session, without the untimed-net rule, took 351 buffers and
put 171 pins of the scan enable's tree over the slew limit; the rule keeps those buffers out. With both margins
set to nothing (``make eco5-plan-bad-operand_collector``) the plan takes every candidate, and the session refuses
it as it must: ``eco area: the plan loses timing (7.458... 3.910... 0 before, 0.016... 3.910... 65 after)``. A
second plan session from the committed scripts wrote the same 193 lines.

.. code-block:: text

   eco area before: setup at slow 7.5 ps, hold at fast 3.9 ps, 0 slew or capacitance violators, utilization 54.067%
   eco area: 207 buffers can step down
   eco area: 193 buffers keep the smaller cell
   eco area planned: setup at slow 7.5 ps, hold at fast 3.9 ps, 0 slew or capacitance violators, utilization 53.937%

Route
-----

The smaller cells keep their origins, so ``eco_route.tcl`` only takes the wires of their 364 nets off and routes
the layout again in detail: ``eco: 0 violations after detailed routing``. The check session read:

.. code-block:: text

   eco after: setup at slow 8.0 ps (1 endpoints under 10 ps), hold at fast 4.2 ps (0 endpoints under 0),
   0 pins over 320 ps, ..., utilization 53.937%

The abstract written from the new layout is the same as eco4's, so the top's layout needs no change for it; the
three timing views were written again, one corner a session.

Sign-off
--------

``signoff run signoff/operand_collector.toml -j 6 --record``: **SIGNOFF PASS** (26 checks passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - operand_collector-18 (eco4)
     - operand_collector-19 (eco5)
   * - Setup at SS, TT, FF (func)
     - +7.5, +168.6, +210.4 ps
     - +8.0, +172.9, +215.1 ps
   * - Hold at SS, TT, FF (func, shift and capture alike)
     - +5.5, +7.7, +4.2 ps
     - +7.9, +7.4, +4.2 ps
   * - Shift and capture setup at SS
     - met
     - +6,470.7 ps
   * - Port skew, clock slew
     - 25.0 ps, met
     - 25.0 ps (limit 45.45), 51.9 ps at TT (limit 60)
   * - Pins over the slew or capacitance limit
     - 0
     - 0 (worst 318.6 ps at SS, ``_33009_/A2``)
   * - Drop
     - 0.51% VDD, 0.50% VSS
     - 0.51% VDD, 0.53% VSS
   * - DRC, LVS, router
     - clean, clean, 0
     - clean, clean, 0
   * - Cells, cell area, utilization, SLVT
     - 31,617, 5,392.2 um², 54.07%, 5.0%
     - 31,617, 5,379.2 um², 53.94%, 5.0%
   * - Power
     - 24.7 mW
     - 24.7 mW

``make own-utilization`` passes on it: ``operand_collector 53.94% of a 173.61 x 57.78 um core, target 52.0% within
2.0 points``. The margin to the band's edge is 0.06 points; the plan stops where its timing rules stop, not at a
chosen utilization.
