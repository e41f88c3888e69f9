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

- **Closed.** The bank is signed off: SIGNOFF PASS after a resize ECO on its two slowest read outputs, routed
  in one detailed route of the whole layout (run rf_bank-16). The top routes its signals on M2 to M7 only, as the
  requirements give them, with no router violation and no wire on M8, and its placement, grid, equivalence,
  crossings, parasitics, LVS, routing, macros, constraints, power, bench, coverage and gate-level simulation checks
  pass on the merged layout (run lancers_oc-14). The collector's dispatch port is registered at its boundary, with
  `dsp_valid`, `dsp_id` and `dsp_half` ungated and reset and the 1,536 data flops clock-gated; its crossing strip
  is thinned in placement and its dispatch controls held at their pins, and after its placed and routed ECO it
  meets hold, port skew and drop (run operand_collector-16). The banks' write and control windows stand at their
  outer ends, clear of the collector. The bench checks that every half-warp is dispatched exactly once and drives
  the back-to-back read-modify-write order, which releases at 12 cycles, the bound. The monitor's keep-out is
  closed on M1 to M5 except on its pins' own tracks, and its committed LEF is the one the layout is made with. The
  partitions' timing views are written on extracted wires, one corner a session. One rule sets the partitions'
  minimum input delays.
- **Open.** The collector misses setup at SS on its reset and select trees into the dispatch register and on
  eight dispatch outputs (-40.9 ps, run operand_collector-16). The routed top misses setup at SS on the reset into
  the banks (-199.6 ps, a hold delay cell on the reset's stem and a weak driver on each bank's wire), hold on
  `lr_data` (-30.4 ps), port skew at a late leaf of the issue interface (92.9 ps), slew (365 pins) and drop
  (1.97% VDD, 1.85% VSS against 1.5%), run lancers_oc-14. None of these was repaired on the routed wires yet.
  Every open item stands in `signoff/pending` with its figure and cause.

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
| Setup at SS, func | 0 ps or better | bank +5.2 ps, collector -40.9 ps routed, top -199.6 ps routed | rf_bank-16, operand_collector-16 and lancers_oc-14 sign-off |
| Hold at FF | 0 ps or better | bank +1.0 ps, collector +0.6 ps routed, top -28.7 ps routed (-30.4 ps at SS) | same runs |
| Bank utilization | 53% (51 to 55) | 54.90% routed | rf_bank-16 |
| Collector utilization | 52% (50 to 54) | 54.03% routed (51.64% placed) | operand_collector-16 |
| Channels between partitions | 12 um at most | 11.5 um | the top's floorplan (`TOP_CHANNEL`), lancers_oc-10 |
| SLVT share | 25% at most per level | bank 3.9% routed, collector 4.8% routed, top 9.4% routed | rf_bank-16, operand_collector-16, lancers_oc-14 |
| Static IR drop | 1.0% per partition, 1.5% top | bank 0.25%; collector 0.51%; top routed 1.97% VDD and 1.85% VSS | rf_bank-16, operand_collector-16 and lancers_oc-14 sign-off |
| Router and DRC markers | none beyond a stock block's | bank 0 and 0; collector 0 and none beyond a stock block's; top 0 router violations, 188 DRC markers in two rules that stock blocks do not break (M6.W.2, V7.M7.EN.1) beside the staging SRAMs | rf_bank-16, operand_collector-16, lancers_oc-14 |
| Top signal layers | M2 to M7, M8 and M9 for power | M2 to M7, no wire on M8 | lancers_oc-14 sign-off, routing check |
| Sign-off at every level | SIGNOFF PASS | bank SIGNOFF PASS (27 checks); collector OPEN (25 checks pass; open on setup and slew); top open on slack, clocks, slew, drop, DRC and levels | rf_bank-16, operand_collector-16, lancers_oc-14 |

Figures from the bench come from `signoff run --only bench` at the top. Cells: 19,921 in the routed bank, 31,593 in
the routed collector and 26,648 in the routed top by the sign-off's count, about 138,000 in all, with 44 SRAMs (`NUM_CU` = 2).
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

- The top's ECO stage on the routed database (run lancers_oc-14): the reset into the banks (-199.6 ps at SS; the
  hold delay cell on the reset's stem moves to the branch that needs it, and each bank's wire gets a stronger
  driver), hold on `lr_data` (-30.4 ps; the load-return leaves' delay buffers, sized at the tree's estimate, came
  out later than the reference register), the issue interface's late leaf (port skew 92.9 ps, clock slew 70.7 ps
  at TT), and 365 slew pins on setup repair's rebuffers across the band.
- The top's drop: 1.97% VDD and 1.85% VSS against 1.5% (run lancers_oc-14), mostly on the 18 nm M1 and M2 rails
  between M7 pairs 10.8 um apart. Denser pairs cost the tracks that the channel below the collector needs
  (run lancers_oc-13); spreading the dispatch bus's output buffers there is the next attempt.
- The top's DRC: 185 M6.W.2 and 3 V7.M7.EN.1 markers beside the staging SRAMs, not traced yet.
- The collector's setup at SS (-40.9 ps, run operand_collector-16): its ECO sized new repeaters on an estimate
  that left out the wire ahead of them, and resized drivers' nets came back longer; a second round sized on the
  extracted wire, keeping long nets' wires where their drivers' pins do not move.
- Flat timing on the routed levels (`make own-flat-timing`, run lancers_oc-14) fails on the same reset into the
  banks (-272.1 ps at SS) and `lr_data` hold (-28.0 ps), and at FF on a hold path inside bank 2 (-12.2 ps) and
  the collector's `read_valid` into the issue interface (-6.0 ps). The monitor's check passes on the routed top:
  no cell or foreign wire in its keep-out, 0.094% and 0.015% drop at its pins (`make own-monitor`).
- The multicycle to `scan_out` has a written reason but no proof (the plan, section "Timing exceptions"). The
  multicycle from `scan_in` is proved at each level by `make own-scan-proof`.
