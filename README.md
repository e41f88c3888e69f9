# Lancers-OC

Lancers-OC is the load-return writer, register file and operand collector of one GPU processing block, built in
ASAP7 for 1.1 GHz at the SS corner (0.63 V, 100 C). Load data arrives as 512-bit beats of 16 lanes, is merged by
lane mask in a staging buffer of eight 64x64 SRAMs, and is written by whole half-rows into four register-file banks
of nine 256x64 SRAMs each, with SEC-DED per lane pair. Two collector units read up to three source operands per
instruction from the banks through a crossbar and dispatch 1,536 bits per half-warp. The top level holds its own
logic, the staging SRAMs and the droop and thermal monitor. The four banks (`rf_bank`) and the collector
(`operand_collector`) are hardened partitions.

![Routed top level with its M7 to M9 mesh left out: banks, collector, staging SRAMs, monitor and signal wires](runs/lancers_oc-layout.png)

The design is **not signed off**. Both partitions are routed to GDS with no router or DRC markers. The bank passes
every check of its sign-off (SIGNOFF PASS, run rf_bank-13). The collector, after a timing ECO on its routed layout
(run operand_collector-12), misses dispatch setup by 1.5 ps on one endpoint and the slew limit on 5 to 12 pins. The
top is routed to GDS on the routed partitions' views (run lancers_oc-8), but not cleanly: its global route keeps an
overflow at the collector's east corners, and its detailed route stops after six passes with 3,524 violations. Its
full sign-off run is OPEN: it misses on routing, DRC, LVS shorts, the supply grid and IR drop, timing, slew and
clock skew, each listed, while the bench, coverage, mutants, gate-level simulation, equivalence, crossings, power
and constraint checks pass (20 checks). Every known miss is listed in `signoff/pending`.

The RTL is frozen at commit 18a40ee. After the freeze an RTL change needs a reason from a report, a review finding
or a failing test. One such change followed: the write bus is registered once per column of banks instead of once
per row (commit 0b26f03), because the top's global route of lancers_oc-7 ran every write-bus bit the length of
the channels. The die outline is fixed at 413.80 x 272.70 um (ratio 1.52), as derived in the plan's floorplan
section.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Load-return throughput | 563 Gb/s | 563.3 Gb/s | bench `+test=workload` |
| Dispatch interval per collector unit | 4 cycles at most | 2.8 cycles (2.6 with inactive lanes) | bench `+test=workload`, `+test=partial` |
| Granted read to operand in its slot | 6 cycles at most | 6 cycles | bench `+test=latency` |
| Last beat to scoreboard release | 12 cycles at most | 11 cycles | bench `+test=latency` |
| Monitor alarm register to east pin | 3 cycles at most | 2 cycles | bench `+test=latency` |
| Coverage, lines and branches | 90% | 100% at every level | `make ci` on a clean clone of commit fa31695 |
| Mutants caught, all and control | 85% and 70% | top 97% and 100%, bank 90% and 95%, collector 97% and 90% | `make ci` on a clean clone of commit fa31695 |
| Setup at SS, func, routed | 0 ps or better | bank +10.7 ps, collector -1.5 ps (1 endpoint), top -213.3 ps | sign-off rf_bank-13, operand_collector-12, lancers_oc-8 |
| Hold at FF, routed | 0 ps or better | bank +1.9 ps, collector +1.5 ps in every mode, top -92.4 ps | same runs |
| Bank utilization | 53% (51 to 55) | 54.75% routed | rf_bank-13 |
| Collector utilization | 52% (50 to 54) | 53.95% routed | operand_collector-12 |
| Channels between partitions | 12 um at most | 11.5 um | `make own-channels` on the routed top, lancers_oc-8 |
| SLVT share | 25% at most per level | bank 4.5%, collector 1.2%, top 8.0%, all routed | rf_bank-13, operand_collector-12, lancers_oc-8 |
| Static IR drop | 1.0% per partition, 1.5% top | bank 0.25%, collector 0.44%, top 7.75% (VDD) | sign-off rf_bank-13, operand_collector-12, lancers_oc-8 |
| Router and DRC markers | none beyond a stock block's | bank 0, collector 0, top 3,524 router and 36,401 DRC | rf_bank-13, operand_collector-12, lancers_oc-8 |
| Sign-off at every level | SIGNOFF PASS | bank PASS; collector misses setup and slew; top OPEN, 20 checks passed | sign-off runs above |

Figures from the bench come from `signoff run --only design,bench` at each level. Cells: 20,309 per routed bank,
24,414 in the routed collector and 21,728 of the top's own after placement, about 127,000 in all, with 44 SRAMs
(`NUM_CU` = 2). The SRAMs have only a typical timing view, so every figure that involves them is an estimate.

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
| `make own-checks` | the project's own checks of what `signoff` does not measure: four-state reset simulation, scan shift through every chain, SLVT share, utilization, channel widths, the monitor's keep-out and pin drop, and flat timing across the levels |

Build results go to `build/`. The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the protocol models and the integration note.
Run records are in `runs/`.

## Open work

- The top's route: its global route keeps about 13,000 overflow at the collector's north-east and south-east
  corners (lancers_oc-8), where bank 1's and bank 3's write pins stand over the collector and the dispatch bus
  leaves it. A clean route needs those write windows or dispatch pins moved, which reopens the partitions. The
  top's detailed route stops after six passes and skips the flow's antenna repair after it (the kit has no antenna
  rules in sign-off).
- The top's supply grid: via stacks to M7 and M8 without the cut pitch that V6 needs, the bottom rail of the west
  strip on the die's edge, and the drop to the banks (7.75% against 1.5%).
- The top's timing on routed wires (setup -213.3 ps, hold -92.4 ps, 914 slew pins, 143 ps of port skew), which
  needs a repair or ECO stage on the routed top, and flat timing, which fails on the same paths.
- The monitor's keep-out, which 43 foreign nets cross through the corridor left open for its own pin wires.
- The collector's last dispatch endpoint and slew misses, which need an ECO that places and routes new buffers. A
  scripted stage for it exists (flow variant `eco2`, run operand_collector-13) but has not yet routed cleanly.
- One rule for the partitions' minimum input delays: the collector takes 15 ps (a driving flop's 25 ps less 10 ps
  of skew between the levels), while the bank keeps 0 ps.
