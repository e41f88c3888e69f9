Bank resize ECO on the routed layout (rf_bank-15)
=================================================

The bank's sign-off of run rf_bank-14 was OPEN on two read-data outputs (-4.6 ps at SS, ``rd_data[152]`` and
``rd_data[160]``). On those paths the flop, the inverter behind it and the output buffer are SLVT already, so
the same-footprint ECO (``flow/operand_collector/eco.tcl``, the bank's eco variant) had nothing left to swap:

.. code-block:: text

   rd_data[152]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)   13.8 fF  156 ps slew  110.6 ps
   _13413_/Y (INVx1_ASAP7_75t_SL)                     7.7 fF             69.0 ps
   place1926/Y (BUFx24_ASAP7_75t_SL)                                     48.5 ps
   slack -4.6 ps

This run tried larger cells of the same function on the routed layout, as a stage of its own
(``make eco-resize-rf_bank``, variant eco2): ``flow/common/eco_resize_plan.tcl`` extracts the eco variant's
layout, times it as sign-off does, and tries, nearest the endpoint first, each larger master on the paths under a
10 ps margin, keeping a change only where the summed shortfall falls and hold keeps its floor;
``flow/common/eco_resize.tcl`` swaps the masters, legalizes the changed cells alone (every other cell locked),
routes their nets again and, in later rounds, every net that the detailed router names in a violation. Three
threads on cores 6 to 8.

.. code-block:: text

   eco plan before: setup at slow -5.0 ps, shortfall under 10 ps -59.7 ps, hold at fast 0.9 ps
   eco plan: _13413_ INVx1_ASAP7_75t_SL -> INVx2_ASAP7_75t_SL
   ... (seven inverters in all)
   eco plan after: setup at slow 10.0 ps, shortfall under 10 ps 0.0 ps, hold at fast 0.9 ps, 7 cells

Legalization moved the seven cells 0.3 um at most. The detailed route did not converge:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Violations after each pass (``DRT-0199``)
   * - first, guides from the incremental global route
     - 14
     - 213, 59, 57
   * - second, the nets named in violations, guides from a new global route
     - 11
     - 235, 107, 106
   * - third
     - 12
     - 284, 156, 154
   * - fourth
     - 12
     - stopped in its first pass

Two earlier launches with more passes a round read 213, 59, 57, 57 in their first round.

Each pass runs over the whole die (ten minutes or more on three threads), and each round's new wires met other
wires that it could not move. The run was stopped in its fourth round; the final variant stays eco, and the
output setup row stays pending at -4.6 ps. A full detailed route of the bank with the resized cells, or an
inverter placed at the flop, are the attempts left.
