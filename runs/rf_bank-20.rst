Bank built again from an empty build folder (rf_bank-20)
========================================================

The build folder of this machine was empty. ``make PARTITION_CPUS=0-5 PARTITION_THREADS=6 abstract-rf_bank`` built
the bank from synthesis through its final round (eco3) and wrote its views, one corner a session, on commit
869f4a3's flow (RTL of commit d255abc). The eco3 plan and route ran at six threads, where rf_bank-19's had run at
three.

.. code-block:: text

   eco: 0 violations after detailed routing
   eco: 2429 cells resized, 4858 nets routed again
   cells 20186 (3204.0 um2), macros 9 (6320.2 um2), taps 28.9 um2
   core 188.89 x 92.61 um, utilization 54.61%
   threshold voltages: LVT 7265, RVT 11808, SLVT 1113 (5.5%)
   setup at slow: worst slack 9.4 ps, TNS 0.0 ps; hold at fast: worst slack 3.5 ps

The eco3 route's first pass read 1,513 violations, as rf_bank-19's did, and the cell count, cell area,
utilization and number of resized delay cells equal rf_bank-19's.

Sign-off: ``make PARTITION_CPUS=0-2 PARTITION_THREADS=3 signoff-rf_bank`` (``signoff run signoff/rf_bank.toml -j 3``):

.. code-block:: text

   SIGNOFF PASS rf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   setup_slack_ns=0.009864 hold_slack_ns=0.00353 cell_area_um2=3204 wire_length_um=2.7277e+05 power_mw=72.198

The ``record`` check passed against rf_bank-19's recorded figures, so ``runs/signoff.csv`` is unchanged.
