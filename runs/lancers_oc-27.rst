Top with its cells kept off the rails' via stacks (lancers_oc-27)
====================================================================

The detailed routes of runs lancers_oc-25 and -26 spent their last passes on M3 shorts between signals and the
pads of the via stacks that join each 0.544 um M7 strap of the top's grid to the rails (pdn.tcl), in the band
west of the monitor where the top's logic stands densest. Each stack column has pads on M3 to M6 at every rail of
its net, 0.54 um apart, so no M3 wire runs along it, and a pin under it or beside it reaches M3 only on the far
side. This run puts a hard placement blockage over each strap outside the macros, 0.162 um (three sites) wider
on each side (``STACK_KEEPOUT_MARGIN``, flow/lancers_oc/stack_keepout.tcl): 502 blockages, 3,816 um2 of rows. A
blockage leaves out the rows where it would meet a fixed end cap or tap, since the placement check counts a cell
under a blockage as out of its row. The placement, clock tree and both routing stages then check that no cell
stands on one (``stack_keepout_check``).

The check was seen to fail: on the placed database of lancers_oc-26 with the blockages added, it named 5,838 cells
on them and stopped (FLW-0922); after a detailed placement of the same database it passed, and the legalizer's own
placement check passed too.

Built from the floorplan on the final views of rf_bank-19 and operand_collector-23, fourteen threads
(``TOP_THREADS``, now the flow's pinned count), on the RTL of commit d255abc.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - the two 20 um boxes at x 20 to 60 um, y 95 to 120 um hold 1,740 and 1,905 cells (49.4% and 50.0% of the
       box, against 2,003 and 1,875 at 55.0% and 53.8% in lancers_oc-26's placed database); the box at x 100 to
       120 um in the same band holds 609 cells where it held 20; setup -106.3 ps after the placement's repair
       (-101.2 ps in lancers_oc-26)
   * - clock tree, after its repair
     - setup -9.4 ps, hold +8.0 ps at the flow's estimate
   * - global route
     - 0 overflow, 1,114,574 um (1,072,205 um in lancers_oc-26), 31,832 nets; M3 at 29.9% of its tracks
   * - global route's repair
     - setup -24.4 ps before and +0.2 ps after at SS; hold -17.4 ps before and +8.2 ps after against its 10 ps margin
   * - stage times
     - floorplan 2 min, placement 6 min, clock tree 3 min, global route 34 min (five to fourteen cores)

Base detailed route
-------------------

Started from this global route at once, fourteen threads; 64 passes in 2 h 22 min (lancers_oc-26's had run 58
passes in more than 7 h and still had its stack short):

.. code-block:: text

   Number of violations = 19676, 5162, 4075, 1200, 684, 427, 313, 275, 237, 203, 199, 94, 94, 24, 23, 23, 14, 13,
                          13, 10, 10, 7, ... 3 at pass 36, 2 at pass 39, 1 from pass 43 to pass 63

No violation is left at the via stacks under the M7 straps. At pass 20 the ten left were four M3 shorts at the
straps' stacks at x 23.8 and 24.6 um and six M6 spacing violations with the supply at x 39 to 43.5 um, y 152 to 161
um, beside the M5-to-M8 stacks of the staging SRAMs' grid; from pass 43 one violation moved between two signals
(``u_writer.wr_data[350]`` and ``net12415``, an M6 short at x 43.2 um, y 154.5 um) and the VSS stack there, and the
route ended with one M6 spacing violation between ``net12415`` and VSS at x 43.36 um, y 153.80 um. The stage wrote
its database with it (the flow's route stage does not stop on violations); the first ECO round's route, which
routes the whole layout again and stops unless it ends with none, is where it must go.

A fresh session that took away the wires of ``net12415`` alone and routed the layout again stopped at once with
DRT-1231 (no access point at ``u_completion_tracker.tag_mask[239]``'s D pin), the router's failure that the ECO
route's later attempts answer by taking away the wires of the listed pins' nets; that step was tried by hand, not
kept in the flow.

First ECO round
---------------

The base layout was finished through fill and GDS (``6_final``) with that one violation in it. The first round's
plan, made on that layout's extracted wires (``flow/lancers_oc/eco_timing.tcl``, 190 changes), read before the
round: setup at SS -101.0 ps with 262 endpoints under the 10 ps margin, hold -4.8 ps (three endpoints under 0),
379 pins over the 320 ps slew limit (the worst on ``dsp_data`` outputs), port skew +53.3 ps. The plan's clock step put each
partition's clock buffer beside it, with arrivals of 195 to 293 ps at the partitions' clock sinks.

Its route stopped once at DRT-1231 on ``u_completion_tracker.tag_mask[239]``'s D pin (attempt 1); attempt 2 took
away the wires of 3,704 nets on sequential cells' D pins and routed the layout in 9 passes (9,620, 950, 696, 216,
102, 85, 7, 7, 0 violations), so the base layout's M6 violation is gone. The check session then read setup at SS
-182.0 ps (90 endpoints under 10 ps), hold -80.9 ps (137 endpoints under 0), 213 pins over 320 ps and port skew
+137.5 ps at ``u_load_return_input.beat_data[7]``, against the plan's own -31.3 ps, +5.0 ps and +85.8 ps.

Two causes, read on the base and the routed layouts with their extracted wires:

- The plan's clock step moved the branch buffer ``wire18235`` (BUFx16f) 32 um west toward its eleven leaf
  buffers, for a modelled gain of 11 ps of port skew (+96.8 to +85.8 ps). That model, the star estimate put on the
  moved cell's nets, already read +96.8 ps at the buffer's own place, where the extracted wires gave +53.3 ps.
  Routed, the buffer's input net came out three times as long and its output net twice as long as before; its
  delay rose from 37.1 to 77.6 ps and the leaf ``clkbuf_leaf_119_clk_regs`` from 94.8 to 155.4 ps (input wire
  included, SS), so the load-return registers' clock came 99 ps later at SS. Their hold from the ``lr_data``
  ports then failed (-80.9 ps at FF on ``lr_data[30]``).
- The plan took the hold buffer ``hold18750`` off ``lr_data[89]`` and gave ``input612`` an HB3xp67 in place of
  its BUFx2 for the hold that was left. Routed again among the 3,704 nets of attempt 2, its 21 um net to
  ``beat_data[89]`` carried 24.4 fF where it had 6.3 fF, and the delay cell's edge reached 430 ps at SS (-182.0 ps).

The round was stopped during the second round's route and planned again with the clock step changed
(``flow/lancers_oc/eco_timing.tcl``): a branch buffer moves only if the modelled gain exceeds the estimate's
error at its own place, and a buffer that stays keeps its nets' extracted models for the rest of the plan.

First round, planned again
--------------------------

The plan (194 lines) left ``wire18235`` in place (its move would have gained 11.0 ps in the estimate, which read
+96.8 ps at its place against +53.3 ps extracted) and ended at setup -31.3 ps, hold +5.0 ps, 154 pins over the
slew limit and port skew +54.6 ps in its own model. Its route stopped again at DRT-1231 on the same D pin;
attempt 2 (3,704 nets afresh) ran 12 passes (9,830, 1,071, 781, 309, 157, 143, 65, 42, 42, 1, 1, 0).

The check session: setup at SS **-643.5 ps** (103 endpoints under 10 ps), hold +4.6 ps (none under 0), 221 pins
over 320 ps, port skew +48.7 ps at ``u_load_return_input.lr_ready``. Hold and the load-return registers' clock
came back; setup did not. The worst paths run through two of the plan's far-load buffers, ``eco_far_buffer_61``
and ``eco_far_buffer_52`` (BUFx4f), whose new output nets of about 80 um (``wire17477`` in the write path from
``u_writer.picked_bank[1]``, and ``wire16068`` into ``u_control_registers.read_data[6]``) took guides on M2 and M3
alone from the incremental global route (135 M2 and 45 M3 guide boxes for the first, where the net it replaced
had its guides on M4 to M7) and 741.5 and 503.4 ps of wire and cell delay at SS. The third round's answer to
such nets, guides of the ECO's own on M4 to M7, now runs in the second round too: its plan names the long nets
of failing paths and slew misses and of its own buffers, times them on the guides' wire, and its route keeps
every other touched net's guides (``mk/top.mk``, ``flow/lancers_oc/eco_timing_round2.tcl``). The first round
still routes its new nets on the incremental global route's guides.

Second round
------------

The plan (``flow/lancers_oc/eco_timing_round2.tcl``, 318 changes) on the first round's routed layout, in its own
model at each step:

.. code-block:: text

   eco before:          setup at slow -643.5 ps (103 endpoints under 10 ps), hold +4.6 ps, 221 pins over 320 ps, port skew +48.7 ps
   eco delay cells:     setup at slow -643.5 ps (90 under 10 ps), hold -104.5 ps (11 under 0)
   eco guided:          setup at slow -40.6 ps (45 under 10 ps), 173 pins over 320 ps (119 nets guided)
   eco slew drivers:    setup at slow +10.3 ps (0 under 10 ps), 146 pins over 320 ps
   eco far loads:       119 pins over 320 ps
   eco late registers:  five BUFx12f on branch nets, the late leaves from +43.3, +41.8, +42.6, +48.9 and +58.6 ps
                        to +33.1, +30.6, +31.2, +40.8 and +52.1 ps; port skew +40.9 ps
   eco planned:         setup at slow +10.3 ps, hold +5.0 ps (0 under 0), 119 pins over 320 ps, port skew +40.9 ps

120 nets are to be routed on guides of their own: the 119 nets of failing paths and slew misses that the plan
kept (it left ``inject_bit0[6]`` and ``inject_pair[2]`` unguided, with 51.2 and 54.5 ps of hold through their
drivers, under the 60 ps asked) and those of its own buffers that span more than 30 um, less any that a later
step took away again.

The route gave 120 nets guides of their own and kept the guides of 239 of the 348 nets that lost their wires; it
stopped at no pin this time and ran 17 passes (9,366, 1,252, 877, 420, 351, 305, 207, 185, 149, 104, 81, 13, 12,
12, 13, 3, 0). The check session read setup at SS **-578.0 ps** (40 endpoints under 10 ps), hold -28.5 ps
(10 endpoints under 0), 165 pins over 320 ps, port skew +60.4 ps at ``u_load_return_input.beat_data[112]``,
against the plan's +10.3 ps, +5.0 ps, 119 pins and +40.9 ps. Read on its extracted wires:

- ``lr_data[92]`` and ``lr_data[119]`` (-578.0 and -424.1 ps): the plan's first step took the hold buffers
  beside these ports out of their setup paths, which were under the margin, so that each port now drives its
  own wire of about 100 um from the north edge (x 48.9 and 52.4 um) to its input buffer at x 31, y 174 um:
  52.8 and 51.5 fF, 196 and 185 ps at the port. The hold repair then made ``input616`` and ``input134`` HB4xp67
  and put an HB1xp67 (``eco2_hold_delay_0``) behind the first; ``input134`` drives 25.0 fF at 601 ps of slew
  and ``eco2_hold_delay_0`` 32.7 fF at 784 ps. The plan judged these changes on the wire models it keeps for a bypassed cell, which gave neither
  load.
- Of the 35 endpoints under 0 in ``clk``'s group, 27 are write-data and write-mask registers of ``u_writer``
  at -3.3 to -82.9 ps, four are load-return registers, and the others are ``u_writer.wr_row[14]``,
  ``u_bank1/inject_bit1[5]`` (-45.2 ps) and the write data into banks 2 and 0 at bit 236 (-38.8, -19.6 ps). Two
  crossings to ``hclk``'s registers miss their 900 ps by 13.6 and 7.4 ps.
- The late leaves' clock repeaters did not bring them forward in the route: ``eco2_clock_repeater_1`` alone
  takes 58.0 ps with its input wire at SS, and ``beat_data[112]``'s clock pin stands 60.4 ps after the port
  registers' mean.

The third round's plan (``flow/lancers_oc/eco_round4.tcl``) on this layout read setup at SS +10.6 ps, hold +5.0
ps, 140 pins over 320 ps and port skew still +60.4 ps in its model; its route was stopped. The lr_data misses come
from the plan, not the route: ``bypass`` in ``flow/common/eco_plan.tcl`` joined a port's net with a delay cell's
output net, and since neither ``net_model`` nor ``estimate_net`` models a net that a port drives, the joined net
was timed without a model of the wire it gained. Delay cells on a port's net now stay (they may still take a
faster master). The first round also names its new buffers' long nets for guides of their own, and its route keeps
every other touched net's guides, as the second round's does. With both, the chain starts again from the first
round.

First round, third plan
-----------------------

With both fixes the plan holds 248 changes, 67 of them nets named for guides of their own, and reads in its
model setup at SS -31.3 ps (193 endpoints under 10 ps), hold +5.0 ps, 154 pins over 320 ps and port skew +54.6 ps
(``wire18235`` stays). Its route gave 67 nets guides of their own and kept the guides of 206 of the 349 nets that
lost their wires. Attempt 1 stopped again at DRT-1231 on ``u_completion_tracker.tag_mask[239]``'s D pin; attempt 2
(3,704 nets afresh) ran 30 passes to 0 violations (10,141, 1,587, 1,261, 888, 733, 725, 608, 497, 493, 466, 465,
393, 351, 330, 131, ... 4 from pass 22 to 26, 1, 1, 0), every violation from the eighth pass on at x 20 to 40 um,
y 160 to 180 um, among the load-return input buffers. The check session read setup at SS **-343.8 ps** (78
endpoints under 10 ps), hold +4.5 ps (none under 0), 177 pins over 320 ps and port skew +50.4 ps at
``u_load_return_input.lr_ready``: hold and the port registers' clock held to the plan, setup and slew did not.

Second round on the third plan
------------------------------

The second round's plan (``flow/lancers_oc/eco_timing_round2.tcl``, 231 changes) on that layout, in its own model:

.. code-block:: text

   eco before:          setup at slow -343.8 ps (78 endpoints under 10 ps), hold +4.5 ps, 177 pins over 320 ps, port skew +50.4 ps
   eco guided:          setup at slow -19.1 ps (41 under 10 ps), hold -26.5 ps, 147 pins over 320 ps
   eco slew drivers:    setup at slow +10.1 ps (0 under 10 ps), 119 pins over 320 ps
   eco early registers: eco2_clock_delay_0 takes u_completion_tracker.commit_hit[6] from -49.4 to -19.7 ps
   eco late registers:  four BUFx12f on branch nets (leaves 118, 115, 119, 82) and one toward leaf 165; port skew +42.0 ps
   eco planned:         setup at slow +10.1 ps, hold +5.0 ps (0 under 0), 119 pins over 320 ps, port skew +42.0 ps

105 nets are to be routed on guides of their own. Its route (attempt 1, no stop at a pin this time) read 8,851,
1,387, 1,066, 880, 814, 751, 600, 576, 486, 446, 390, 373, 363, 338 violations in its first fourteen passes, the
later ones taking 10 to 15 minutes each, with 93 of the 338 on M2, 93 on M4 and 78 on M3 at x 20 to 40 um, y 160 to
180 um (the twelfth pass's report), the corner where the first round's route spent its last passes too.

The branch of the late port registers
-------------------------------------

Read on the base layout's extracted wires (a probe session at SS, outside the flow): the registers on port paths
that stand late (``lr_ready``, ``beat_data``, +47 to +53 ps) hang on leaves of the branch buffer ``wire18235``
(BUFx16f at x 135.3, y 173.2 um), whose eleven leaves span x 37 to 108 um. Its one driver,
``clkbuf_5_21_0_clk_regs``, stands 55 um east of it at x 190.1 um, behind ``clkbuf_3_5_0_clk_regs`` at x 171.2 um,
which ``clkbuf_2_2_0_clk_regs`` at x 130.7, y 175.6 um drives: the branch's clock runs east and back again, and
arrives at ``wire18235`` at 471.7 ps where ``clkbuf_2_2_0``'s output stands at 388.3 ps. Sized in place, neither
the leaves nor ``wire18235`` moves the branch (BUFx24 on ``wire18235``: +62.0 ps at ``lr_ready``); the wire is the
delay. ``u_writer.wr_mask[25]`` (+58.8 ps, a register that the scan ports reach) hangs on a BUFx8 leaf at the end
of a 150 um branch, and a BUFx12f there reads +43.6 ps.

The third round (``flow/lancers_oc/eco_round4.tcl``) therefore starts with two steps (``flow/lancers_oc/eco_tree.tcl``):
a single-load driver of a late branch that stands 30 um or more from its load moves beside it and takes its
input from its own input net or one of the two tree nets above it whose driver stands within 30 um, judged on
the extracted models with a star wire for the few microns added; then a leaf of late port registers takes the
larger master that brings them nearest the mean. On the base layout in the probe session, ``clkbuf_5_21_0``
beside ``wire18235`` on ``clknet_2_2_0_clk_regs`` (7 um) took the branch's 72 registers beyond the 40 ps window from
+53.3 to -16.9 ps (``lr_ready`` -5.4 ps), setup at SS -99.2 ps (-101.0 before) and hold -7.7 ps (-4.8 before,
left to the round's hold repair); on its own input net the driver would stand 37.3 um from its source and is not
tried, and one net higher (``clknet_1_1_1_clk_regs``) took them to -42.0 ps. ``clkbuf_leaf_165_clk_regs`` as a
BUFx12f then took ``wr_mask[25]`` from +61.8 (the mean had moved 2.4 ps earlier) to +45.9 ps. Larger leaves tried
before the branch moved loaded the net that they share and left hold at -17.1 ps, so the branch goes first.

