Bank from a clean build (rf_bank-17)
====================================

The first build folder from a checkout with nothing in ``build/``: a clean clone of commit 33d7384, built by make
alone (``make signoff-rf_bank`` on cores 0 to 5, six threads, then ``make abstract-rf_bank``), and carried on by
make through the later commits up to 21e2114, none of which changed an input of the bank's stages. It asks whether
the committed flow makes the signed-off bank of run rf_bank-16 again.

It does. Synthesis gives the same netlist apart from the source paths in its attributes, and the placed database
(``3_place.odb``) is byte for byte that of the build that made rf_bank-16. The route, both ECO variants and the
sign-off read as before:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 01:54:07, elapsed time = 00:21:02, memory = 9356.46 (MB), peak = 11083.16 (MB)
   eco plan before: setup at slow -5.0 ps, shortfall under 10 ps -59.7 ps, hold at fast 0.9 ps
   eco plan after: setup at slow 10.0 ps, shortfall under 10 ps 0.0 ps, hold at fast 0.9 ps, 7 cells
   SIGNOFF PASS rf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - rf_bank-16 (first build)
     - rf_bank-17 (clean build)
   * - cells, utilization, SLVT
     - 19,921, 54.90%, 3.9%
     - 19,921, 54.90%, 3.9%
   * - setup at SS, TT, FF (func)
     - +5.2, +62.9, +91.9 ps
     - +5.2, +62.9, +91.9 ps
   * - hold at SS, TT, FF (func)
     - +13.3, +11.5, +1.0 ps
     - +13.3, +11.5, +1.0 ps
   * - drop, power
     - 0.25%, 72.2 mW
     - 0.25%, 72.2 mW
   * - abstract (``rf_bank.lef``)
     - as written then
     - the same file

A second sign-off with the release bars (``signoff run signoff/rf_bank.toml --release``, into a folder of its own)
also read SIGNOFF PASS with 27 checks. It was a trial of the bars on this commit, not the release.

The views were written by the new ``flow/common/views.tcl``: 2,352 checks tabled over input edges of 0 to 320 ps,
588 data inputs limited to 320 ps, and 564 output arcs moved to their early arrival at TT (by up to 49.8 ps) and FF
(by up to 39.8 ps).
