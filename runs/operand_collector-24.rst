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
     - DRT-1231 at ``value[135]/SE``; second attempt without the 253 SE nets' wires, 0 violations
     - setup +4.8 ps SS, hold +4.0 ps FF, 2 pins over 320 ps

The chain then wrote the final GDS and the views, one corner a session:

.. code-block:: text

   cells 31474 (5343.2 um2), macros 0 (0.0 um2), taps 31.4 um2
   core 173.61 x 57.78 um, utilization 53.58%
   threshold voltages: LVT 12409, RVT 18709, SLVT 356 (1.1%)

These equal operand_collector-23's cells, area and utilization. The base route, the first round and the bank's
build ran on the same machine at the same time. The collector's sign-off (``make signoff-operand_collector``) has
not been run on this build.
