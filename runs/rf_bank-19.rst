Bank area round on the scan chains' delay cells (rf_bank-19)
=============================================================

The bank of run rf_bank-18 routed at 55.20% against its band of 53% within 2 points. Its earlier area plans
stepped buffers down and were refused on timing. This run read where the cell area sits instead: of the layout's
2,852 delay cells (all HB4xp67, 291.1 um2, 9% of the cell area), 2,450 drive a flop's SI pin, one each, and
none of them lies on a functional path. The flow's hold repair times the shift paths too (the test controls stay
free) and had put the largest delay cell before every scan input whose flop-to-flop path missed its hold margin.

``make eco-hold-area-rf_bank``, variant eco3 on eco2's routed database, cores 0 to 2, three threads. The plan
(``flow/rf_bank/eco_hold_area.tcl``) times the extracted layout with the test controls free and gives each delay
cell that leads from a flop to one SI pin alone the smallest delay cell that keeps that pin's hold slack at the
flow's margin (10 ps) at the slow and the fast corner:

.. code-block:: text

   eco hold area before: setup at slow 10.3 ps, hold at slow 13.0 ps, at fast 3.6 ps
   eco hold area: 2434 delay cells lead from a flop to one SI pin alone, 418 others left alone
   eco hold area planned: 2429 cells smaller, 5 kept; setup at slow 10.3 ps, hold at slow 13.0 ps, at fast 3.6 ps (102.9 um2 less)
   eco hold area: 2219 take HB1xp67
   eco hold area: 193 take HB2xp67
   eco hold area: 17 take HB3xp67

The route session (``flow/common/eco_resize.tcl``) legalized the resized cells alone and routed the 4,858 nets on
their pins again within the whole layout's detailed route: 1,513, 117, 93, 1, 1 and 0 violations, in one attempt.

The views written from this layout (one corner a session) have the same LEF as rf_bank-18's, byte for byte; their
timing differs by the rerouted nets' coupling (rf_bank-18's figure first: the clock pin's capacitance 13.1164
and 13.1127 fF at SS, the view session's worst setup 10.43 and 9.94 ps at SS, its hold 3.19 and 3.24 ps at FF,
and 4,728 of the SS view's lines differ). The top was therefore laid out again on them (run lancers_oc-26).

Sign-off
--------

``make signoff-rf_bank`` (``signoff run signoff/rf_bank.toml``) failed only ``record``, since the cell area
(3,204.0 um2) lies 102.9 um2 under rf_bank-18's recorded 3,306.9 um2, which is this round's purpose. A second run
with ``--record`` wrote this run's figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rf_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - rf_bank-18
     - rf_bank-19
   * - setup at SS, TT, FF (func)
     - +9.9, +52.6, +69.2 ps
     - +9.9, +52.6, +69.1 ps
   * - hold at SS, TT, FF (func and shift)
     - +13.3, +12.4, +3.6 ps
     - +12.9, +12.7, +3.5 ps
   * - cells, cell area
     - 20,186, 3,306.9 um2
     - 20,186, 3,204.0 um2
   * - delay cells
     - 2,852 HB4xp67
     - 423 HB4xp67, 17 HB3xp67, 193 HB2xp67, 2,219 HB1xp67
   * - utilization (``make own-utilization``), SLVT share (``make own-slvt``)
     - **55.20%**, 5.5%
     - 54.61%, 5.5%
   * - clock slew at TT, port skew at SS
     -
     - 57.0 ps, 21.5 ps
   * - drop, power at TT
     - 0.25%, 72.2 mW
     - 0.25%, 72.2 mW
   * - wire length, router violations, DRC
     - 273,059 um, 0, 0
     - 272,767 um, 0, 0
   * - mutants, all and control
     - 93% and 95%
     - 93% and 95%

The utilization is inside its band, so the row ``own-utilization`` leaves ``signoff/pending``, which is empty.
Not run here: flat timing, which needs the top.
