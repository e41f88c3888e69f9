Top run lancers_oc-16: second ECO round on the routed top
=========================================================

Run lancers_oc-16 plans a second round of timing and grid changes on the routed result of run lancers_oc-15
(flow variant ``eco2``, ``make eco2-lancers_oc``, commit 52b1db8 for the scripts as first run). Its routed layout
was not signed off: the check session after the route read setup at SS 89 ps worse than the first round's, and the
third round (run lancers_oc-17) takes out the changes that caused it. This record keeps what the round tried and
measured, including the grid that did not route.

Plan
----

``flow/lancers_oc/eco_timing_round2.tcl`` reads ``eco/6_1_fill.odb``, extracts and times it as the first round's
session does (``flow/lancers_oc/eco_session.tcl``, the first round's prologue moved into a file of its own), and
plans with new procedures in ``flow/common/eco_plan.tcl``: repeater chains (``eco_repeat_setup``,
``eco_repeat_slew``), slew repair by larger drivers wherever the pin over the limit stands, ports and macro pins
included (``eco_resize_slew_drivers``), and a pattern for the hold repair. Four threads on cores 11 to 14, about
16 minutes. The plan's own figures:

.. code-block:: text

   eco before:          setup at slow -73.7 ps (6 endpoints under 10 ps), hold -15.5 ps (5 under 0), 672 pins over 320 ps
   eco delay cells:     setup at slow -73.7 ps (4 endpoints under 10 ps)
   eco setup repeaters: setup at slow -53.4 ps, reset chain of 2 BUFx6f over 163 um and one over 113 um
   eco setup round 1:   setup at slow +10.6 ps (0 endpoints under 10 ps)
   eco slew drivers:    201 pins over 320 ps
   eco slew repeaters:  128 pins over
   eco far loads:       setup at slow +12.5 ps, 121 pins over (119 of them dsp_data ports in the plan's model)
   eco early registers: u_control_registers.single_previous[48] -56.0 to -26.8 ps from the mean, two more from -42 to -13 ps
   eco clock slew:      clock_port_buffer_513895 BUFx4 to BUFx6f, its leaf's slew 93.6 to 70.3 ps at SS
   eco planned:         setup at slow +12.5 ps, hold +5.0 ps (0 endpoints under 0)

The plan holds 647 changes: 411 resizes, 234 insertions (3 setup repeaters, 204 slew repeaters, 7 far-load
buffers, 3 clock buffers, 17 hold delay cells) and 2 removals. Each insertion is replayed by ``eco_insert``, which
keeps the driver on its net however many loads move, so that a chain's later commands find their nets by the
plan's names (the first round's ``eco_buffer`` moves the driver instead when every load moves).

Six earlier plans failed or were stopped, and their faults were fixed: the timer crashed on ``-through`` a clock
pin and on a path list read before the edits; the fan-in and fan-out of every port listed 3,086 more registers than
sign-off counts, where only the scan ports' ends were wanted; the early register's buffer was refused for the hold
of its scan input, which the hold repair mends; a chain was first allowed only beyond two repeater spacings, which
left bank 1's error counts out; and pins were looked up by escaped names, which miss the bus bits of macro pins and
ports (the first round's slew repair had missed every bank pin and dispatch port for the same reason), and a port
was then handled as a pin.

Grid
----

The route session's grid hook first held four changes, each tried on a copy of the signed-off layout of run
lancers_oc-15 with the sign-off's own ir script (``ir/VDD.tcl``, ``ir/VSS.tcl``) and traced with
``scripts/ir_trace.py``:

- ``grid_arrays.tcl``: a second array of eight cuts under each 1.6 um M8 row (800 stacks). Under the banks' middle
  rows the eight-cut stack from M5 to M8 came to about 3.5 ohm, which with the 3.9 ohm/um of the banks' M5 straps
  gave 14.0 mV at bank 1.
- ``grid_cuts.tcl``: six V5 cuts in place of one in each stack from the rails to M7 (8,299 stacks); the single cut
  took 2.9 mV of the 13.4 mV at the dispatch output buffers.
- ``grid_channel.tcl``: the M7 straps in the channels beside the collector's east half copied 5.4 um east with
  their stacks (30 straps).
- ``grid_rails.tcl``: M2 rails that end within 2 um of a strap of their net extended to it with a stack (233
  rails: west of the collector and west of the staging SRAMs).

.. list-table::
   :header-rows: 1

   * - Grid on the run lancers_oc-15 layout
     - VDD
     - VSS
   * - as signed off
     - 2.00%, bank 1
     - 2.03%, bank 2
   * - arrays only
     - 1.91%, dispatch output buffers (bank 1 1.44%)
     - 1.85% (bank 1 1.44%)
   * - arrays and cuts
     - 1.69%, west of the collector
     - 1.53%, south channel
   * - arrays, cuts and rails
     - 1.58%, south channel
     - 1.53%, south channel
   * - all four
     - 1.44%, bank 1
     - 1.47%, bank 2

Route
-----

With all four grid changes the route did not finish: the detailed router's violations went 20,155, 7,635,
7,340, 3,221, 1,627, 1,041, then stopped on a pin without access point (``DRT-1231`` at
``u_load_return_input.beat_data[33]``), again after 21,792 ... 1,161 (at ``beat_data[49]``), and the third
attempt stood at 22,001 after its first pass when it was stopped after 1 h 43 min. In the second pass of the first
attempt, 6,920 of the 7,340 violations were against supply shapes: 2,699 in the south channel's east half, 1,992 in
the north channel's, 1,359 west of the staging SRAMs (x 30 to 37 um, their pins' corridor) and 870 in the gap west
of the collector. The copied straps' stacks block M3 to M6 over 0.5 um at every rail of their net in channels that
the dispatch wires cross, and the extended rails' stacks stand in the SRAMs' and collector's pin corridors.

The hook was cut to the arrays and the cuts (``grid_round2.tcl``; ``grid_channel.tcl`` and ``grid_rails.tcl`` are in
commit 52b1db8), and the same plan routed on seven threads (cores 0 to 6) in 44 minutes:

.. code-block:: text

   Number of violations = 12821, 578, 343, 45, 38, 37, 34, 34, 0

Check
-----

The check session (``eco_timing.tcl`` without a plan) on the routed result:

.. code-block:: text

   eco after: setup at slow -162.8 ps (11 endpoints under 10 ps), hold 2.6 ps (0 endpoints under 0), 172 pins over 320 ps

Setup fell on the paths that the setup repeaters were to speed up. Routed, the reset's chain into banks 1 and 3
took 103.8, 115.4 and 78.4 ps through its three stages, over 27.9, 31.6 and 22.0 fF, where its single wire had
taken 204.4 ps over 41.4 fF: each repeater stood where it was planned, 54 um apart in the north channel, but their
short nets were routed with detours about twice their length. The write bus's feedback path to
``u_writer.wr_data[644]`` went from -14.2 to -84.1 ps the same way. The plan had carried each new net's share of the
old extracted wire, which a new route need not follow. Hold met with +2.6 ps, where the first round's route had
left -15.5 ps.
