Bank sign-off
=============

The routed bank of rf_bank-9 (``runs/rf_bank-route.rst``) was signed off in full with
``signoff run signoff/rf_bank.toml -j 4 --out build/signoff_rf_bank`` on four cores, in 18.4 minutes. The
verdict is FAIL: 24 checks passed, four failed, and six had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup worst slack, func at SS
     - -28.5 ps (17 of 8,261 endpoints, -248 ps in all)
   * - Hold worst slack at FF
     - +3.1 ps (+25.1 ps at SS)
   * - Clock latency and port skew at SS
     - 200 ps, 30.6 ps (limit 45.5 ps)
   * - Clock-pin slew at TT
     - 29.4 ps (limit 60 ps)
   * - Utilization
     - 54.7%
   * - Power at TT, workload
     - 71.4 mW, of which the SRAMs 64.5 mW and leakage 1.2 mW
   * - IR drop
     - 0.25% on VSS, 0.25% on VDD (limit 1%)
   * - DRC and router markers
     - 0 and 0 (12,428 markers in rules that stock blocks break too)

The failures, each now a row of ``signoff/pending``:

- ``slack``: the write data to SRAM 1, as at the flow's own final timing. The cause and the stopped margin run
  are in ``runs/rf_bank-route.rst``.
- ``electrical``: 29 to 56 scan-enable pins over the 320 ps slew limit, worst 352 ps at FF. The scan enable's
  buffer tree was repaired on the global routes without a slew margin and grew in detailed routing. A slew
  margin at global route (SLEW_MARGIN) is the fix, and needs another route.
- ``gatesim``: all 22 runs stop at 0 ns on an assertion in the collector unit's RTL, which the bank's bench
  simulates around the bank's netlist. The gate simulation starts registers from random values and from ones,
  and the check is guarded by ``rst_n`` alone.
- ``record``: the run was not made with ``--record``, so ``runs/signoff.csv`` has no row for the bank.

Equivalence, LVS, routing, DRC, clocks, power, drop and the mutants (27 of 30 caught) passed. The bench ran
the bank through the top's bench, all four copies.
