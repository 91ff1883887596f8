# Herbarium-DQP

Herbarium-DQP (`herbarium_dqp`) is the dequeue batch packer of a server
processor's hardware queue manager, one per mesh quadrant. Producers enqueue
16-byte events into 48 queues, consumers ask for bursts of 64-byte lines,
and the block packs up to four events into each line, writes it into the
consumer's ring in memory over AXI4, and sends a credit message once the
lines are acknowledged. It is a flat ASAP7 block at 1.0 GHz at the SS
corner, with about 60,000 standard cells, 22 SRAM macros, memory BIST and
16 scan chains.

![Routed layout, run 006](doc/layout.png)

The picture is the routed layout of run 006, signed off in runs 008 to
010, drawn by `make final-picture`.

**Status: signed off.** `make signoff` from a clean checkout (run 010)
rebuilt the layout bit for bit, passed the project's own checks on the
routed netlist and on their bad inputs, and ended in SIGNOFF PASS, with
nothing pending. Runs 008 and 009 passed on the same layout.
`signoff/pending` lists anything that a later run finds open, with its
figure and cause.

**RTL freeze:** the RTL is frozen at commit 732d8a2 (`QUEUES` = 48). The
frozen outline is a die of 166.050 x 262.980 um (43,667.8 um2) around a
core of 161.730 x 258.660 um; `doc/specification.rst` derives it.

## Targets and results

| Target | Bound | Result | Run |
|---|---|---|---|
| Setup, SS, all modes | slack at least 0 | +23.0 ps (func and mbist) | 008 |
| Hold, SS, TT and FF, all modes | slack at least 0 | +12.0 ps at FF | 008 |
| Cells | at most 100,000 (planned 50,000) | 60,063 after synthesis, 71,564 placed with taps and fill | 008 |
| Utilization at floorplan | 56% | 56.01% | 006 |
| Outline | 1.6 times taller than wide | core 161.73 x 258.66 um | 008 |
| Static IR drop, each rail | at most 3% | 1.01% (estimate) | 008 |
| DRC | no class beyond a stock block's | 0 judged in three draws of 92 of 459 windows | 008, 009 |
| SLVT share | at most 25% | 6.5% | 009 |
| Sustained lines a thousand cycles | at least 500 | 599 | 008, bench `workload` |
| Sustained events a thousand cycles | at least 1,000 | 1,000 | 008, bench `workload` |
| First line, request to AWVALID | at most 8 cycles | 7 | 008, every bench run |
| Memory test, all 22 macros | at most 20,000 cycles | 5,136 on RTL, synthesized and routed netlists | 008, 009 |
| Scan | 16 chains within 10% | 588 to 589 cells, shift and bypass capture pass on the routed netlist | 010 |
| Coverage | 90% of lines and branches | 99.9% and 98.0% | 008 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 20 of 20, at the default draw and at seed 2 | 010 |

Figures of power, IR drop and the macro paths rest on the abstract SRAM
models and are estimates.

## Known weaknesses

- The handshake gates take the reset assertion at once, so registers behind
  them see it asynchronously. The crossing check accepts this on the
  written reason in the sign-off configuration and does not verify it.
- A full queue reopens up to three cycles after its event is selected, and
  round robin within a level advances once a candidate pass, so a queue can
  wait up to about 15 lines. The interface page states both.
- The DRC deck judges a sample of the die's windows (three draws of 92 of
  459). About 88,000 markers a draw lie in 15 rules that stock blocks also
  break, which the check does not judge. Most are the via rules V2.M3.AUX.2
  to V7.M8.AUX.2, at signal and grid vias alike (run 008).
- LVS traces the GDS's metal and vias to the cells' pins; the kit has no
  LVS deck, so no device is extracted.
- At 48 queues the third static context macro holds no field. Its pins reach
  scan only through its memory-test comparator, which random patterns seldom
  arm; the capture test needs directed patterns for it.
- The capture test faults the net at each macro pin behind the BIST
  multiplexer, not the multiplexer's functional input, and no ATPG pattern
  set is in the repository.
- Mutants that survive the testbench, at the default draw and `--seed 2`,
  with the reason each has no test: an inverted clock at one level-word
  clock gate (the early level is never captured, because a level write
  squashes the passes in flight; reasoned, not proved); a bank or context
  address bit inverted (the rows are permuted alike for every access, so
  only the scan bypass sees it, which `make scan-capture` covers on the
  netlist); a term of the selector's group offset that only a group pointer
  above 5 reaches, which never occurs at 48 queues; a burst-stage term that
  a property proof, run outside the repository, shows unreachable outside a
  squash; and an emptied queue
  kept as a candidate for one pass while an enqueue is pending, which costs
  a pass but breaks no stated rule.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: testbench, coverage and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check and the four-state reset check |
| `make` | synthesis and layout to GDS, the hand-off views (LEF, Liberty by corner, netlist, SPEF, SDC) and the pictures |
| `make model` | the ordering models of the ring writer and the workload rate model (outside CI) |
| `make signoff` | the whole flow, the project's own checks on the routed netlist and on their bad inputs, and the sign-off command |
| `make cases` | each own check on its bad inputs, every one of which must fail it |

`build/` holds every result; make it a link to a folder outside the
checkout. The tools that the flow needs, and which step each runs, are
listed in `tools/README.rst`. The sign-off command `signoff`, installed on
the machine, is the project's sign-off, and only its SIGNOFF PASS signs the
block off. The project's own scripts cover what it does not measure:
`make xcheck` (four-state reset), `make scan-shift` (shift through every
chain), `make scan-capture` (each macro's address and enable pins seen by a
scan capture through the bypass), `make gate-bist` (memory test on the netlists), `make check-clocks`
(skew and insertion delay at the port registers and macros), `make
check-vt` (SLVT share) and `make check-floorplan` (utilization, keep-outs,
pin sides, macro orientation, chains, layers); each has a `-cases` target
that shows it failing on bad inputs, and `make cases` runs them all.

## Documents

- `doc/specification.rst`: the plan, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, message layouts, registers and behaviour
- `doc/design_review.rst`: review findings, fixes and the tests that cover them
- `doc/ordering_model.rst`: the model checking of the ring writer
- `runs/`: the table of runs and a record of each run that decided something
