# Lancers-OC

Lancers-OC is the load-return writer, register file and operand collector of one GPU processing block, built in
ASAP7 for 1.1 GHz at the SS corner (0.63 V, 100 C). Load data arrives as 512-bit beats of 16 lanes, is merged by
lane mask in a staging buffer of eight 64x64 SRAMs, and is written by whole half-rows into four register-file banks
of nine 256x64 SRAMs each, with SEC-DED per lane pair. Two collector units read up to three source operands per
instruction from the banks through a crossbar and dispatch 1,536 bits per half-warp. The top level holds its own
logic, the staging SRAMs and the droop and thermal monitor. The four banks (`rf_bank`) and the collector
(`operand_collector`) are hardened partitions.

![Routed top after its ninth ECO round (run lancers_oc-19): the four banks, the collector, the eight staging SRAMs and the monitor as labelled boxes, the top's signal wires one colour a layer, no supply wiring](runs/lancers_oc-layout.png)

All three levels are **signed off** (SIGNOFF PASS), and the project's own checks pass. After the first
full pass (runs rf_bank-13, operand_collector-12, lancers_oc-8) showed that the top could not close on its
floorplan, the design was replanned, and the figures below come from the replanned design at the commit that
carries this text. What is closed and what is open:

- **Closed.** Every level is signed off. The bank: SIGNOFF PASS after a resize ECO on its two slowest read
  outputs (run rf_bank-16). The collector: SIGNOFF PASS on its second placed and routed ECO (eco4), after its
  dispatch outputs' budget was re-split from the routed top's measured wire and its paths to `scan_out` took the
  tester's strobe as the top's do (run operand_collector-18), and an area ECO (eco5) that brought it from 54.07%
  into its utilization band at 53.94% (run operand_collector-19). The top: SIGNOFF PASS (29 checks) after nine
  ECO rounds on its routed database (runs lancers_oc-15 to -19): setup at every corner in every mode (+12.7 ps
  at SS), hold (+4.4 ps the least), clock slew 53.1 ps at TT, port skew 40.7 ps against 45.45 ps, no pin
  over the slew limit, drop 1.46% on VDD and 1.47% on VSS against 1.5%, DRC none beyond a stock block's, LVS,
  routing with no violation and signals on M2 to M7 only. The fourth round found the common cause of the last
  timing and slew misses in the route, not the plan: every net that an ECO round touched was routed again through
  whatever capacity the crowded channels had left, up to five times its length, so the rounds now draw the long
  nets' guides themselves and keep every other touched net's old guides. The drop closed by moving 20 repeaters and
  dispatch output buffers from halfway between rail stacks to beside them, with their nets guided (sixth round),
  after three grid attempts had missed. The collector's dispatch port is registered at its boundary, the banks'
  write windows stand at their outer ends, the bench checks that every half-warp is dispatched exactly once, and
  the monitor's keep-out is closed on M1 to M5 except on its pins' own tracks.
  Flat timing across the levels (`make own-flat-timing`) passes in every mode at both corners after two more
  rounds planned from it: the partitions' timing views hold scalar checks made at an ideal input edge and carry
  the late arrival on their outputs, so the top met setup on the banks' views where flat timing read -76.1 ps at
  their write-data pins, and hold on the collector's where it read -7.0 ps. The eighth and ninth rounds gave the
  east write-bus copy's inverters larger drives and put delay cells on bank 1's read data (run lancers_oc-19).
- **Open.** No sign-off item and no own check is pending (`signoff/pending` is empty). Release 1.0, built and
  signed off from a clean checkout, has not been made: the figures here come from the working build at the
  commit that carries this text. The views' weaknesses above stay in the views, with flat timing as the check
  across the boundaries (design review rows 62 and 64).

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
| Setup at SS, func | 0 ps or better | bank +5.2 ps, collector +8.0 ps, top +12.7 ps | rf_bank-16, operand_collector-19 and lancers_oc-19 sign-off |
| Hold at FF | 0 ps or better | bank +1.0 ps, collector +4.2 ps, top +5.2 ps (met at every corner and mode, +4.4 ps the least) | same runs |
| Flat timing across the levels | 0 ps or better in every mode at SS and FF | setup +5.0 ps at SS, hold +4.2 ps at FF (func); shift and capture met | `make own-flat-timing` on lancers_oc-19 |
| Bank utilization | 53% (51 to 55) | 54.90% routed | rf_bank-16 |
| Collector utilization | 52% (50 to 54) | 53.94% routed (51.64% placed) | operand_collector-19 |
| Channels between partitions | 12 um at most | 11.5 um | the top's floorplan (`TOP_CHANNEL`), lancers_oc-10 |
| SLVT share | 25% at most per level | bank 3.9% routed, collector 5.0% routed, top 11.6% routed | rf_bank-16, operand_collector-19, lancers_oc-19 |
| Static IR drop | 1.0% per partition, 1.5% top | bank 0.25%; collector 0.53%; top 1.46% VDD and 1.47% VSS | rf_bank-16, operand_collector-19 and lancers_oc-19 sign-off |
| Router and DRC markers | none beyond a stock block's | bank 0 and 0; collector 0 and none beyond a stock block's; top 0 router violations and none beyond a stock block's | rf_bank-16, operand_collector-19, lancers_oc-19 |
| Top signal layers | M2 to M7, M8 and M9 for power | M2 to M7, no wire on M8 | lancers_oc-19 sign-off, routing check |
| Sign-off at every level | SIGNOFF PASS | bank SIGNOFF PASS (27 checks); collector SIGNOFF PASS (26 checks); top SIGNOFF PASS (29 checks) | rf_bank-16, operand_collector-19, lancers_oc-19 |

Figures from the bench come from `signoff run --only bench` at the top. Cells: 19,921 in the routed bank, 31,617 in
the routed collector and 27,049 in the routed top by the sign-off's count, about 138,000 in all, with 44 SRAMs (`NUM_CU` = 2).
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

- The partitions' timing views, which the top's sign-off reads, are written by `write_timing_model`: their setup
  and hold checks are scalar, made at an ideal input edge, and their output arcs carry the late arrival at each
  corner. On this design that made the top's sign-off 88 ps optimistic for setup at a bank pin behind a delay cell
  and 21 ps optimistic for hold at the collector's read-data pins (runs lancers_oc-18 and -19). Flat timing is the
  check across the boundaries and passes; the views themselves are unchanged.
- The top's multicycle to `scan_out` has a written reason but no proof, since its receiver, the tester, is outside
  the design (the plan, section "Timing exceptions"). The collector's multicycle to its `scan_out` pins rests on
  `make own-scan-out`, and the multicycle from `scan_in` is proved at each level by `make own-scan-proof`.
