Top on the final views of rf_bank-19 and operand_collector-23 (lancers_oc-26)
===============================================================================

The bank's area round (run rf_bank-19) rewrote the bank's timing views, so the top was built again from
synthesis: ``make gds-lancers_oc TOP_VIEWS=final``, twelve threads on cores 3 to 14, on the RTL of commit
d255abc with the flow of run lancers_oc-25 (every M7 track kept, resistance-aware layer assignment).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree, after its repair
     - setup +0.05 ps, hold +10.0 ps at the flow's estimate (45 hold buffers)
   * - global route
     - 0 overflow, 1,072,205 um, 31,706 nets
   * - global route's repair
     - setup -36.6 ps before, +10.2 ps after (55 buffers in, 45 out, 142 cells resized); 3 hold buffers
   * - stage times
     - placement 7 min, clock tree 8 min, global route 29 min

The global route ends at +10.2 ps of setup at SS, where run lancers_oc-25 ended at +0.8 ps on the bank of
rf_bank-18. The base detailed route started from it at once.

Base detailed route
-------------------

At the time of this record the base detailed route had run 20 passes in 2 h 15 min:

.. code-block:: text

   Number of violations = 19872, 6142, 5233, 1984, 1289, 888, 800, 720, 616, 520, 401, 292, 213, 182, 166, 155,
                          152, 538, 326, 249   (passes 0 to 19)

It takes the course of lancers_oc-25's route on the earlier bank views: down to about 150, up at pass 17, down
again. Of pass 15's 155 violations, 151 lie on M3 and 134 are shorts, most of them between a signal and VDD or
VSS, and 102 lie in two 20 um boxes at x 20 to 60 um, y 100 to 120 um. The route goes on; the ECO rounds, sign-off
and flat timing follow it.

The route ran on, past this record, until the session that ran it stopped, without finishing: pass 30 left 74
violations, pass 40 left 5, and from pass 51 one short stayed, between the net of an AO21's pin (``_05700_``) and
the VSS pads of the rails' via stack under an M7 strap at x 44.96 um, y 108.5 um. Pass 53 alone took 1 h 33 min on
it. Of the violations in the router's reports at passes 15, 20 and 30 (138, 142 and 74), 134, 137 and 69 lay within
0.4 um of the via-stack column under an M7 strap; the columns and that margin cover a quarter of the band's width.
The same global route, detailed-routed again with fourteen threads, repeated the first passes' counts exactly
(19,872 and 6,142) and was stopped. Run lancers_oc-27 keeps the cells off those columns.
