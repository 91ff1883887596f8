# Herbarium-DQP

Herbarium-DQP (`herbarium_dqp`) is the dequeue batch packer of a server
processor's hardware queue manager, one per mesh quadrant. Producers enqueue
16-byte events into 48 queues, consumers ask for bursts of 64-byte lines,
and the block packs up to four events into each line, writes it into the
consumer's ring in memory over AXI4, and sends a credit message once the
lines are acknowledged. It is a flat ASAP7 block at 1.0 GHz at the SS
corner, with about 60,000 standard cells, 22 SRAM macros, memory BIST and
16 scan chains. Release 1.2 is its 1.1 GHz grade (`herbarium_dqp_1g1`):
release 1.1's function in a new layout of the same outline and pins, with
spare cells. Release 1.3 is release 1.2 with ECO 2, made in metal alone on
one of those spare cells, so that a memory test leaves every context with
an empty queue mask. Release 1.4 is release 1.3 with 20,125 cells swapped
to a higher-threshold flavour of the same footprint on its routed layout,
every cell in its place and every wire kept, which cuts the standard
cells' leakage at SS by 60.5%.

<img src="doc/layout.png" width="560" alt="Placement with the macros, fences and pin groups named, beside the routed signal wires">

The picture shows the placement of run 013, which release 1.1 keeps with
25 cells added, with the banks, their channels,
the crossbar band, the line buffers, the context macros, the fences and the
pin groups named, beside its routed signal wires (`make doc-picture`).
The same picture of the 1.1 GHz grade, with its spare cells in green,
stands in `doc/layout_1g1.png` (`make grade-doc-picture`), and a close-up
of ECO 2's edit, with the used spare and the five edited nets, in
`doc/eco2_edit.png` (`make eco2-doc-picture`). Release 1.4's swapped cells,
coloured by the flavour that they took, are drawn in `doc/vt_swaps.png`
(`make vt-doc-picture`).

**Status: no release is signed off under the sustained workload that the
interface page defines.** The `workload` run now drives that workload
exactly (every mask holding all queues, 16-line requests), and the block
gives 228 lines and 794 events a thousand cycles against 500 and 1,000
(run 032). The bench, netlist, goal and mutant items of that run are
listed in `signoff/pending`; the coverage check, the power estimate and
the IR drop, which takes its currents from that run, cannot be judged
while the run fails, and the goal and record checks find its figures
unmeasured, since the sign-off command takes no figure from a failing run;
so a sign-off run of any level now ends SIGNOFF FAIL (release 1.4's, run
032), and CI leaves coverage out. Releases 1.0 to 1.4 carry
this line-rate fault and four more (see Known weaknesses); their repair,
in one new layout, is open. Before the workload was corrected, the clean
`make signoff` of all five levels on one commit (0954bf3), on a fresh
clone with an empty build folder and the release bars, ended with exit
status 0 in 2 hours 31 minutes (run 031): the five layouts came out bit
for bit, every own check passed, all 87 bad inputs failed as expected,
and every level gave SIGNOFF PASS with the lighter workload. Release 1.4 is release 1.3 with 20,125 cells swapped to
a higher-threshold twin of the same footprint by `flow/vt_recovery.tcl` on
release 1.3's routed database, with no cell moved and no wire or via
changed (run 028). Its standard cells leak 513.0 uW at SS (100 C, 0.63 V),
60.5% below release 1.3's 1,298.8 uW, and 61.8 uW at TT. No end went under
the 20 ps setup guard in the flow's own timing in any mode, the clock trees
kept their cells and masters, and the views pass the timing-model check at
1.1 GHz. `signoff/herbarium_dqp_1g1_vt.toml`, whose frozen table holds
release 1.3's ports, pins, pin order, outline, placement, clock tree, logic
and every routing layer and via, gave SIGNOFF PASS with `--record` and
again with `--release` (run 029): setup +11.0 ps, hold +16.1 ps, 125.85 mW.
`make` on a fresh clone rebuilt all five layouts bit for bit in 47 minutes
on the machine of run 029 and in 27 minutes in run 031 (DEF SHA-256 prefix
of release 1.4 ee51641496a27d05), with release 1.4's views and picture
equal to the committed ones. Run 031's `make signoff` also took in ECO 2's
own checks as they stand since release 1.4 (the wider mask count and the
spacing check), which release 1.3's `make signoff` (run 026) predates.
`signoff/pending` lists the five items of the `workload` run that the
line-rate fault leaves unmet.

## Releases

| Release | Commit | What changed | Sign-off runs |
|---|---|---|---|
| 1.0 | 38f4ead | first signed-off release: closure fixes D1 to D8, RTL frozen at 1be25b7 | 014 (`make signoff`, clean checkout), 015 (`--release`) |
| 1.1 | 3ed793c | ECO 1 on the layout of release 1.0 (F5); timing models derated in their output arcs and a wider model check (F1); this table (F2); records and IR figures corrected (F3, F4) | 017 (ECO sign-off), 018 (`make signoff`, clean checkout), 019 (`make signoff` on a new machine, then `--release`) |
| 1.2 | e7f0e73 | the 1.1 GHz grade of release 1.1 in the same outline and pins, with spare cells; the memory test's enable found by query (G2); counts named by stage (G4) | 020 (trial), 021 (three layouts), 022 (sign-off, `--record`), 023 (`--release`, clean `make`) |
| 1.3 | 7e6f53b | ECO 2 on the grade's layout in metal alone, one spare cell used (G1); `make signoff` runs its levels side by side (H1) | 024 (ECO layout), 025 (sign-off, `--record`), 026 (`make signoff` with `--release`, clean checkout) |
| 1.4 | da0ae55 | leakage recovery by threshold swap on release 1.3's routed layout, every wire kept; ECO 2's 0.8 ps explained and the mask count widened to net attributes (I1); a clock spacing check of ECO 2's nets (I2) | 027 (plan), 028 (the swap and its attempts), 029 (sign-off, `--record` and `--release`), 030 (`make signoff` on one commit, clean checkout: not ended with exit status 0), 031 (`make signoff` on 0954bf3, clean checkout: exit status 0 in 2 h 31 min, I3 done) |

The commit in this table is the record of each release. The views of each
release stand in `views/release-1.0` to `views/release-1.4`.

**Outline:** a die of 166.050 x 262.980 um (43,667.8 um2) around a core of
161.730 x 258.660 um, fixed at the first RTL freeze and set in the
floorplan settings since; `doc/specification.rst` derives it. At 48 queues
release 1.0 has 60,796 cells after synthesis, 64,239 after placement and
71,009 logic cells once routed, with the clock trees and repair buffers
(runs 013 and 014); the grade has 60,633, 66,431 and 74,880, of which 774
are spare cells (run 022), and ECO 2 keeps those 74,880 cells with one
spare in use (run 025). The requirements estimate 50,000.

## Targets and results

Release 1.3's figures are from ECO 2's sign-off (run 025), release 1.2's
from the grade's sign-off (run 022), release
1.1's from the sign-off of ECO 1 (run 017, on the ECO of commit cdabda8),
release 1.0's from run 013 (commit 1be25b7's RTL), the last two repeated
from a clean checkout (runs 018 and 014). The run records in `runs/` give
the commit of each run. Where a bound differs between the grade and the
base, the grade's comes first.

| Target | Bound | Release 1.4 (threshold swap) | Release 1.3 (ECO 2) | Release 1.2 (1.1 GHz) | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|---|---|---|
| Core clock at SS | 909 ps (1.2 to 1.4), 1,000 ps (1.0, 1.1) | 909 ps | 909 ps | 909 ps | 1,000 ps | 1,000 ps | 029, 025, 022, 017, 013 |
| Grade: ports, pins, pin order, outline | unchanged from release 1.1 | unchanged | unchanged | unchanged | -- | -- | 029, 025, 022 |
| ECO: cells added, removed, moved, resized | at most 30, 0, 0, 0 (ECO 1); release 1.4 its own goals | 0, 0, 0, 20,125 (swap's goals 0, 0, 0, at most 27,473) | 0, 0, 0, 0 (ECO 2's goals 0) | -- | 25, 0, 0, 0 | -- | 029, 025, 017 |
| ECO: nets routed again | at most 60 | 0 (goal 0) | 5 (ECO 2's goal at most 8) | -- | 47 | -- | 029, 025, 017 |
| ECO: ports, pins, pin order, outline, placement, clock trees | unchanged from release 1.0 | unchanged from release 1.3, with logic and every routing layer and via; base layers differ only by the swapped masters | unchanged from release 1.2, with base layers, logic but the background register, and M5 to M9 and V4 to V8 | -- | unchanged | -- | 029, 025, 017 |
| Setup, SS, all modes | slack at least 0 | +11.0 ps | +23.5 ps | +22.7 ps | +43.7 ps | +44.7 ps | 029, 025, 022, 017, 013 |
| Hold, SS, TT and FF, all modes | slack at least 0 | +16.1 ps at FF | +15.3 ps at FF | +15.3 ps at FF | +15.7 ps at FF | +15.7 ps at FF | 029, 025, 022, 017, 013 |
| `lite_clk` offset from `clk` at the pins | 50 ps either way | met | met | met, timed as inter-clock uncertainty | met | met | 029, 025, 022, 017, 013 |
| Cells after synthesis | at most 100,000 (planned 50,000) | 61,429 (release 1.3's reference synthesis) | 61,429 (the ECO's reference synthesis) | 60,633 | 59,397 (the ECO's reference synthesis) | 60,796 | 029, 025, 022, 017, 013 |
| Logic cells, routed | -- | 74,880, of them 774 spare, one used | 74,880, of them 774 spare, one used | 74,880, of them 774 spare | 71,034 | 71,009 | 029, 025, 022, 017, 014 |
| Spare cells | about 1% of the cells, in every region with free rows | as release 1.3, all RVT and unswapped | 85 groups unused and one with its AO22 used, unused groups in all 20 open regions | 86 groups of 8 gates and a tie cell, in all 20 open regions of 4 x 6 | none | none | 029, 025, 022 |
| Die area, frozen outline | at most 43,668 um2 | 43,667.8 um2 | 43,667.8 um2 | 43,667.8 um2 | 43,667.8 um2 | 43,667.8 um2 | 029, 025, 022, 017, 013 |
| Utilization in the frozen outline | 56% at freeze | 55.92% | 55.92% | 55.92% | 56.06% | 56.06% | 029, 025, 022, 017, 013 |
| Static IR drop, VDD and VSS, share of the 0.63 V SS supply | at most 3% each | 1.23% (7.77 mV) and 0.87% (5.47 mV), estimate | 1.23% (7.77 mV) and 0.87% (5.47 mV), estimate | 1.23% (7.77 mV) and 0.87% (5.47 mV), estimate | 1.13% (7.10 mV) and 0.79% (4.99 mV), estimate | 1.13% and 0.79%, estimate | 029, 025, 022, 017, 013 |
| DRC | no class beyond a stock block's | 0 judged on the sampled windows | 0 judged on the sampled windows | 0 judged on the sampled windows | 0 | 0 | 029, 025, 022, 017, 013 |
| SLVT share | at most 25% | 1.8% (028) | 15.1% | 15.1% | 5.9% | 5.9% | 029, 025, 022, 017, 014 |
| Standard-cell leakage at SS (100 C, 0.63 V), `scripts/leakage.py` | release 1.4: at least 50% below release 1.3 | 513.0 uW, 60.5% below | 1,298.8 uW | 1,298.8 uW | -- | -- | 028, 027 |
| Standard-cell leakage at TT (25 C, 0.70 V) | -- | 61.8 uW, 67.7% below | 191.3 uW | 191.3 uW | -- | -- | 028, 027 |
| Cells by threshold, SLVT, LVT, RVT | -- | 1,355, 13,217, 60,308 (1.8%, 17.7%, 80.5%) | 11,333, 16,961, 46,586 (15.1%, 22.7%, 62.2%) | the same as 1.3 | -- | -- | 028, 027 |
| Release 1.4: setup guard in the flow's own timing, SS, every mode | no end taken under 20 ps | met; 3 functional and 4 memory-test ends under 20 ps before and after, moved only with the port reference (0.51 ps) | -- | -- | -- | -- | 028 |
| Release 1.4: clock trees (`clk` insertion and skew at SS) | cells and masters kept | 323.3 ps and 48.3 ps | 323.4 ps and 48.4 ps | -- | -- | -- | 028 |
| Power, sustained workload, TT (sign-off) | release 1.4: not above 126.19 mW | not measured on the defined workload, whose run fails (125.85 mW on the lighter workload, estimate) | not measured (126.2 mW on the lighter workload, estimate) | not measured (126.2 mW on the lighter workload, estimate) | -- | -- | 032; 029, 025, 022 |
| Sustained lines a thousand cycles | at least 500 | 228, missed | 228, missed | not measured | not measured | 228, missed | 032, bench `workload` |
| Sustained events a thousand cycles | at least 1,000 | 794, missed | 794, missed | not measured | not measured | 794, missed | 032, bench `workload` |
| First line, request to AWVALID | at most 8 cycles | 7 | 7 | 7 | 7 | 7 | every bench run |
| Memory test, all 22 macros | at most 20,000 cycles | 5,136 on RTL and the routed netlist | 5,136 on RTL and the synthesized and routed netlists | 5,136 on RTL and the routed netlist | 5,136 on RTL and netlists | 5,136 | 029, 025, 022, 017, 013 |
| Scan | 16 chains within 10% | as release 1.3; shift and capture pass on the routed netlist | 588 to 589 cells, as release 1.2; shift and capture pass on the routed netlist | 588 to 589 cells, spare flops in none; shift and bypass capture pass on the routed netlist | 588 to 589 cells, no flop added; shift and capture pass | the same | 029, 025, 022, 017, 014 |
| Coverage | 90% of lines and branches | not judged while the workload run fails (99.9% and 98.2% with the lighter workload) | the same | the same | the same | the same | 032; 029, 025, 022, 017, 013 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30 and 20 of 20 at the default draw | 27 of 30 and 20 of 20 at the default draw | 27 of 30 and 20 of 20 at the default draw | 27 of 30 and 20 of 20 at the default draw | 27 of 30 and 20 of 20, default draw and seed 2 | 029, 025, 022, 017, 013 |
| Timing model against flat timing, 9 points, func and mbist | each port within 2 ps | 0.90 ps (SS) | 0.90 ps (SS) | largest difference 0.90 ps (SS) | 0.99 ps (SS) | 0.98 ps (SS) | `make vt-views` (028), `make eco2-views` (024), `make grade-checks` (022), `make eco-views`, `make check-timing-model` |

The static IR drop is judged by the sign-off command as a share of its
0.70 V (release 1.2: 1.11% on VDD and 0.78% on VSS; releases 1.0 and 1.1:
1.01% and 0.71%); the table gives the same drops as shares of the 0.63 V on
which the specification sets its limit. The grade's drop uses each macro's
power raised by 10% with the clock, as its limits state. Figures of power
(125.85 mW at 1.1 GHz for release 1.4, 126.2 mW for releases 1.2 and
1.3, 114.7 mW at 1.0 GHz, all on the lighter workload that the `workload`
run drove before run 032), IR
drop and the macro paths rest on the abstract SRAM models and are
estimates.

## Known weaknesses

- Releases 1.0 to 1.4 carry five RTL faults, whose repair in one new
  layout is open:
  - Under the defined sustained workload a burst issues a line only every
    four to five cycles, because stage B waits for a whole new candidate
    pass each time a candidate runs empty (228 lines a thousand cycles at
    48 queues).
  - A burst can end with lines not served while a queue of its mask holds
    events that arrived after its candidate pass, since a pass that found
    four or fewer queues is taken as complete however old it is.
  - A zero-line burst's message can be passed by the message of its
    consumer's later lines, and lines are issued while it waits in its own
    register, against the interface page (Credit messages).
  - A context write that waits across a core reset writes zeros, because
    the reset clears the staging registers while the AXI4-Lite side still
    holds the command.
  - A reset pulse that spans no clock edge opens the handshake gate one
    edge before the synchronous reset acts, so a transfer at that edge
    completes and is then lost, in both clock domains.

- A full queue reopens up to three cycles after its event is selected.
  Within a level a candidate keeps its place until it runs empty, so a
  queue can wait up to `DEPTH` / 4 lines for each other queue of its level
  ahead of it: with 16 full queues of one level at 48 queues, each queue
  is served 10 lines in a row, and a queue waited 144 lines.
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
- The timing models carry one derate a side in their output arcs (1.05
  late, 0.95 early); a path to an output through a macro (1.10 in flat
  timing) would come out short, though none exists today. Their clock-tree
  tables are not derated. The model writer leaves the output arcs
  underated, so the views session scales them, and it finds the early arcs
  by a comment of the writer's own (see `tools/README.rst`).
- The timing-model check pairs input slews with loads (0 ps and 10 fF,
  30 ps and 2 fF, 120 ps and 20 fF) under three clock slews, up to 120 ps
  and 20 fF where the tables reach 319 ps and 23 fF, and leaves out the
  shift mode.
- A memory-test start that a request or event drops leaves `STATUS` bit 2
  and `BIST_DONE` as an earlier test left them; only `STATUS` bit 1, read
  right after the start, tells software that the test runs.
- In releases 1.0 to 1.2 a request offered through a memory test and
  returning credits issues lines from the test's last pattern in the
  context memories; the interface page of those releases tells software to
  return no credits in such a request. Release 1.3 (ECO 2) leaves every
  context at 0, so such a burst ends at once (review row G1).
- After a memory test that a core reset cuts short, the static contexts
  hold part of the test's pattern, which can select queues. The interface
  page says so, and the testbench's model assumes zeros there, which no
  check reads before the context is written again.
- In `dqp_mbist` the register `checkerboard` keeps its name, which the
  frozen layout keeps, but from release 1.3 it is high in the second pass,
  which runs the solid background.
- ECO 2's database is read from the spliced DEF, which holds no dont_touch
  marks. Release 1.4's swap marks the 774 spare cells before it runs; any
  later change on either database must do the same.
- The mask count (`scripts/def_masks.py`) compares wiring statements of
  the two DEFs, not shapes, so wiring rewritten with the same shapes would
  count as a change. It judges each net's wiring, pins and attributes, the
  special nets, the non-default rules and the pins, and the cells by name,
  master and place. Its bad inputs take about 17 minutes, since each reads
  two DEFs of 148 MB.
- ECO 2's route holds every other net as special wiring, so the router
  keeps the kit's spacing but not the clock nets' double-spacing rule.
  `scripts/clock_spacing.py` now measures it (review row I2): the five
  edited nets stay 16.9 um or more from every clock wire under the rule,
  and on M3 and M4 sit at the layer's spacing beside leaf clock nets,
  which carry none. It measures wire segments, patches and via pads, not
  cut, end-of-line or corner rules.
- The port budgets count from the register nearest the mean clock arrival,
  so any change to the tree can pick another reference and move every port
  budget at once: ECO 2 moved it by 0.8 ps (review row I1) and release
  1.4's swapped flops by 0.5 ps.
- No test measures the gap between bursts.
- The ECO's layout is held to seven of the eight floorplan checks; the
  fence check reads a placement before hold repair, so the fences are
  judged on release 1.0's placement, which the ECO keeps, and the 25 new
  cells belong to no fence.
- The ECO's netlist checked against the released RTL, the equivalence
  check's bad input, ends without a proof (status 2, registers seen to
  differ in a simulation run) rather than with a trace, because the
  difference shows only after a whole memory test. ECO 2's netlist
  against the same RTL ended NOT EQUAL in run 024, but with no answer in
  run 030 (at 1, 4 and 8 threads, on another machine of the same kind),
  so its case now asks for what ECO 1's asks for; the stricter form,
  `make equivalence-eco2-cases-strict`, fails there and is a listed miss.
  Release 1.4's netlist against that RTL ended NOT EQUAL in the first
  attempt of run 030 and with no answer in the second, on the same commit,
  so the verdict depends on the run; its case asks the same as ECO 1's,
  and `make equivalence-vt-cases-strict` is a listed miss too. In run
  031 ECO 2's ended with no answer again and release 1.4's NOT EQUAL.
  Every form fails on a proof.
- Mutants that survive the testbench at the default draw (13, 15, 27) and
  at `--seed 2` (5, 11, 24), in run 013 and again on the patched RTL of
  release 1.1 (run 017, and a run of the ECO configuration's mutants at
  `--seed 2` on the same build), with the reason each has no test:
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

- The grade's spare flip-flops are clocked by `clk`, so the tree reaches
  86 sinks that do no work, and a change that uses one must keep that
  clock. The kit has no multiplexer cell, so each group's `AO22x1` stands
  for one. The spare check judges a fixed 4 x 6 grid of regions, and a
  region under a quarter free rows (4 of the 24) may hold no group.
- The grade's trial (run 020) had no spare cells, and its cell area was
  not measured.
- Release 1.4's swap leaves the 135 SLVT clock gates (73.9 uW of the
  513.0 uW at SS) and keeps 1,357 cells on the inputs' early hold paths,
  since swaps there reordered near-equal paths and left `axi_wready`'s
  timing model 3.1 ps off flat timing (run 028). Its guard lets the 4 ends
  that were under 20 ps before move with the port budgets' reference, by
  0.51 ps at most, and the swap leaves 2,769 functional ends between 20
  and 40 ps of setup slack, against 134 before.
- Release 1.4's sign-off setup margin is +11.0 ps, against +23.5 ps in
  release 1.3, on a static context macro's read into the selector. The
  swap's guard is in the flow's own timing, which reads 20.7 ps there; on
  the macro paths the sign-off reads about 10 ps less than the flow.
- At FF, the kit's RVT `XOR2` and `XNOR2` cells come from a newer Liberty
  file whose `A` to `Y` group the slow file's cell lacks, so the flow's
  own timing passes that group by; 71 of release 1.4's swaps went to such
  masters, and only the sign-off's hold at FF judges them.
- The leakage figures take each cell's leakage without state conditions
  from the kit's Liberty, with no state probabilities from a workload, and
  the macros' leakage is the abstract models' typical view at both
  corners, an estimate.
- `make signoff` took about 3.5 hours on 15 cores for four levels (run
  026), and 2 hours 31 minutes for five on a faster machine of the same
  kind (run 031: `make` 27 minutes, then three rounds of about 40, 41 and
  43 minutes), measured once. Its memory limit rests on the samples of
  runs 025, 030 and 031, taken once a minute, which can miss a
  shorter peak. The first round, release 1.4's sign-off run beside the own
  checks of the five levels, reached 44.4 GB of 47 in run 030; since
  0954bf3 that sign-off run starts 8 minutes into the round, and the
  round then peaked at 25.1 GB and the whole run at 36.3 GB, with two
  sign-off runs side by side (run 031). The 8-minute staggers keep the
  testbench builds apart by time alone.
- Run 026's clone was brought forward twice while it ran, to take ECO 2's
  recorded figures and a fix of the spare check's message, each before any
  step read the changed file (the record lists both).

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the landing checks that CI runs: testbench and mutants (coverage is left out while the workload run fails), the ECO configuration's lock, design and bench checks on the patched copy, the flow through placement, equivalence of the placed netlist, the early sign-off, the floorplan check and the four-state reset check, for the grade its flow through placement, lock and design checks, equivalence of its placed netlist, early sign-off, floorplan check and spare cases, for ECO 2 its lock, design and bench checks on its patched copy and the extended `bist` run on release 1.2's source, which must fail, and for release 1.4 its lock, design and bench checks, the footprint guard and the bad inputs of the footprint guard, the leakage report (on the grade's placed layout) and the timing guard (on committed excerpts of its files); 18 minutes on 15 cores with the simulations running beside the flow, while a sign-off run of release 1.4 ran beside it |
| `make` | synthesis and layout of release 1.0 to GDS, ECO 1 on it (release 1.1), the 1.1 GHz grade (release 1.2), ECO 2 on the grade (release 1.3), the threshold swap on ECO 2 (release 1.4), the hand-off views of all five and the pictures |
| `make views` | the hand-off views in `build/flow/views`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode, and a manifest with each file's size, SHA-256 and commit |
| `make views-commit` | copies the LEF and the three Liberty files of release 1.0 into `views/release-1.0`, which the sign-off command holds equal to a fresh build |
| `make check-timing-model` | each port's setup, hold and output arrival from the timing model against flat timing of the routed netlist, at three clock slews, input slews and loads, in the functional and memory-test modes, at each corner |
| `make eco` | ECO 1 (`flow/eco1.tcl`) on the routed database of release 1.0, into `build/eco1`; `make eco-source` applies the patches of `eco/eco1` to a copy of the source, and `make eco-synth` synthesizes that copy for the equivalence reference |
| `make eco-views`, `make eco-views-commit` | the views of release 1.1 from the ECO's database and their model check, and the copy into `views/release-1.1` |
| `make eco-checks`, `make eco-cases` | the own checks on the ECO's routed netlist, and their bad inputs with the patched bench on the released RTL (`make eco-test-released`) and the ECO's netlist against the released RTL |
| `make eco-bench`, `make equivalence-eco` | the ECO configuration's lock, design and bench checks; the ECO's netlist against the patched RTL |
| `make doc-picture` | the layout picture of this page |
| `make dft-tables` | the generated tables of the integration notes and the memory test and scan description |
| `make proof` | the property proofs behind the mutant survivors, and `make proof-cases` their bad inputs (outside CI, about 8 minutes) |
| `make model` | the ordering models of the ring writer and the workload rate model (outside CI) |
| `make grade`, `make grade-STAGE` | the 1.1 GHz grade to GDS with its views and pictures in `build/1g1`, or one stage or check of the flow on it (`make grade-place`, `make grade-check-floorplan`); `GRADE_DIR=FOLDER` lays out a trial elsewhere |
| `make grade-checks`, `make grade-cases` | the own checks on the grade's routed netlist (four-state reset, shift, capture, memory test, clocks, SLVT, floorplan with spares, equivalence of the placed and routed netlists, timing models), and their bad inputs |
| `make grade-views-commit`, `make grade-doc-picture` | the copy of the grade's LEF and Liberty into `views/release-1.2`, and its picture `doc/layout_1g1.png` |
| `make eco2`, `make eco2-source`, `make eco2-synth` | ECO 2 on the grade's routed database into `build/eco2`: the edit on a spare cell (`flow/eco2.tcl`), the route of the edited nets alone with every other wire held (`flow/eco2_route.tcl`), the splice into the edited DEF, its database, extraction and timing; the patched copy of the source, and its synthesis for the equivalence reference |
| `make eco2-views`, `make eco2-views-commit`, `make eco2-doc-picture` | the views of release 1.3 and their model check, the copy into `views/release-1.3`, and the close-up `doc/eco2_edit.png` |
| `make eco2-checks`, `make eco2-cases`, `make eco2-masks` | the own checks on ECO 2's routed netlist (as for the grade, and the masks that changed, counted from the two DEFs), and their bad inputs: the masks count on a shifted M5 wire, a moved cell and a cut DEF, a region whose spares are used, the extended `bist` run on release 1.2's source (`make eco2-test-released`), the ECO's netlist against release 1.1's RTL and the edit given another register (`make eco2-guard-case`) |
| `make eco2-bench`, `make equivalence-eco2` | ECO 2's lock, design and bench checks; its netlist against its patched RTL |
| `make vt`, `make vt-gds` | release 1.4's swap on ECO 2's routed database into `build/vt` (`flow/vt_recovery.tcl`, after the footprint guard `make vt-footprint-guard`), with its netlist, extraction and timing, and the GDS streamed from its DEF |
| `make vt-views`, `make vt-views-commit`, `make vt-doc-picture` | the views of release 1.4 and their model check, the copy into `views/release-1.4`, and the picture `doc/vt_swaps.png` |
| `make vt-checks`, `make vt-cases` | the own checks on release 1.4's routed netlist (as for ECO 2, with the clocks before and after, the masks with the swapped cells listed, the per-mode timing guard `make vt-timing` and the leakage `make vt-leakage`), and their bad inputs: the guard, the leakage report, the footprint guard, the simulation checks and the netlist against release 1.1's RTL |
| `make leakage LEAKAGE_DEF=DEF`, `make vt-footprint` | the standard-cell leakage of any DEF at SS and TT by flavour and class, and the footprint guard over the kit's three flavours |
| `make equivalence-vt` | release 1.4's netlist against release 1.3's patched RTL |
| `make signoff` | the whole flow; then the project's own checks on the routed netlists of release 1.0, ECO 1, the grade, ECO 2 and release 1.4 and on their bad inputs, the five levels side by side (`make checks-release`, `checks-eco1`, `checks-grade`, `checks-eco2`, `checks-vt`) beside the sign-off command on release 1.4 (`make signoff-vt`, which starts 8 minutes late); then the sign-off command on the other four levels' configurations, two at a time (`make signoff-release`, `signoff-eco1`, `signoff-grade`, `signoff-eco2`); each sign-off run takes 6 threads; each of these targets runs alone after `make`. `SIGNOFF_OPTIONS=--release` holds every level to the release bars |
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
orientation, chains, layers, and the grade's spare cells by region), `make
check-timing-model` and the table script of `make dft-tables`; each has a
`-cases` target that shows it failing on bad inputs, and `make cases` runs
them all. The grade's memory-test constraints find the test's enable by
query and stop unless exactly one register selects the test side of every
macro (`make grade-mbist-constraints-case`), and the ECO script stops on a
wrong name for it (`make eco-guard-case`).

## Documents

- `doc/specification.rst`: the plan, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, message layouts, registers and behaviour
- `doc/design_review.rst`: review findings, fixes and the tests that cover them
- `doc/integration.rst`: outline, pins, supplies, clocks, resets, budgets and programming, for the engineer who places the block
- `doc/test.rst`: the memory test and scan description, with the macro-to-controller map and the chains
- `doc/ordering_model.rst`: the model checking of the ring writer
- `views/release-1.0` to `views/release-1.4`: the committed abstract and timing models of each release (generated by `make views-commit`, `make eco-views-commit`, `make grade-views-commit`, `make eco2-views-commit` and `make vt-views-commit`)
- `eco/eco1`, `eco/eco2`: the RTL and testbench changes of ECO 1 and ECO 2, as patches on the released source (ECO 2's after ECO 1's)
- `runs/`: the table of runs and a record of each run that decided something
