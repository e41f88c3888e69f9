Collector sign-off
==================

The routed collector of operand_collector-7 (``runs/operand_collector-route.rst``) was signed off in full with
``signoff run signoff/operand_collector.toml -j 4 --record --out build/signoff_operand_collector`` on four
cores, in 30.9 minutes. The verdict is FAIL: 22 checks passed, four failed, and eight had nothing to judge.
The run wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup worst slack, func at SS
     - -35.6 ps (31 of 1,613 endpoints, -390 ps in all)
   * - Hold worst slack at FF
     - +5.5 ps
   * - Clock latency and port skew at SS
     - 241 ps, 12.4 ps (limit 45.5 ps)
   * - Clock-pin slew at TT
     - 46.3 ps (limit 60 ps)
   * - Power at TT, workload
     - 14.5 mW, of which leakage 0.03 mW
   * - Utilization
     - 58.6%
   * - IR drop
     - 0.34% (limit 1%)
   * - DRC and router markers
     - 0 and 0

The failures, each now a row of ``signoff/pending``:

- ``slack``: the dispatch outputs from the select registers, which detailed routing slowed by 38 ps against
  the global route, where repair had left them +1.5 ps.
- ``electrical``: 14 to 48 pins over the 320 ps slew limit, among them the outputs of HB4xp67 hold cells,
  which drive their loads slowly. Global route kept no slew margin.
- ``structure``: ``test_mode`` is read by nothing in the collector. Its clock gates take ``scan_en`` alone as
  their test enable, where the bank's take ``scan_en`` or ``test_mode``. This is for the RTL to settle.
- ``gatesim``: every run stops at 0 ns on the bank SRAM wrapper's assertion, which the collector's bench
  simulates as RTL around the collector's netlist, when the registers start from random values or ones.

Equivalence, LVS, routing, DRC, clocks, constraints, power, drop, the bench and the mutants passed.
