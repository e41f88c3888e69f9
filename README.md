# Lancers-OC

Lancers-OC is the load-return writer, register file and operand collector of one GPU processing block, built in
ASAP7 for 1.1 GHz at the SS corner (0.63 V, 100 C). Load data arrives as 512-bit beats of 16 lanes, is merged by
lane mask in a staging buffer of eight 64x64 SRAMs, and is written by whole half-rows into four register-file banks
of nine 256x64 SRAMs each, with SEC-DED per lane pair. Two collector units read up to three source operands per
instruction from the banks through a crossbar and dispatch 1,536 bits per half-warp. The top level holds its own
logic, the staging SRAMs and the droop and thermal monitor. The four banks (`rf_bank`) and the collector
(`operand_collector`) are hardened partitions.

![Placed top level](runs/lancers_oc-layout.png)

The design is **not signed off**. Every level is placed on its designed floorplan at 0.909 ns. Clock trees, routing,
GDS and the sign-off runs are the work now in progress, and every known miss is listed in `signoff/pending`.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Load-return throughput | 563 Gb/s | 563.3 Gb/s | bench `+test=workload` |
| Dispatch interval per collector unit | 4 cycles at most | 2.8 cycles (2.6 with inactive lanes) | bench `+test=workload`, `+test=partial` |
| Granted read to operand in its slot | 6 cycles at most | 6 cycles | bench `+test=latency` |
| Last beat to scoreboard release | 12 cycles at most | 11 cycles | bench `+test=latency` |
| Monitor alarm register to east pin | 3 cycles at most | 2 cycles | bench `+test=latency` |
| Core clock, setup at SS after placement | 0.909 ns | bank +10.1 ps, collector +16.1 ps, top +14.5 ps | runs rf_bank-6, operand_collector-3, lancers_oc place |
| Bank utilization | 53% | 52.2% after placement | run rf_bank-6 |
| Collector utilization | 52% | 50.5% after placement | run operand_collector-3 |
| Channels between partitions | 12 um at most | 6.0 to 6.1 um | top floorplan |
| SLVT share | 25% at most per level | bank 0.0%, collector 0.0%, top 12.1% after placement | placement runs |
| Static IR drop | 2.5% per rail (1.0% partition, 1.5% top) | not run yet | |
| Setup with OCV at SS, hold at FF, every mode | 0 ps slack or better | not run yet (no clock tree) | |
| Sign-off at every level | SIGNOFF PASS | not run yet | |

Cells after placement: 16,349 per bank, 22,836 in the collector and 17,837 of the top's own, about 106,000 in all,
with 44 SRAMs. The die is 388.31 x 257.31 um.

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

Build results go to `build/`. The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
(`doc/interface.rst`), the design review (`doc/design_review.rst`), the protocol models and the integration note.
Run records are in `runs/`.
