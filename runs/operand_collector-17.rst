Collector second placed and routed ECO (operand_collector-17)
============================================================

This run plans and routes a second round of timing changes on the collector's eco3 route (run
operand_collector-16) as flow variant eco4. Five threads on cores 0 to 4, commits 8cb991d to a76bf2a. The route
is clean, and extracted it closes the slew misses and most of the reset's setup misses, but the dispatch outputs
came out slower than eco3's on the worst of them. The full sign-off on eco4 ended SIGNOFF FAIL on a pending
row that nothing fails any more, with slack open, and eco3 stayed the final variant until the budgets were
re-split (run operand_collector-18).

Plan
----

``flow/operand_collector/eco_timing_round2.tcl`` extracts the eco3 layout as sign-off does and times it with
``constraints/operand_collector/func.sdc`` and 10 ps of setup margin. Three faults of the eco3 plan are fixed:

- Every net whose pins change is timed on a tree over its pins, with the resistance and capacitance per micron
  of its own extracted wire, measured before the change. The driver's side of a split net counts as changed, so
  the wire from the original driver to a new buffer is in the estimate. A new net takes the values of the net
  it was split from.
- A cell on a net longer than 20 um keeps its size, since the route lengthened the nets of eco3's larger
  drivers.
- The longest wire and the slowest stage of each path under the margin are split in up to three rounds, and
  a far-load buffer may take its input from the net before one or two buffers, so that far loads skip the
  last stages of a buffer chain.

The plan resizes 14 cells on short nets, adds 21 far-load buffers and 9 hold delay cells, and leaves the
control flops on their clock (-1.0 ps from the mean). A BUFx12f at (54.6, 42.4) um splits the reset's 118 um
wire from ``input2100`` to ``place9621``, and a BUFx12f beside dispatch pair 4 takes nine of its reset loads
from ``place9590``'s net, past ``place9581`` and ``eco_far_buffer_9``. Six dispatch outputs get a repeater at 81
to 84 um and another at 43 to 52 um of their 94 um run along the south edge, most of the latter fed from the
register's own output and not from its buffer:

.. code-block:: text

   eco before:  setup at slow -41.9 ps (109 endpoints under 10 ps), hold at fast 2.2 ps (0 endpoints under 0),
                11 pins over 320 ps, controls slow -1.0 ps from the mean 341.4 ps, utilization 54.027%
   eco planned: setup at slow -13.9 ps (7 endpoints under 10 ps), hold at fast 4.0 ps (0 endpoints under 0),
                0 pins over 320 ps, controls slow -1.0 ps from the mean 341.4 ps, utilization 54.079%

The plan left the outputs 9.7 to 13.9 ps short of 0 on the extracted wires of their corridor. No further split
gained setup there.

Route
-----

``flow/operand_collector/eco_route.tcl`` applies the plan to the eco3 route, legalizes the changed cells alone,
removes the wires of 90 nets and routes the whole layout in detail with every other net's guides and wires
kept. The first attempt stopped before detailed routing, because six eco3 far-load buffers had lost every load
to the new repeaters and their empty nets got no guides:

.. code-block:: text

   Error: eco_route.tcl, 135 eco: eco_far_buffer_8_net has no guides

The route script now removes such a buffer with its net. The second attempt ended clean in 46 minutes of
detailed routing (peak 15.9 GB):

.. code-block:: text

   eco: eco_far_buffer_8 lost every load and goes with eco_far_buffer_8_net
   Number of violations = 1063, 133, 111, 16, 15, 5, 5, 1, 1, 0
   eco after: setup at slow -60.0 ps (103 endpoints under 10 ps), hold at fast 3.9 ps (0 endpoints under 0),
              0 pins over 320 ps, controls slow -1.0 ps from the mean 341.0 ps, utilization 54.067%

Results
-------

The figures for eco4 come from the check session that extracts the routed layout as sign-off does. In run
operand_collector-16 that session read -41.9 ps where sign-off read -40.9 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco3 (extracted)
     - eco4 (extracted)
   * - Setup at SS, reset into the dispatch register
     - -39.7 ps, 47 endpoints
     - -16.1 ps, 36 endpoints
   * - Setup at SS, dispatch outputs
     - -41.9 ps, 8 endpoints
     - -60.0 ps (``dsp_data[1037]``), then -29.8 ps, 9 endpoints
   * - Setup TNS at SS
     - -726 ps, 55 endpoints
     - -427 ps, 45 endpoints
   * - Hold at FF
     - +2.2 ps
     - +3.9 ps
   * - Pins over 320 ps at SS or FF
     - 11
     - 0
   * - Control flops from the mean at SS
     - -1.0 ps
     - -1.0 ps
   * - Router violations
     - 0
     - 0
   * - Cells, utilization
     - 31,593, 54.03%
     - 31,617, 54.07%

``dsp_data[1035]`` moved from -41.9 to -24.6 ps, but ``dsp_data[1037]`` fell to -60.0 ps. The reset's
remaining misses are loads that stayed on ``eco_far_buffer_9`` (BUFx4f, 49.5 ps) behind
``place9581``, and the trunk's new halves came out at 36.4 and 29.1 ps of wire. The dispatch outputs got worse
because the new wires along the south edge came out at about twice the capacitance of the plan. The wire from
``eco_far_buffer_32`` to ``eco_far_buffer_22`` (37 um) reads 20.8 fF and 65.0 ps where the plan had 8.7 fF, since
the eight new nets share the corridor of the dispatch output wires and were routed partly on M2 and M3. The
plan had given these nets the default 0.31 fF a micron, as the register's own output net was too short to
measure.

Sign-off
--------

With eco4 copied to the final database (``make operand_collector_FINAL_VARIANT=eco4 gds-operand_collector``),
the full sign-off (``signoff run signoff/operand_collector.toml -j 5``, 34 minutes) ended SIGNOFF FAIL, 24
passed. Electrical failed only on its pending row, since no pin is over the slew limit any more. Slack stayed
open:

.. code-block:: text

   fail output_setup/func/SS: -0.059072 ns (at least 0), u_dispatch.g_pair[0].pair_inverted[141]$_DFF_P_/QN to dsp_data[1037]; 9 of 1615 endpoints miss, by 0.2096 ns in all
   fail setup/func/SS: -0.017066 ns (at least 0), rst_n to u_dispatch.g_pair[4].pair_inverted[69]$_DFF_P_/D; 40 of 14184 endpoints miss, by 0.2448 ns in all
   fail output_setup/func/TT: -0.028384 ns (at least 0), u_dispatch.g_pair[0].pair_inverted[141]$_DFF_P_/QN to dsp_data[1037]; 1 of 1615 endpoints miss
   fail output_setup/func/FF: -0.011988 ns (at least 0), u_dispatch.g_pair[0].pair_inverted[141]$_DFF_P_/QN to dsp_data[1037]; 1 of 1615 endpoints miss

.. list-table::
   :header-rows: 1

   * - Figure
     - eco3 (sign-off of operand_collector-16)
     - eco4 (sign-off)
   * - Setup at SS
     - -40.9 ps (``dsp_data[1035]``), registers -40.6 ps, 59 endpoints
     - -59.1 ps (``dsp_data[1037]``), registers -17.1 ps, 49 endpoints
   * - Setup at TT, FF
     - -13.9 ps on 5 outputs, met
     - -28.4 ps on 1 output, -12.0 ps on 1 output
   * - Hold
     - +0.6 ps
     - +4.2 ps
   * - Pins over the slew limit
     - 2 at SS, 10 at FF
     - 0
   * - Port skew (limit 45.45 ps)
     - 25.1 ps
     - 25.0 ps
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - Cells, utilization, SLVT, drop
     - 31,593, 54.03%, 4.9%, 0.51%
     - 31,617, 54.07%, 5.0%, 0.51%

eco3 stays the final variant for its better worst slack and its met FF corner, and the final database, GDS and
views are eco3's again. The sign-off folder ``build/signoff_operand_collector`` holds this run on eco4. eco4 has
fewer misses and no slew pin, and its one bad output, ``dsp_data[1037]``, is a route detour that a next round
would reroute first. A next round needs a wire estimate for the south-edge corridor from its crowded routes,
not from the platform's default, and the remaining reset loads of ``eco_far_buffer_9``.
