# Lancers-OC

Lancers-OC is the load-return writer, register file and operand collector of one GPU processing block, built in
ASAP7 for 1.1 GHz at the SS corner (0.63 V, 100 C). Load data arrives as 512-bit beats of 16 lanes, is merged by
lane mask in a staging buffer of eight 64x64 SRAMs, and is written by whole half-rows into four register-file banks
of nine 256x64 SRAMs each, with SEC-DED per lane pair. Two collector units read up to three source operands per
instruction from the banks through a crossbar and dispatch 1,536 bits per half-warp. The top level holds its own
logic, the staging SRAMs and the droop and thermal monitor. The four banks (`rf_bank`) and the collector
(`operand_collector`) are hardened partitions.

![Placed top on the replanned floorplan (run lancers_oc-10): banks, collector, staging SRAMs s0 to s7, the monitor with its halo, standard cells (registers dark blue) and pins in red](runs/lancers_oc-10-placed.png)

The design is **not signed off**. After the first full pass (runs rf_bank-13, operand_collector-12, lancers_oc-8)
showed that the top could not close on its floorplan, the design was replanned, and the figures below come from the
replanned design at the commit that carries this text. What is closed and what is open:

- **Closed.** The collector's dispatch port is registered at its boundary, with `dsp_valid`, `dsp_id` and `dsp_half`
  ungated and reset and the 1,536 data flops clock-gated. The banks' write and control windows stand at their outer
  ends, clear of the collector. The bench checks that every half-warp is dispatched exactly once and drives the
  back-to-back read-modify-write order, which releases at 12 cycles, the bound. The top's global route has no
  overflow with signals up to M8, and the crossing from the staging SRAMs to the east write-bus copy closes in its
  cycle. The top's grid follows the macros' supply pins, with the drop on the floorplan at 1.20% or less at every
  macro on both rails and no V6 spacing marker in the windows checked. The monitor's keep-out is closed on M1 to M5
  except on its pins' own tracks, and its committed LEF is the one the layout is made with. The partitions' timing
  views are written on extracted wires. One rule sets the partitions' minimum input delays.
- **Open.** The bank is routed with no router or DRC marker, and its sign-off is OPEN on two read-data outputs
  (-4.6 ps at SS, run rf_bank-14). The collector is placed at 52.11% but its global route keeps 159 overflow at the
  east end of its read windows, so it is not routed (run operand_collector-14). The top is placed and its clock tree
  built; the registers spread over 154.5 ps at SS, nearly all of it the east write-bus copy's late branch. Its
  global route on that tree has no overflow, and its detailed route, on the collector's placed view, left 63
  violations after thirteen passes and was still running (run lancers_oc-10). Sign-off
  and the project's own layout checks have not run on the replanned collector and top. Every open item stands in
  `signoff/pending` with its figure and cause.

The RTL was frozen at commit 18a40ee. Changes after the freeze need a reason from a report, a review finding or a
failing test: the write bus registered once per column of banks (commit 0b26f03, design review row 26), and the
dispatch register at the collector's boundary with its scan chains (commits 7ed0612 to b3a6173, design review rows
31 and 32). The die outline is fixed at 413.80 x 272.70 um (ratio 1.52).

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Load-return throughput | 563 Gb/s | 563.3 Gb/s | bench `+test=workload` |
| Mutants caught, all and control | 85% and 70% | top 97% and 100%, bank 90% and 95%, collector 97% and 90% | `make ci` on a clean clone of commit a4f445d |
| Dispatch interval per collector unit | 4 cycles at most | 2.8 cycles (2.6 with inactive lanes) | bench `+test=workload`, `+test=partial` |
| Granted read to operand in its slot | 6 cycles at most | 6 cycles | bench `+test=latency` |
| Last beat to scoreboard release | 12 cycles at most | 12 cycles (back-to-back read-modify-writes) | bench `+test=latency` |
| Monitor alarm register to east pin | 3 cycles at most | 2 cycles | bench `+test=latency` |
| Coverage, lines and branches | 90% | 100% lines and branches at every level | `make ci` on a clean clone of commit a4f445d |
| Setup at SS, func | 0 ps or better | bank -4.6 ps at two outputs (+12.8 ps inside), collector +30.1 ps placed, top -26.5 ps at global route | rf_bank-14 sign-off, operand_collector-14, lancers_oc-10 |
| Hold at FF | 0 ps or better | bank +0.8 ps, collector +5.5 ps placed, top +1.6 ps after the clock tree's repair | same runs |
| Bank utilization | 53% (51 to 55) | 54.90% routed | rf_bank-14 |
| Collector utilization | 52% (50 to 54) | 52.11% placed | operand_collector-14 |
| Channels between partitions | 12 um at most | 11.5 um | the top's floorplan (`TOP_CHANNEL`), lancers_oc-10 |
| SLVT share | 25% at most per level | bank 3.9% routed, collector 1.2% and top 7.9% placed | rf_bank-14, operand_collector-14, lancers_oc-10 |
| Static IR drop | 1.0% per partition, 1.5% top | bank 0.25% VDD, 0.25% VSS; top on the floorplan 1.20% at the banks, 2.12% VDD at the top's cells by the collector's east edge | rf_bank-14 sign-off, lancers_oc-grid |
| Router and DRC markers | none beyond a stock block's | bank 0 and 0; collector and top not routed | rf_bank-14 |
| Sign-off at every level | SIGNOFF PASS | bank OPEN (26 checks pass, output setup pending); collector and top not run | rf_bank-14 |

Figures from the bench come from `signoff run --only bench` at the top. Cells: 19,921 in the routed bank, 30,813 in
the placed collector and 23,308 of the top's own after placement, about 134,000 in all, with 44 SRAMs (`NUM_CU` = 2).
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
| `make own-checks` | the project's own checks of what `signoff` does not measure: four-state reset simulation, scan shift through every chain, the proof that `scan_in` reaches nothing in the functional mode, SLVT share, utilization, channel widths, the monitor's keep-out and pin drop, and flat timing across the levels |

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

- The collector's global route: 159 overflow in the strip at the east end of its read windows, where the crossbars
  and slots now feed the dispatch register at the east pins (run operand_collector-14). Guiding the slots and
  crossbars by lane pair is the next attempt.
- The top's clock tree: the east write-bus copy hangs on one long branch (up to 538.5 ps at SS against a mean of
  430.3 ps), and the load-return input registers, which are port registers, lie at the port-skew rule's edge (run
  lancers_oc-10). Then the top's route to completion on the routed collector's views, its repair on routed wires
  and an ECO stage, sign-off and flat timing.
- The writer's tag-table paths to the east copy: -26.5 ps after repair at global route (run lancers_oc-10).
- The top's own cells at the collector's east edge: 2.12% VDD drop on the previous placement (run lancers_oc-grid).
- The bank's two read-data outputs (-4.6 ps at SS) need a buffer placed and routed at the flop (run rf_bank-14).
- The multicycle to `scan_out` has a written reason but no proof (the plan, section "Timing exceptions"). The
  multicycle from `scan_in` is proved at each level by `make own-scan-proof`.
