# Lancers-OC

Lancers-OC is the load-return writer, register file and operand collector of one GPU processing block, built in
ASAP7 for 1.1 GHz at the SS corner (0.63 V, 100 C). Load data arrives as 512-bit beats of 16 lanes, is merged by
lane mask in a staging buffer of eight 64x64 SRAMs, and is written by whole half-rows into four register-file banks
of nine 256x64 SRAMs each, with SEC-DED per lane pair. Two collector units read up to three source operands per
instruction from the banks through a crossbar and dispatch 1,536 bits per half-warp. The top level holds its own
logic, the staging SRAMs and the droop and thermal monitor. The four banks (`rf_bank`) and the collector
(`operand_collector`) are hardened partitions.

![Placed top level](runs/lancers_oc-layout.png)

The design is **not signed off**, and the RTL is not frozen. Both partitions are routed to GDS with no router or
DRC markers and miss setup by 28.5 and 35.6 ps. The top is placed and has a clock tree, but its global route
overflows, because the banks' read buses reach the collector's pins sideways through the 6 um channels. Every known
miss is listed in `signoff/pending`.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Load-return throughput | 563 Gb/s | 563.3 Gb/s | bench `+test=workload` |
| Dispatch interval per collector unit | 4 cycles at most | 2.8 cycles (2.6 with inactive lanes) | bench `+test=workload`, `+test=partial` |
| Granted read to operand in its slot | 6 cycles at most | 6 cycles | bench `+test=latency` |
| Last beat to scoreboard release | 12 cycles at most | 11 cycles | bench `+test=latency` |
| Monitor alarm register to east pin | 3 cycles at most | 2 cycles | bench `+test=latency` |
| Coverage, lines and branches | 90% | 100% at every level | `make test TEST_CHECKS=coverage` |
| Mutants caught, all and control | 85% and 70% | top 97% and 100%, bank 90% and 95%, collector 97% and 90% | `make test TEST_CHECKS=mutants` |
| Setup at SS, func, routed | 0 ps or better | bank -28.5 ps, collector -35.6 ps, top not routed | sign-off rf_bank-9, route operand_collector-7 |
| Hold at FF, routed | 0 ps or better | bank +3.1 ps, collector +6 ps | same runs |
| Setup at SS after placement | within 45 ps of 0 | bank +10.1 ps, collector +1.6 ps, top +17.4 ps | rf_bank-6, operand_collector-8, lancers_oc-6 |
| Bank utilization | 53% (51 to 55) | 52.2% placed, 54.7% routed | rf_bank-6, rf_bank-9 |
| Collector utilization | 52% (50 to 54) | 51.2% placed (194 rows), 58.6% routed on 198 rows (5,195 hold cells) | operand_collector-8, -7 |
| Channels between partitions | 12 um at most | 6.0 to 6.1 um | top floorplan, `make own-channels` |
| SLVT share | 25% at most per level | bank 0.3%, collector 0.1% routed, top 12.1% placed | routed and placed runs |
| Static IR drop | 1.0% per partition, 1.5% top | bank 0.25%, others not run | sign-off rf_bank-9 |
| Router and DRC markers | none beyond a stock block's | bank 0, collector 0 router markers | rf_bank-9, operand_collector-7 |
| Sign-off at every level | SIGNOFF PASS | bank FAIL on four listed items, others not run | sign-off rf_bank-9 |

Figures from the bench come from `signoff run --only design,bench,coverage,mutants` at each level. Cells after
placement: 16,349 per bank, 22,551 in the collector and 17,837 of the top's own, about 106,000 in all, with 44
SRAMs (`NUM_CU` = 2). The die was 388.31 x 257.31 um in run lancers_oc-6, before the collector was lowered by 1.08 um. Timing figures of the top rest on views of the placed
partitions and are estimates. The SRAMs have only a typical timing view, so every figure that involves them is an
estimate too.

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

- Pin plan between the banks and the collector: the collector's north columns must lie over the banks' read
  pins as placed, or the banks' pins must follow the columns, before the top can route.
- Setup of the bank's SRAM write data and the collector's dispatch bus after detailed routing, and the scan-enable
  and hold-cell slews, need a setup and slew margin at global route.
- The collector's utilization rose to 58.6% with hold repair and needs its outline reviewed.
- Gate-level simulation stops on RTL assertions that are evaluated before the first reset has reached the
  partitions.
- RTL freeze, the die outline at freeze, the top's sign-off, IR drop and flat timing on routed views.
