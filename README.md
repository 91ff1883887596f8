# Herbarium-DQP

Herbarium-DQP (`herbarium_dqp`) is the dequeue batch packer of a server
processor's hardware queue manager, one per mesh quadrant. Producers enqueue
16-byte events into 48 queues, consumers ask for bursts of 64-byte lines,
and the block packs up to four events into each line, writes it into the
consumer's ring in memory over AXI4, and sends a credit message once the
lines are acknowledged. It is a flat ASAP7 block at 1.0 GHz at the SS
corner, with about 60,000 standard cells, 22 SRAM macros, memory BIST and
16 scan chains.

![Routed layout, run 003](doc/layout.png)

The picture is the routed layout of run 003, drawn by `make final-picture`.

**Status: not signed off.** The last whole run of the sign-off command
(run 004) ended in SIGNOFF FAIL. Each open item stands in `signoff/pending`
with its figure and cause; the main ones are setup at SS (fixed in the RTL
since, not yet through a whole sign-off), static IR drop and DRC markers in
the power grid's via stacks.

## Targets and results

| Target | Bound | Result | Run |
|---|---|---|---|
| Setup, SS, all modes | slack at least 0 | -49.2 ps routed (run 004); +25.9 ps at placement after the RTL fix | 004, 005 |
| Hold, SS and FF, all modes | slack at least 0 | +13.9 ps at FF | 004 |
| Cells | at most 100,000 (planned 50,000) | 60,085 after synthesis | 005 |
| Utilization at floorplan | 56% | 56.0% | 005 |
| Outline | 1.6 times taller than wide | core 161.73 x 258.66 um | 005 |
| Static IR drop | at most 3% | 6.19% (estimate) | 004 |
| SLVT share | at most 25% | 8.6% at placement | 005 |
| Sustained lines a thousand cycles | at least 500 | 599 | bench `workload`, 005 |
| Sustained events a thousand cycles | at least 1,000 | 1,000 | bench `workload`, 005 |
| First line, request to AWVALID | at most 8 cycles | 7 | every bench run, 005 |
| Memory test | at most 20,000 cycles | 5,136 (RTL and netlists) | bench `bist`, 004 |
| Scan | 16 chains within 10% | 575 to 576 cells | 002 |
| Coverage | 90% of lines and branches | 99.8% and 97.8% | 004 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, control passed | 005 |

Figures of power, IR drop and the macro paths rest on the abstract SRAM
models and are estimates.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: testbench, coverage and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check and the four-state reset check |
| `make` | synthesis and layout to GDS, the hand-off views (LEF, Liberty by corner, netlist, SPEF, SDC) and the pictures |
| `make model` | the ordering models of the ring writer and the workload rate model (outside CI) |
| `make signoff` | the whole flow, the project's own checks and the sign-off command |

`build/` holds every result; make it a link to a folder outside the
checkout. The tools that the flow needs, and which step each runs, are
listed in `tools/README.rst`. The sign-off command `signoff`, installed on
the machine, is the project's sign-off, and only its SIGNOFF PASS signs the
block off. The project's own scripts cover what it does not measure:
`make xcheck` (four-state reset), `make scan-shift` (shift through every
chain), `make gate-bist` (memory test on the netlists), `make check-clocks`
(skew and insertion delay at the port registers and macros), `make
check-vt` (SLVT share) and `make check-floorplan` (utilization, keep-outs,
pin sides, macro orientation, chains, layers); each has a `-cases` target
that shows it failing on bad inputs.

## Documents

- `doc/specification.rst`: the plan, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, message layouts, registers and behaviour
- `doc/design_review.rst`: review findings, fixes and the tests that cover them
- `doc/ordering_model.rst`: the model checking of the ring writer
- `runs/`: the table of runs and a record of each run that decided something
