# Herbarium-DQP

Herbarium-DQP (`herbarium_dqp`) is the dequeue batch packer of a server
processor's hardware queue manager, one per mesh quadrant. Producers enqueue
16-byte events into 48 queues, consumers ask for bursts of 64-byte lines,
and the block packs up to four events into each line, writes it into the
consumer's ring in memory over AXI4, and sends a credit message once the
lines are acknowledged. It is a flat ASAP7 block at 1.0 GHz at the SS
corner, with about 60,000 standard cells, 22 SRAM macros, memory BIST and
16 scan chains.

<img src="doc/layout.png" width="560" alt="Placement with the macros, fences and pin groups named, beside the routed signal wires">

The picture shows the placement of run 013, with the banks, their channels,
the crossbar band, the line buffers, the context macros, the fences and the
pin groups named, beside its routed signal wires (`make doc-picture`).

**Status: release 1.0, signed off.** Release 1.0 is the annotated tag
`v1.0` on commit 38f4ead. From a clean checkout of that commit, `make
signoff` rebuilt the layout bit for bit, passed every own check on the
routed netlist and on its bad inputs, and ended in SIGNOFF PASS (run 014),
and `signoff run signoff/herbarium_dqp.toml --release` passed (run 015).
The closure fixes (design review rows D1 to D8) are in, and the RTL is
frozen again at commit 1be25b7 (`QUEUES` = 48). `signoff/pending` is empty.
Commits after the tag add only the records of those runs and this status.

**Outline:** a die of 166.050 x 262.980 um (43,667.8 um2) around a core of
161.730 x 258.660 um, fixed at the first RTL freeze and set in the
floorplan settings since; `doc/specification.rst` derives it. The design
has about 60,800 cells at 48 queues (run 013), beside the requirements'
estimate of 50,000.

## Targets and results

Figures are from run 013 (commit 1be25b7's RTL, the layout of release 1.0)
unless the table says otherwise; run 014 repeated every one of them within
the record's 2% from a clean checkout of 38f4ead, and the run records in
`runs/` give the commit of each run.

| Target | Bound | Result | Run |
|---|---|---|---|
| Setup, SS, all modes | slack at least 0 | +44.7 ps | 013 |
| Hold, SS, TT and FF, all modes | slack at least 0 | +15.7 ps at FF | 013 |
| `lite_clk` offset from `clk` at the pins | 50 ps either way | timed as inter-clock uncertainty in every mode and corner, met | 011, 013 |
| Cells | at most 100,000 (planned 50,000) | 60,796 after synthesis | 013 |
| Die area, frozen outline | at most 43,668 um2 | 43,667.8 um2 | 013 |
| Utilization in the frozen outline | 56% at freeze | 56.06% | 013 |
| Static IR drop, each rail | at most 3% | 1.01% VDD, 0.71% VSS (estimate) | 013 |
| DRC | no class beyond a stock block's | 0 judged on the sampled windows | 013 |
| SLVT share | at most 25% | 5.9% | 014 |
| Sustained lines a thousand cycles | at least 500 | 599 | 013, bench `workload` |
| Sustained events a thousand cycles | at least 1,000 | 1,000 | 013, bench `workload` |
| First line, request to AWVALID | at most 8 cycles | 7 | 013, every bench run |
| Memory test, all 22 macros | at most 20,000 cycles | 5,136 on RTL and netlists | 013 |
| Scan | 16 chains within 10% | 588 to 589 cells; shift and bypass capture pass on the routed netlist | 014 |
| Coverage | 90% of lines and branches | 99.9% and 98.2% | 013 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 20 of 20, at the default draw and at seed 2 | 013 |
| Timing model against flat timing | each port within 2 ps | largest difference 0.97 ps (SS) | 014 |

Figures of power, IR drop and the macro paths rest on the abstract SRAM
models and are estimates.

## Known weaknesses

- A full queue reopens up to three cycles after its event is selected, and
  round robin within a level advances once a candidate pass, so a queue can
  wait up to about 15 lines. The interface page states both.
- The DRC deck judges a sample of the die's windows (92 of 459 a draw).
  About 88,000 markers a draw lie in 15 rules that stock blocks also break,
  which the check does not judge. Most are the via rules V2.M3.AUX.2 to
  V7.M8.AUX.2, at signal and grid vias alike (run 008).
- LVS traces the GDS's metal and vias to the cells' pins; the kit has no
  LVS deck, so no device is extracted.
- The capture test faults the net at each macro pin behind the BIST
  multiplexer, not the multiplexer's functional input. No ATPG pattern set
  is in the repository, and no constraint mode times capture (`test_mode`
  high with `scan_en` low).
- The timing models carry the block's 5% derate in their input checks but
  not in their output arcs, so a parent that times the model without the
  same derate on the instance sees clock-to-output about 5% early. The
  integration notes say so.
- The timing-model check compares each port at the tables' first input
  slew and the 10 fF load, in the functional mode only.
- A memory-test start that a request or event drops leaves `STATUS` bit 2
  and `BIST_DONE` as an earlier test left them; only `STATUS` bit 1, read
  right after the start, tells software that the test runs.
- A request offered through a memory test is taken right after the test,
  before software can write the contexts again; the interface page asks
  software to stop both sources first, and no test covers a request with
  credit in that window.
- No test measures the gap between bursts.
- Mutants that survive the testbench at the default draw (13, 15, 27) and
  at `--seed 2` (5, 11, 24), both in run 013, with the reason each has no
  test:
  - 13, an inverted clock at one level-word clock gate: the levels change
    only inside the cycle of a level write or a reset, which `make
    proof-level-gate` proves, and a level write stops every pass load,
    which `make proof-burst` proves. That no register takes the levels in
    such a cycle otherwise is reasoned from the RTL, not proved.
  - 5, a term of the burst engine's refresh pass inverted: a refresh pass
    in stage A2 always finds its burst in stage B and not ending, which
    `make proof-burst` proves.
  - 15 and 11, a bank or static context address bit inverted: the rows
    are permuted alike for every access, so only the scan bypass sees it,
    which `make scan-capture` covers on the netlist. Reasoned, not proved.
  - 27, a term of the selector's group offset that only a group pointer
    above 5 reaches: `make proof-select` proves that no group pointer
    passes group 5 at 48 queues (a k-induction proof that rests on a rank
    lemma checked by 192 SAT calls).
  - 24, an emptied queue kept as a candidate for one pass while an enqueue
    to another queue is pending: it loads with a count of zero, so only the
    timing of a pass changes and no stated rule breaks. Reasoned, not
    proved.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: testbench, coverage and mutants, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check and the four-state reset check |
| `make` | synthesis and layout to GDS, the hand-off views and the pictures |
| `make views` | the hand-off views in `build/flow/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, and a manifest with each file's size, SHA-256 and commit |
| `make views-commit` | copies the LEF and the three Liberty files into `views/`, which the sign-off command holds equal to a fresh build |
| `make check-timing-model` | each port's setup, hold and output arrival from the timing model against flat timing of the routed netlist, at each corner |
| `make doc-picture` | the layout picture of this page |
| `make dft-tables` | the generated tables of the integration notes and the memory test and scan description |
| `make proof` | the property proofs behind the mutant survivors, and `make proof-cases` their bad inputs (outside CI, about 8 minutes) |
| `make model` | the ordering models of the ring writer and the workload rate model (outside CI) |
| `make signoff` | the whole flow, the project's own checks on the routed netlist and on their bad inputs, and the sign-off command |
| `make cases` | each own check on its bad inputs, every one of which must fail it |

`build/` holds every result; make it a link to a folder outside the
checkout. The tools that the flow needs, their versions, and which step each
runs are listed in `tools/README.rst`. The sign-off command `signoff`,
installed on the machine, is the project's sign-off, and only its SIGNOFF
PASS signs the block off. The project's own scripts cover what it does not
measure: `make xcheck` (four-state reset), `make scan-shift` (shift through
every chain), `make scan-capture` (each macro's address and enable pins
seen by a scan capture through the bypass), `make gate-bist` (memory test
on the netlists), `make check-clocks` (skew and insertion delay at the port
registers and macros), `make check-vt` (SLVT share), `make check-floorplan`
(utilization in the frozen outline, keep-outs, pin sides, macro
orientation, chains, layers), `make check-timing-model` and the table
script of `make dft-tables`; each has a `-cases` target that shows it
failing on bad inputs, and `make cases` runs them all.

## Documents

- `doc/specification.rst`: the plan, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, message layouts, registers and behaviour
- `doc/design_review.rst`: review findings, fixes and the tests that cover them
- `doc/integration.rst`: outline, pins, supplies, clocks, resets, budgets and programming, for the engineer who places the block
- `doc/test.rst`: the memory test and scan description, with the macro-to-controller map and the chains
- `doc/ordering_model.rst`: the model checking of the ring writer
- `views/`: the committed abstract and timing models (generated by `make views-commit`)
- `runs/`: the table of runs and a record of each run that decided something
