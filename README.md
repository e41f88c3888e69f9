# Lancers-OC

Lancers-OC is the load-return writer, register file and operand collector of one GPU processing block, built in
ASAP7 for 1.1 GHz at the SS corner (0.63 V, 100 C). Load data arrives as 512-bit beats of 16 lanes, is merged by
lane mask in a staging buffer of eight 64x64 SRAMs, and is written by whole half-rows into four register-file banks
of nine 256x64 SRAMs each, with SEC-DED per lane pair. Two collector units read up to three source operands per
instruction from the banks through a crossbar and dispatch 1,536 bits per half-warp. The top level holds its own
logic, the staging SRAMs and the droop and thermal monitor. The four banks (`rf_bank`) and the collector
(`operand_collector`) are hardened partitions.

![Routed top after its ninth ECO round (run lancers_oc-19): the four banks, the collector, the eight staging SRAMs and the monitor as labelled boxes, the top's signal wires one colour a layer, no supply wiring](runs/lancers_oc-layout.png)

**Status.** The bank and the collector are laid out from the current RTL and pass sign-off (SIGNOFF PASS, runs
rf_bank-19 and operand_collector-23), each inside its utilization band, and the list of pending sign-off items
(`signoff/pending`) is empty. The bank was built again from an empty build folder with the committed flow, twice
(runs rf_bank-20 and rf_bank-21): the same 20,186 cells, 3,204.0 um2 and 54.61%, and SIGNOFF PASS (28 checks) with
the same figures. The collector was built again from an empty build folder too (run operand_collector-24): each
ECO round's check and the final cells, area and utilization equal operand_collector-23's, and its views are
written, but its sign-off has not been run on that build. The top has not yet run on both partitions' views of
these builds.

**The top has no finished layout of the current RTL.** It is not signed off on it, and flat timing across the
levels has not been run on it. The last finished top layout is run lancers_oc-19, recorded in commit 7ac0ee9, on
the RTL before commit d255abc, which still has the faults that d255abc mends in `ERROR_STATUS`, `ECC_INJECT` and
the AHB slave during a fabric reset; the top's figures in the table below come from that run. The last check of a
top layout on the current RTL (run lancers_oc-27, its first ECO round's third plan, routed to 0 violations) read
setup at SS -343.8 ps, hold +4.5 ps, 177 pins over the 320 ps slew limit and port skew +50.4 ps against 45.45 ps;
no later round on that layout finished. Release 1.0 waits for the top.

The committed flow builds every level from an empty build folder. `make signoff` writes the partitions' views,
one corner a session, before the top; every ECO round is planned by script from the extracted layout; and an ECO
route that stops at a pin without an access point goes on in fresh sessions, the last of which routes every net
afresh. The partitions' timing views table their checks over the input edge and give the early arrival at the
typical and fast corners. The bank's final round (eco3) gives 2,429 of the delay cells that the flow's hold
repair put before scan inputs the smallest delay cell that keeps the flow's hold margin. The collector's final
round (eco6) is a timing round after its area round. The top's clock tree takes a branch of late port registers
off a detour through a distant buffer (`flow/lancers_oc/cts_post.tcl`). Its global route's repair
(`flow/lancers_oc/groute_post.tcl`) repairs slew inside an incremental route, so that no buffer of its own stands
over a macro when the router sees it, keeps 40 ps of setup for detailed routing, and moves each hold cell beside
its loads; none of these steps has yet run on the partitions' final views. The top's global route keeps every M7
track, which the nets that cross the collector need, and assigns layers by resistance on critical nets. The top's cells stay 0.162 um clear of the via stacks that join each M7
strap to the rails.

The first build (runs rf_bank-16, operand_collector-18 and -19, lancers_oc-15 to -19) is described in its run
records. The plans of its top's third and sixth to ninth ECO rounds name that build's cells: they stay in
`flow/lancers_oc/first_build`, outside the build and CI, and run at commit 7ac0ee9.

The RTL was frozen at commit 18a40ee. Changes after the freeze need a reason from a report, a review finding or a
failing test: the write bus registered once per column of banks (commit 0b26f03, design review row 26), the
dispatch register at the collector's boundary with its scan chains (commits 7ed0612 to b3a6173, design review rows
31 and 32), and the mends of `ERROR_STATUS`, `ECC_INJECT` and the AHB slave in a fabric reset (commit d255abc), each
with a bench case that failed before it (commit 3582067). The die outline is fixed at 413.80 x 272.70 um (ratio 1.52).

## Targets and results

Each figure names its run. The bank's and the collector's come from their layouts of the current RTL (rf_bank-19,
operand_collector-23), and the top's from the first build's top (lancers_oc-19, commit 7ac0ee9), whose RTL
predates commit d255abc: none of the top's layout figures is measured on the current RTL.

| Item | Target | Measured | Run |
|---|---|---|---|
| Load-return throughput | 563 Gb/s | 563.3 Gb/s | bench `+test=workload` |
| Mutants caught, all and control | 85% and 70% | top 100% and 100%, bank 93% and 95%, collector 97% and 90% | `make ci` on a clean clone of commit 487830b |
| Dispatch interval per collector unit | 4 cycles at most | 2.8 cycles (2.6 with inactive lanes) | bench `+test=workload`, `+test=partial` |
| Granted read to operand in its slot | 6 cycles at most | 6 cycles | bench `+test=latency` |
| Last beat to scoreboard release | 12 cycles at most | 12 cycles (back-to-back read-modify-writes) | bench `+test=latency` |
| Monitor alarm register to east pin | 3 cycles at most | 2 cycles | bench `+test=latency` |
| Coverage, lines and branches | 90% | 100% lines and branches at every level | `make ci` on a clean clone of commit 487830b |
| Setup at SS, func | 0 ps or better | bank +9.9 ps, collector +4.8 ps, top +12.7 ps | rf_bank-19, operand_collector-23 and lancers_oc-19 sign-off |
| Hold at FF | 0 ps or better | bank +3.5 ps, collector +4.0 ps, top +5.2 ps (met at every corner and mode, +4.4 ps the least) | same runs |
| Flat timing across the levels | 0 ps or better in every mode at SS and FF | setup +5.0 ps at SS, hold +4.2 ps at FF (func); shift and capture met | `make own-flat-timing` on lancers_oc-19 |
| Bank utilization | 53% (51 to 55) | 54.61% routed | rf_bank-19 (`make own-utilization`) |
| Collector utilization | 52% (50 to 54) | 53.58% routed | operand_collector-23 |
| Channels between partitions | 12 um at most | 11.5 um | the top's floorplan (`TOP_CHANNEL`), lancers_oc-10 |
| SLVT share | 25% at most per level | bank 5.5% routed, collector 1.1% routed, top 11.6% routed | `make own-slvt` on rf_bank-19 and operand_collector-23; lancers_oc-19 |
| Static IR drop | 1.0% per partition, 1.5% top | bank 0.25%; collector 0.55%; top 1.46% VDD and 1.47% VSS | rf_bank-19, operand_collector-23 and lancers_oc-19 sign-off |
| Router and DRC markers | none beyond a stock block's | bank 0 and 0; collector 0 and none beyond a stock block's; top 0 router violations and none beyond a stock block's | rf_bank-19, operand_collector-23, lancers_oc-19 |
| Top signal layers | M2 to M7, M8 and M9 for power | M2 to M7, no wire on M8 | lancers_oc-19 sign-off, routing check |
| Sign-off at every level | SIGNOFF PASS | bank SIGNOFF PASS (27 checks, run with `--record`); collector SIGNOFF PASS (26 checks); top SIGNOFF PASS (29 checks) on the RTL before d255abc, **not signed off on the current RTL** | rf_bank-19, operand_collector-23, lancers_oc-19 |

Figures from the bench come from `signoff run --only bench` at the top. Cells: 20,186 in the routed bank, 31,474 in
the routed collector and 27,049 in the routed top by the sign-off's count, about 139,000 in all, with 44 SRAMs (`NUM_CU` = 2).
The SRAMs have only a typical timing view, so every figure that involves them is an estimate.

## Using the repository

You need the tools of this machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off. `make model` also
needs Debian's `rumur` package.

| Command | What it does |
|---|---|
| `make test` | design, lock and bench checks of `signoff` at each level (`TEST_CHECKS` adds more) |
| `make ci` | the CI test command, run by `.ci/run`: `make test` with coverage and mutants, the placement of both partitions with the floorplan, scan and supply checks, and `signoff run --early` at every level |
| `make model` | the Murphi protocol models |
| `make place-rf_bank`, `place-operand_collector`, `place-lancers_oc` | a level through global placement |
| `make signoff` | every level to GDS, sign-off and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff`, each read by its tool |
| `make handoff-bad` | shows the hand-off check rejecting a damaged collector timing view and a plan without a dispatch budget |
| `make own-checks` | the project's own checks of what `signoff` does not measure: four-state reset simulation, scan shift through every chain, the proof that `scan_in` reaches nothing in the functional mode, the check that the collector's scan outputs reach only the top's `scan_out` ports, SLVT share, utilization, channel widths, the monitor's keep-out and pin drop, and flat timing across the levels |

Build results go to `build/`. The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the protocol models and the integration note.
Run records are in `runs/`.

## Hand-off

`make handoff` builds every level to GDS with its views and sign-off, then collects in `build/handoff` what the chip
team takes: the GDS of the top and both partitions, the partitions' abstracts and their Liberty at SS, TT and FF,
the monitor's LEF and Liberty, the final netlist and the SPEF at SS, TT and FF of every level, the constraints of
every level in func, shift and capture, and the partitions' port budgets, which `scripts/handoff/budgets.py` writes
from the plan. Each view is then read by the tool that uses it: KLayout reads the GDS, and OpenROAD reads the rest
and times the top on the partitions' views. A view that does not load fails the target. `make handoff
HANDOFF_SOURCE=DIR` collects the views from a finished build folder and builds nothing there. The budget SDCs source
the sign-off tool's `sdc.tcl` for the registers' mean clock arrival. The integration note (`doc/integration.rst`)
tells the chip team how to place, power, clock and drive the block.

## Open work

- The top on the current RTL: its layout, sign-off and flat timing in every mode at SS and FF, with the final
  views of the bank and the collector, and release 1.0 from a clean checkout (design review row 66). Its base run
  is next, on the views of rf_bank-21 and operand_collector-24. The top's ECO rounds on lancers_oc-27 did not converge: each route that
  stopped at a pin without an access point routed thousands of nets afresh in its next attempt (3,704 at the first
  round), and setup at SS fell from -101.0 ps on the base layout to -343.8 ps.
- The top's global-route repair is judged only on the partitions' clock-tree views (trials lancers_oc-28 and
  -29). There the flow's stock repair stopped with GRT-0183 (heap underflow in the router's 3D maze) on a net of
  one of its own buffers, while 22 of them stood over macros; inside an incremental route, where the new buffers
  are legalized before the router sees them, no stop came. The committed repair's steps ended the
  stage at setup +29.6 ps, hold -1.2 ps and 31 slew violations on the global routes, 25 of them at outputs of
  hold cells. A second pass of the same steps lost 48 ps, so the repair makes one. Its slew step puts
  about 1,240 buffers, on a star estimate scaled to the extraction; that estimate is pessimistic where a net runs
  on M6 or M7, so some of them may not be needed.
- Every ECO route of the top spends most of its passes among the load-return input buffers and registers at x 20
  to 40 um, y 160 to 180 um, below the `lr_data` ports: the first round's third route took 30 passes, every
  violation from the eighth on in that corner (run lancers_oc-27). Room there would take a new base run.
- On the collector, every ECO route of the clean build stopped at a pin without an access point (DRT-1231),
  always an input of an `SDFHx1` flop (`SE`, `SI` or `D`, the cell's pins with M2 shapes) next to the round's
  new wire; the cause inside the router is not known. The ECO route takes away the wires of the stopped pins'
  kinds of nets, one kind more a session, and so routes (run operand_collector-23).
- The partitions' timing views come from `write_timing_model`, one model for each of six input edges from 0 to
  320 ps, merged into checks tabled over the edge; their output arcs carry the late arrival at SS and the early one
  at TT and FF. A Liberty arc has one value for both, so a TT or FF view reads setup from a partition's outputs up
  to the spread between them (up to 50 ps on the bank and 58 ps on the collector) better than flat timing, and
  the SS view reads hold up to that much better. Flat timing stays the check across the boundaries. The first build's top was signed
  off on the earlier views, whose scalar checks at an ideal edge had read 88 ps optimistic for setup at a bank pin
  behind a delay cell and 21 ps optimistic for hold at the collector's read-data pins (runs lancers_oc-18 and
  -19).
- The top's multicycle to `scan_out` has a written reason but no proof, since its receiver, the tester, is outside
  the design (the plan, section "Timing exceptions"). The collector's multicycle to its `scan_out` pins rests on
  `make own-scan-out`, and the multicycle from `scan_in` is proved at each level by `make own-scan-proof`.
- Mutant survivors. The top's bench catches all 30 drawn top-level mutants since the ECC sweep injects every
  syndrome one bit away from a data column (commit c77047f). Six survivors at the partitions have no test, because
  no legal use of the ports shows them. The reasons below come from reading the RTL, not from a proof, since the
  sign-off's own analysis stopped at its limits on each:
  - bank 0 and 100 (`bank_write_queue.sv` line 66, `bank_write_input.sv` line 39), and collector 90 and 102
    (`collector_unit.sv` line 190): a lost reset of `entry_select`, `beat_valid` or `stage_valid`. Each register
    takes its reset value, or drains to it within six edges, from the other registers' reset, and the interface
    holds `rst_n` low for at least 16 `hclk` cycles, so only a reset of one or two cycles would show them.
    This reason holds for a register that keeps taking its next value while `rst_n` is low. A lost reset written
    as an empty reset branch instead holds the register's value through the reset, and then shows only when a reset
    meets the register set, as for the tracker's release queue below. No bench case aims a reset at the cycles in
    which these three registers are set, so in that form they are open.
  - bank 9 (`clock_gate.sv` line 10): the test enable of a write-queue entry's clock gate stuck at 0. It differs
    only while `scan_en` or `test_mode` is high, which the interface holds at 0 in operation.
  - collector 6 (`clock_gate.sv` line 10): the test enable of bank 1's read-port clock gate inverted, so the gate
    is open every cycle. The extra loads of `operand` are never read, since a slot takes it only in the cycle after
    an enabled load.
- A lost reset of the tracker's release queue (`completion_tracker.sv`, the reset of `release_pending` left
  empty) is caught only by the `+test=core_reset` case `reset_behind_release`: two loads complete in one
  cycle, and `rst_n` falls in each cycle from six before the second release to the release itself. One of these
  resets reaches the tracker while the second load waits; the fault then releases that tag after the reset, and
  the run fails with "release of tag 1, which is not allocated" (the fault applied to a copy of the tree, `signoff
  run signoff/lancers_oc.toml --only design,bench`, 2026-12-30; the unchanged tree passes all 16 bench items).
