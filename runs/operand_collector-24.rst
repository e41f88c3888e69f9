Collector built again from an empty build folder on a new machine (operand_collector-24)
=========================================================================================

The build folder was empty again, on a new machine. ``make PARTITION_CPUS=6-11 PARTITION_THREADS=6
abstract-operand_collector`` built the collector from synthesis on commit bad4b44's flow (RTL of commit d255abc),
beside the bank's rebuild (rf_bank-21). Each round's figures below are its check session's, and each equals
operand_collector-22's and -23's:

.. list-table::
   :header-rows: 1

   * - Round
     - Route
     - Check session
   * - eco3 (second timing round)
     - DRT-1231 at ``value[48]/SE``, then at ``pair_inverted[63]/D``; the third attempt, without the wires of 7,509
       nets on SE and D pins, 0 violations
     - setup -38.9 ps SS, hold +3.6 ps FF, 32 pins over 320 ps
   * - eco4 (planned at +12.5 ps)
     - DRT-1231 at ``value[145]/SE``; second attempt without the 253 SE nets' wires, 0 violations
     - setup -7.1 ps SS, hold +4.0 ps FF, 3 pins over 320 ps
   * - eco5 (area round)
     - DRT-1231 at ``value[145]/SE``; second attempt, 0 violations
     - setup -5.0 ps SS, hold +4.0 ps FF, 3 pins over 320 ps
   * - eco6 (third timing round, final; planned at +12.2 ps)
     - DRT-1231 at ``value[135]/SE``; the second attempt was routing when this record was written
     - not yet run

The base route, the first round and the bank's build ran on the same machine at the same time. The chain's
remaining steps (eco6's route and check, the final report, GDS and views) and the collector's sign-off have not
run; make resumes the chain at the step that was cut off.
