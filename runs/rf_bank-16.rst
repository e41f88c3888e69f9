Bank resize ECO routed in the whole layout (rf_bank-16)
=======================================================

Run rf_bank-15 planned seven larger inverters on the read outputs' paths (``INVx1`` to ``INVx2``, SLVT) of the
routed bank and routed the fourteen changed nets alone, every other net's guides cleared, against wires that the
router could not move. That route kept 57 violations. This run keeps the plan and changes only the route: after
the resized cells are legalized (every other cell locked) and their nets lose their wires, the incremental global
route gives those nets new guides, and one detailed route of the whole layout runs to its own end, with every
other net's guides and wires in place, free to move the neighbours' wires (``flow/common/eco_resize.tcl``, ``make
eco-resize-rf_bank``). Four threads on cores 3 to 6, commit 04c8410. The same-footprint ECO before it (variant
eco) ran again with the pin-shape rule and changed the same 34 cells, with the same figures (-5.0 ps at SS).

.. code-block:: text

   eco plan before: setup at slow -5.0 ps, shortfall under 10 ps -59.7 ps, hold at fast 0.9 ps
   eco plan after: setup at slow 10.0 ps, shortfall under 10 ps 0.0 ps, hold at fast 0.9 ps, 7 cells
   max displacement            0.3 u
   [INFO DRT-0199]   Number of violations = 131.
   [INFO DRT-0199]   Number of violations = 58.
   [INFO DRT-0199]   Number of violations = 58.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:08:22, elapsed time = 00:19:30, memory = 9568.92 (MB), peak = 12401.59 (MB)
   eco: 7 cells resized, 14 nets routed again

The 58 violations of the first passes were M2 and M1 spacing (49 and 7) and one M4 short; the later passes, which
may rip up any net in a violation's region, cleared them. Variant eco2 is now the bank's final variant.

Sign-off
--------

``signoff run signoff/rf_bank.toml`` on the final layout (``make gds-rf_bank abstract-rf_bank
signoff-rf_bank``). The first pass failed only on the pending row of the output setup, which nothing failed any
more; with that row removed the second pass reads:

.. code-block:: text

   SIGNOFF PASS rf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - rf_bank-14 (eco)
     - rf_bank-16 (eco2)
   * - setup at SS, func
     - -4.6 ps (``rd_data[152]``)
     - +5.2 ps (``rd_data[100]``)
   * - setup at TT and FF, func
     -
     - +62.9 ps, +91.9 ps
   * - hold at SS, TT and FF
     - +0.8 ps at FF
     - +13.3 ps, +11.5 ps, +1.0 ps
   * - shift and capture, setup and hold
     -
     - +6.52 ns, +1.0 ps at FF
   * - clock skew, port skew, clock slew
     -
     - 36.8 ps, 21.8 ps, 51.9 ps
   * - drop
     - 0.250% VDD / 0.253% VSS
     - 0.253% (1.77 mV)
   * - cells, utilization, SLVT
     - 19,921, 54.90%, 3.9%
     - 19,921, 54.90%, 3.9%
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - power at the workload
     - 72.23 mW
     - 72.22 mW
