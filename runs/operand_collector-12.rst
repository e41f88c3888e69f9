Collector timing ECO (operand_collector-12)
===========================================

The routed collector of operand_collector-11 missed sign-off on 9.6 ps of dispatch setup at SS, on rst_n hold in
the shift and capture modes (1.7 ps at FF), and on 7 to 12 pins over the 320 ps slew limit. The ECO stage
(``flow/operand_collector/eco.tcl``) works on that routed database and is run by ``make gds-operand_collector``
after the finish. Its result is the fill stage of the flow variant ``eco``, which the flow's final report and GDS
steps finish into ``build/operand_collector/final.odb`` and ``final.gds``.

What the ECO does
-----------------

The stage extracts the routed layout with the platform's via resistances, as sign-off does, and times it in the
functional mode at the slow and fast corners. Each change is a cell of the same footprint, so no wire moves:

* setup: along every path under an 8 ps margin, the SLVT twin of each cell, kept only if the summed shortfall
  under the margin falls and hold keeps its margin
* slew: for each net over 95% of the limit, the SLVT twin of its driver, or a buffer of the same width
* reset hold for the test modes: in shift and capture the tester drives ``rst_n`` from 0 ps where the
  functional mode has 15 ps, so each ``rst_n`` endpoint under 15 ps plus the 5 ps hold margin gets the RVT twin
  of the gate before it

The changes are written into a fresh copy of the routed database. The first version wrote the session's own
database, whose wires extraction had rewritten, and the GDS streamed from it lost three M2 segments
(``gds/wires`` failed in sign-off), so that run was stopped.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - Dispatch output buffers, ``BUFx2_L`` to ``BUFx2_SL``
     - 19
   * - Dispatch buffer ``place6581``, ``BUFx3_L`` to ``BUFx3_SL``
     - 1
   * - Read data port buffers ``input154`` (``HB2xp67_R`` to ``HB2xp67_SL``) and ``input2008`` (``BUFx2_L`` to
       ``BUFx2_SL``)
     - 2
   * - Reset gates before ``g_unit[0].u_unit.read_id[0,1,3,4]``, ``AND3x1_L`` to ``AND3x1_R``
     - 4

::

   eco before: setup at slow -9.5 ps, hold at fast 1.8 ps, 19 pins over the slew limit, utilization 53.947%
   eco setup round 1: setup at slow -1.5 ps, hold at fast 1.8 ps, 19 pins over the slew limit, utilization 53.947%
   eco: reset hold at g_unit[0].u_unit.read_id[0]$_SDFF_PN0_/D 3.3 ps for the test modes, setup 65.7 ps
   eco after: setup at slow -1.5 ps, hold at fast 1.8 ps, 36 pins over the slew limit, utilization 53.947%

The slew count after the slew step is against 304 ps, the limit less its margin. The nets that miss the limit
are left: the scan flop ``g_bank[0].u_port.arrival[3]`` (SDFHx4, no stronger twin) into 23 loads, and the select
buffers ``place7426`` and ``place7356`` (BUFx10) into 35 and 42 dispatch multiplexers, whose SLVT twins did not
bring them under. The worst dispatch path, from ``u_dispatch.select[0]`` to ``dsp_data[497]``, was SLVT along
its whole length already.

Stronger cells that need room
-----------------------------

A first version also upsized buffers, buffered the far loads of the three slew nets and inserted delay cells
before the reset endpoints. It reached +8.1 ps of setup, one pin over 304 ps and 53.957% utilization, with 20
cells placed again (``detailed_placement`` with the other cells locked) and 37 nets whose wires were removed.
``global_route -start_incremental`` in a session that had not routed gave guides to every net (336,449 guides for
26,455 nets), so ``detailed_route`` routed them all over the existing wires:

::

   Completing 30% with 793948 violations.
   Completing 70% with 1232637 violations.

It was stopped there. Such an ECO needs the guides of the flow's own global route (``route.guide``) read back,
or only the changed nets given to the router.

Sign-off
--------

``signoff run signoff/operand_collector.toml -j 3 --record --out build/signoff_operand_collector_eco`` on the
ECO's layout:

::

   fail output_setup/func/SS: -0.001549 ns (at least 0), u_dispatch.select[0]$_SDFF_PN0_/QN to dsp_data[497]; 1 of 1613 endpoints miss
   fail pending/hold/shift/FF: nothing fails under the pending row operand_collector:slack:hold/shift/FF: remove the row
   fail slew/func/SS: 5 pins over; worst place7843/A 0.348 ns (at most 0.32)
   fail slew/func/FF: 12 pins over; worst _26149_/B2 0.328 ns (at most 0.32)
   PASS  lvs          7 of 7 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - operand_collector-11
     - operand_collector-12
   * - Setup at SS (func)
     - -9.6 ps, 12 endpoints
     - -1.5 ps, 1 endpoint
   * - Hold at FF (func, shift, capture)
     - +1.5, -1.7, -1.7 ps
     - +1.5, +1.5, +1.5 ps
   * - Pins over the slew limit (SS, FF)
     - 7, 12
     - 5, 12
   * - Utilization
     - 53.95%
     - 53.95%
   * - SLVT share
     - 1.1%
     - 1.2%
   * - Static drop
     - 0.44%
     - 0.44%

The two hold rows of the pending list are removed, and the setup and slew rows carry the new figures. The run
read the pending list before those edits, so its verdict counts the two stale rows as failures.

The abstract is unchanged: ``make abstract-operand_collector`` wrote a LEF identical to the one that the top is
routed on.
