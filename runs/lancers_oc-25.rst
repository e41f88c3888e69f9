Top on the final views: global route with resistance-aware layers (lancers_oc-25)
=================================================================================

The top's own build (``make gds-lancers_oc TOP_VIEWS=final``, twelve threads on cores 3 to 14) on the RTL of
commit d255abc, with the views of the bank of run rf_bank-18 and of the collector of run operand_collector-23.
Synthesis, floorplan, placement and the clock tree ran through (after the tree's repair: setup -1.93 ps, hold
+5.07 ps).

The first global route stage met every layer's capacity, but its timing fell far short:

.. code-block:: text

   repair_timing on the global route:  WNS -337.897 ps before, -309.223 ps after (u_writer.wr_data[575] D)
   worst path: u_staging_buffer.g_sram[1].u_sram/rdata_out[57] -> _28326_/A1   wire 1139.6 ps at SS, 98.8 fF

The net ``staging_read_data[121]`` runs from staging SRAM 1 (x 50 um) to the east write-bus copy (x 400 um) and
to the west copy, driven by the SRAM's output with no buffer between. Its guides lay 164 um on M2, 93 on M3 and
163 on M4. In the trial of run lancers_oc-24 the same net, between the same places, had 218 um on M6 and read
-36.0 ps after repair. Layer assignment follows congestion only, so the result depends on which layers a route
leaves free. The stage was stopped after the first passes of its detailed route.

``flow/lancers_oc/route.mk`` now sets ``ENABLE_RESISTANCE_AWARE = 1``, which gives the global route
``-resistance_aware``: timing-critical nets take low-resistance layers. The stage repeated from the clock tree
(the tree's result equal to the figure above):

.. list-table::
   :header-rows: 1

   * - Figure
     - layers by congestion
     - resistance-aware
   * - setup at SS before repair
     - -337.9 ps, 174 endpoints
     - -92.3 ps, 121 endpoints
   * - setup at SS after repair
     - -309.2 ps
     - +0.8 ps (``u_bank3/inject_arm``)
   * - hold after repair
     - met (414 hold buffers)
     - met (43 hold buffers)
   * - overflow
     - 0
     - 0

The detailed route of this database was started at once as the stage's next step. It is not finished at the
time of this record, so the top's routed timing, ECO rounds, sign-off and flat timing are open.

Base detailed route
-------------------

The first route session was ended by the end of its working session at pass 17. It was started again from the
saved ``5_1_grt.odb`` (``make gds-lancers_oc TOP_VIEWS=final``, cores 3 to 14, twelve threads) and took the same
course:

.. code-block:: text

   Number of violations = 20868, 6018, 5179, 1807, 1205, 817, 657, 522, 424, 358, 286, 217, 153, 147, 134, 127,
                          116, 408, 155, 133   (passes 0 to 19, 1 h 45 min)

It was stopped after pass 19, because the bank's area round (run rf_bank-19) rewrote the bank's views, which
are inputs of every stage of the top. The top was laid out again on them (run lancers_oc-26).
