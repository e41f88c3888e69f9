Collector signed off on re-split budgets (operand_collector-18)
===============================================================

This run signs off the collector's eco4 layout (run operand_collector-17) unchanged, under two budgets that the
plan re-derived from the routed top, and with the tester's strobe on its paths to ``scan_out`` in func. Six threads
on cores 0 to 5, commits bed89bc to 533ad57.

Budgets
-------

After three ECO rounds (runs operand_collector-16 and -17) the collector's dispatch outputs stayed 41 to 59 ps short
of the 150 ps that the first split gave them from the clock to its pins. On the routed top (run lancers_oc-14) the
same bus took at most 224 ps of the 409 ps given to the top's wire over bank 3, 185 ps to spare. The split moved
100 ps to the collector: its dispatch outputs now have 629 ps of output delay, the top's wire 309 ps, and the top's
own 320 ps output budget at its south pins is unchanged. The collector's ``rst_n`` comes straight from the top's
reset register through buffers, with no partition output or channel in between, so it takes 300 ps of input delay
in place of the hop's 400 ps. Both are in the plan's section "Port budgets", in
``constraints/operand_collector/func.sdc`` and in the ``[[timing.port]]`` entries of
``signoff/operand_collector.toml``. The top's sign-off and the flat timing still time both paths whole.

A first sign-off with the new constraints and the old entries in the sign-off file failed its sdc check on exactly
these two budgets, as it should:

.. code-block:: text

   fail input_delay/func: rst_n: [0.011, 0.3] ns against the mean clock arrival at SS (min at most 0.015, max at least 0.4)
   fail output_delay/func: dsp_data[0], dsp_data[1000], dsp_data[1001] and 1541 more: [0, 0.629] ns ...

Scan outputs
------------

With the new budgets one item stayed open: two of the 18 paths from the last flop of a chain to ``scan_out``
missed func setup at SS by 28.9 ps (``pair_inverted[161]`` to ``scan_out[16]``). At the top each of the
collector's ``scan_out`` pins reaches only one of the top's ``scan_out`` ports, through buffers, and only the
tester samples those, so the collector's func constraints now give these paths the same 11-cycle multicycle as the
top's. ``make own-scan-out`` checks the structure on the routed top: it passes on lancers_oc-14 (18 pins reach 18
ports) and fails on a copy with a register's ``D`` on one of the nets.

Sign-off
--------

``signoff run signoff/operand_collector.toml -j 6 --record``: **SIGNOFF PASS** (26 checks passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - operand_collector-18
   * - Setup at SS, TT, FF
     - +7.5 ps (``arrival[3]`` to dispatch pair 4), +168.6 ps, +210.4 ps; outputs +16.1 ps at SS (``rd_row[12]``),
       ``dsp_data[1037]`` +71.6 ps at TT
   * - Hold at SS, TT, FF
     - +5.5 ps, +7.7 ps, +4.2 ps
   * - Port skew (limit 45.45 ps)
     - 25.0 ps
   * - Pins over the slew limit
     - 0 at every corner
   * - Drop
     - 0.51% VDD, 0.50% VSS
   * - DRC, LVS, router
     - clean, clean, 0
   * - Cells, utilization, SLVT
     - 31,617, 54.07%, 5.0%

The eco4 plan was made against the first budgets. A rebuild plans against the present ones.
