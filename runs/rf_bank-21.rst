Bank built again from an empty build folder on a new machine (rf_bank-21)
=========================================================================

The build folder was empty again, on a new machine. ``make PARTITION_CPUS=0-5 PARTITION_THREADS=6
abstract-rf_bank`` built the bank from synthesis through its final round (eco3) and wrote its views, one corner a
session, on commit bad4b44's flow (RTL of commit d255abc). The first attempt stopped at the finishing step
because ``xvfb-run`` was not installed; after ``apt-get install xvfb`` (which ``.ci/run`` also installs) make went
on from that step.

.. code-block:: text

   eco: 0 violations after detailed routing
   cells 20186 (3204.0 um2), macros 9 (6320.2 um2), taps 28.9 um2
   core 188.89 x 92.61 um, utilization 54.61%
   threshold voltages: LVT 7265, RVT 11808, SLVT 1113 (5.5%)
   setup at slow: worst slack 9.4 ps, TNS 0.0 ps; hold at fast: worst slack 3.5 ps

Sign-off: ``make PARTITION_CPUS=0-2 PARTITION_THREADS=3 signoff-rf_bank`` (``signoff run signoff/rf_bank.toml -j 3``):

.. code-block:: text

   SIGNOFF PASS rf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   setup_slack_ns=0.009864 hold_slack_ns=0.00353 cell_area_um2=3204 wire_length_um=2.7277e+05 power_mw=72.198

The ``record`` check passed (0 figures missing from ``runs/signoff.csv``), so ``runs/signoff.csv`` is unchanged.
These figures equal rf_bank-20's and rf_bank-19's.
