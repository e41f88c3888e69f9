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
