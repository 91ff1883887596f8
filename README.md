# Herbarium-DQP

Herbarium-DQP (`herbarium_dqp`) is the dequeue batch packer of a server
processor's hardware queue manager, one per mesh quadrant. Producers enqueue
16-byte events into 48 queues, consumers ask for bursts of 64-byte lines,
and the block packs up to four events into each line, writes it into the
consumer's ring in memory over AXI4, and sends a credit message once the
lines are acknowledged. It is a flat ASAP7 block with about 61,000 standard
cells after synthesis, 22 SRAM macros, memory BIST and 16 scan chains.
Release 1.5 is the current release: the source with five RTL faults of
releases 1.0 to 1.4 repaired, laid out afresh at the 1.1 GHz grade
(`herbarium_dqp_1g1`, 909 ps at SS) with spare cells, in release 1.4's
outline and pins.

<img src="doc/layout.png" width="560" alt="Placement with the macros, fences and pin groups named, beside the routed signal wires">

The picture shows release 1.5's placement (run 034), with the banks, their
channels, the crossbar band, the line buffers, the context macros, the
fences, the pin groups and the spare cells (green) named, beside its routed
signal wires (`make grade-doc-picture`). The pictures of earlier releases
stand in `doc/layout_1g1.png` (release 1.2), `doc/eco2_edit.png` (ECO 2's
edit in release 1.3) and `doc/vt_swaps.png` (release 1.4's swapped cells);
they were drawn at commit 6f4b350.

**Status: release 1.5 is signed off.** `make signoff` on a clean checkout of 060fa4e with an empty build folder (run 035) rebuilt the layout to GDS, passed every own check on its routed netlist with every bad input failing as expected, and gave SIGNOFF PASS with exit status 0 in 60 minutes: 31 checks passed, the locked limits and the recorded figures compared, setup +41.8 ps and hold +11.1 ps across the modes and corners, 125.01 mW on the defined sustained workload (an estimate, on the abstract SRAM models). Under that workload the block gives 641 lines and 1,000 events a thousand cycles against 500 and 1,000, first line 7 cycles against 8, and the memory test 5,136 cycles against 20,000. `signoff/pending` is empty. The release bars (`--release`) were not run on this layout. CI (`make test`) passed on a clean clone of 060fa4e with an empty environment in 5.4 minutes. Open: `make reset-sync-strict` (a reset pulse that clears only the first flip-flop of a synchronizer) fails and is a listed miss (design review row J7), and release 1.5 carries no threshold swap, so its standard cells leak 1,303.1 uW at SS against release 1.4's 513.0 uW.

Releases 1.0 to 1.4 carry the five faults that release 1.5 repairs (run
033, design review section Review of release 1.5):

- Under the sustained workload that the interface page defines they give
  228 lines and 794 events a thousand cycles against 500 and 1,000,
  because stage B waits for a whole new candidate pass each time a
  candidate runs empty.
- A burst can end with lines not served while a queue of its mask holds
  events that arrived after its candidate pass.
- A zero-line burst's message can be passed by the message of its
  consumer's later lines, and lines are issued while it waits.
- A context write that waits across a core reset writes zeros.
- A reset pulse that spans no clock edge lets a transfer complete and then
  drops it, in both clock domains.

Their sign-off runs up to run 031 measured the line rate and the power on
a lighter workload than the one that the interface page defines; on the
defined workload release 1.4's sign-off ends SIGNOFF FAIL (run 032).

## Releases

| Release | Commit | What changed | Sign-off runs |
|---|---|---|---|
| 1.0 | 38f4ead | first signed-off release: closure fixes D1 to D8, RTL frozen at 1be25b7 | 014 (`make signoff`, clean checkout), 015 (`--release`) |
| 1.1 | 3ed793c | ECO 1 on the layout of release 1.0 (F5); timing models derated in their output arcs and a wider model check (F1); this table (F2); records and IR figures corrected (F3, F4) | 017 (ECO sign-off), 018 (`make signoff`, clean checkout), 019 (`make signoff` on a new machine, then `--release`) |
| 1.2 | e7f0e73 | the 1.1 GHz grade of release 1.1 in the same outline and pins, with spare cells; the memory test's enable found by query (G2); counts named by stage (G4) | 020 (trial), 021 (three layouts), 022 (sign-off, `--record`), 023 (`--release`, clean `make`) |
| 1.3 | 7e6f53b | ECO 2 on the grade's layout in metal alone, one spare cell used (G1); `make signoff` runs its levels side by side (H1) | 024 (ECO layout), 025 (sign-off, `--record`), 026 (`make signoff` with `--release`, clean checkout) |
| 1.4 | da0ae55 | leakage recovery by threshold swap on release 1.3's routed layout, every wire kept; ECO 2's 0.8 ps explained and the mask count widened to net attributes (I1); a clock spacing check of ECO 2's nets (I2) | 027 (plan), 028 (the swap and its attempts), 029 (sign-off, `--record` and `--release`), 030 (`make signoff` on one commit, clean checkout: not ended with exit status 0), 031 (`make signoff` on 0954bf3, clean checkout: exit status 0 in 2 h 31 min, I3 done) |
| 1.5 | 060fa4e | five RTL faults of releases 1.0 to 1.4 repaired (line rate, early burst end, zero-line message order, context write across a core reset, short reset pulse) with a test each; the architecture change reviewed again (J1 to J9); laid out afresh at the 1.1 GHz grade in release 1.4's outline and pins, views made at 110cd38 and their sign-off figures recorded at 6d00389 | 033 (RTL repair), 034 (layout and sign-off, `--record`), 035 (`make signoff`, clean checkout: failed the record check at 110cd38, exit status 0 at 060fa4e) |

The commit in this table is the record of each release. The views of each
release stand in `views/release-1.0` to `views/release-1.5`.

**Outline:** a die of 166.050 x 262.980 um (43,667.8 um2) around a core of
161.730 x 258.660 um, fixed at the first RTL freeze and set in the
floorplan settings since; `doc/specification.rst` derives it. At 48 queues
release 1.5 has 61,106 cells after synthesis and 73,138 logic cells once
routed, with the clock trees, repair buffers and 720 spare cells (run 034).
Release 1.0 had 60,796 and 71,009 (runs 013 and 014), and the grade of
release 1.2 60,633 and 74,880 (run 022). The requirements estimate 50,000.

## Targets and results

Release 1.5's figures are from its sign-off (run 034, repeated by `make
signoff` from a clean checkout in run 035), release 1.4's from
run 029 and run 032, release 1.3's from ECO 2's sign-off (run 025), release
1.2's from the grade's sign-off (run 022), release 1.1's from the sign-off
of ECO 1 (run 017, on the ECO of commit cdabda8), release 1.0's from run 013
(commit 1be25b7's RTL), the last two repeated from a clean checkout (runs
018 and 014). The run records in `runs/` give the commit of each run. Where
a bound differs between the grade and the base, the grade's comes first.
Releases 1.0 to 1.4 carry the five RTL faults named above.

| Target | Bound | Release 1.5 | Release 1.4 (threshold swap) | Release 1.3 (ECO 2) | Release 1.2 (1.1 GHz) | Release 1.1 | Release 1.0 | Run |
|---|---|---|---|---|---|---|---|---|
| Core clock at SS | 909 ps (1.2 to 1.4), 1,000 ps (1.0, 1.1) | 909 ps | 909 ps | 909 ps | 909 ps | 1,000 ps | 1,000 ps | 034, 029, 025, 022, 017, 013 |
| Grade: ports, pins, pin order, outline | unchanged from release 1.1 | unchanged from release 1.4 (frozen table from its frame) | unchanged | unchanged | unchanged | -- | -- | 034, 029, 025, 022 |
| ECO: cells added, removed, moved, resized | at most 30, 0, 0, 0 (ECO 1); release 1.4 its own goals | -- (a new layout) | 0, 0, 0, 20,125 (swap's goals 0, 0, 0, at most 27,473) | 0, 0, 0, 0 (ECO 2's goals 0) | -- | 25, 0, 0, 0 | -- | 029, 025, 017 |
| ECO: nets routed again | at most 60 | -- | 0 (goal 0) | 5 (ECO 2's goal at most 8) | -- | 47 | -- | 029, 025, 017 |
| ECO: ports, pins, pin order, outline, placement, clock trees | unchanged from release 1.0 | -- | unchanged from release 1.3, with logic and every routing layer and via; base layers differ only by the swapped masters | unchanged from release 1.2, with base layers, logic but the background register, and M5 to M9 and V4 to V8 | -- | unchanged | -- | 029, 025, 017 |
| Setup, SS, all modes | slack at least 0 | +41.8 ps | +11.0 ps | +23.5 ps | +22.7 ps | +43.7 ps | +44.7 ps | 034, 029, 025, 022, 017, 013 |
| Hold, SS, TT and FF, all modes | slack at least 0 | +11.1 ps | +16.1 ps at FF | +15.3 ps at FF | +15.3 ps at FF | +15.7 ps at FF | +15.7 ps at FF | 034, 029, 025, 022, 017, 013 |
| `lite_clk` offset from `clk` at the pins | 50 ps either way | met | met | met | met, timed as inter-clock uncertainty | met | met | 034, 029, 025, 022, 017, 013 |
| Cells after synthesis | at most 100,000 (planned 50,000) | 61,106 | 61,429 (release 1.3's reference synthesis) | 61,429 (the ECO's reference synthesis) | 60,633 | 59,397 (the ECO's reference synthesis) | 60,796 | 034, 029, 025, 022, 017, 013 |
| Logic cells, routed | -- | 73,138, of them 720 spare | 74,880, of them 774 spare, one used | 74,880, of them 774 spare, one used | 74,880, of them 774 spare | 71,034 | 71,009 | 034, 029, 025, 022, 017, 014 |
| Spare cells | about 1% of the cells, in every region with free rows | 80 groups of 8 gates and a tie cell, all unused, in all 20 open regions of 4 x 6 | as release 1.3, all RVT and unswapped | 85 groups unused and one with its AO22 used, unused groups in all 20 open regions | 86 groups of 8 gates and a tie cell, in all 20 open regions of 4 x 6 | none | none | 034, 029, 025, 022 |
| Die area, frozen outline | at most 43,668 um2 | 43,667.8 um2 | 43,667.8 um2 | 43,667.8 um2 | 43,667.8 um2 | 43,667.8 um2 | 43,667.8 um2 | 034, 029, 025, 022, 017, 013 |
| Utilization in the frozen outline | 56% at freeze | 56.29% | 55.92% | 55.92% | 55.92% | 56.06% | 56.06% | 034, 029, 025, 022, 017, 013 |
| Static IR drop, VDD and VSS, share of the 0.63 V SS supply | at most 3% each | 1.23% (7.76 mV) and 0.87% (5.45 mV), estimate | 1.23% (7.77 mV) and 0.87% (5.47 mV), estimate | 1.23% (7.77 mV) and 0.87% (5.47 mV), estimate | 1.23% (7.77 mV) and 0.87% (5.47 mV), estimate | 1.13% (7.10 mV) and 0.79% (4.99 mV), estimate | 1.13% and 0.79%, estimate | 034, 029, 025, 022, 017, 013 |
| DRC | no class beyond a stock block's | 0 judged on the sampled windows | 0 judged on the sampled windows | 0 judged on the sampled windows | 0 judged on the sampled windows | 0 | 0 | 034, 029, 025, 022, 017, 013 |
| SLVT share | at most 25% | 15.6% | 1.8% (028) | 15.1% | 15.1% | 5.9% | 5.9% | 034, 029, 025, 022, 017, 014 |
| Standard-cell leakage at SS (100 C, 0.63 V), `scripts/leakage.py` | release 1.4: at least 50% below release 1.3 | 1,303.1 uW (no threshold swap) | 513.0 uW, 60.5% below | 1,298.8 uW | 1,298.8 uW | -- | -- | 034, 028, 027 |
| Standard-cell leakage at TT (25 C, 0.70 V) | -- | 193.3 uW | 61.8 uW, 67.7% below | 191.3 uW | 191.3 uW | -- | -- | 034, 028, 027 |
| Cells by threshold, SLVT, LVT, RVT | -- | 11,405, 15,214, 46,519 (15.6%, 20.8%, 63.6%) | 1,355, 13,217, 60,308 (1.8%, 17.7%, 80.5%) | 11,333, 16,961, 46,586 (15.1%, 22.7%, 62.2%) | the same as 1.3 | -- | -- | 034, 028, 027 |
| Release 1.4: setup guard in the flow's own timing, SS, every mode | no end taken under 20 ps | -- | met; 3 functional and 4 memory-test ends under 20 ps before and after, moved only with the port reference (0.51 ps) | -- | -- | -- | -- | 028 |
| Release 1.4: clock trees (`clk` insertion and skew at SS) | cells and masters kept | -- | 323.3 ps and 48.3 ps | 323.4 ps and 48.4 ps | -- | -- | -- | 028 |
| Power, sustained workload, TT (sign-off) | release 1.4: not above 126.19 mW | 125.01 mW on the defined workload, estimate | not measured on the defined workload, whose run fails (125.85 mW on the lighter workload, estimate) | not measured (126.2 mW on the lighter workload, estimate) | not measured (126.2 mW on the lighter workload, estimate) | -- | -- | 034, 032; 029, 025, 022 |
| Sustained lines a thousand cycles | at least 500 | 641 | 228, missed | 228, missed | not measured | not measured | 228, missed | 034, 032, bench `workload` |
| Sustained events a thousand cycles | at least 1,000 | 1,000 | 794, missed | 794, missed | not measured | not measured | 794, missed | 034, 032, bench `workload` |
| First line, request to AWVALID | at most 8 cycles | 7 | 7 | 7 | 7 | 7 | 7 | every bench run |
| Memory test, all 22 macros | at most 20,000 cycles | 5,136 on RTL and the routed netlist | 5,136 on RTL and the routed netlist | 5,136 on RTL and the synthesized and routed netlists | 5,136 on RTL and the routed netlist | 5,136 on RTL and netlists | 5,136 | 034, 029, 025, 022, 017, 013 |
| Scan | 16 chains within 10% | 16 chains of 588 to 589 cells, spare flops in none; shift and capture pass on the routed netlist | as release 1.3; shift and capture pass on the routed netlist | 588 to 589 cells, as release 1.2; shift and capture pass on the routed netlist | 588 to 589 cells, spare flops in none; shift and bypass capture pass on the routed netlist | 588 to 589 cells, no flop added; shift and capture pass | the same | 034, 029, 025, 022, 017, 014 |
| Coverage | 90% of lines and branches | 100% of lines, 98.7% of branches | not judged while the workload run fails (99.9% and 98.2% with the lighter workload) | the same | the same | the same | the same | 034, 032; 029, 025, 022, 017, 013 |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30 (2 more proved equivalent) and 19 of 20 in control | 27 of 30 and 20 of 20 at the default draw | 27 of 30 and 20 of 20 at the default draw | 27 of 30 and 20 of 20 at the default draw | 27 of 30 and 20 of 20 at the default draw | 27 of 30 and 20 of 20, default draw and seed 2 | 034, 029, 025, 022, 017, 013 |
| Timing model against flat timing, 9 points, func and mbist | each port within 2 ps | 0.93 ps (SS) | 0.90 ps (SS) | 0.90 ps (SS) | largest difference 0.90 ps (SS) | 0.99 ps (SS) | 0.98 ps (SS) | `make grade-checks` (034), `make vt-views` (028), `make eco2-views` (024), `make grade-checks` (022), `make eco-views`, `make check-timing-model` |

The static IR drop is judged by the sign-off command as a share of its
0.70 V (release 1.5: 1.11% on VDD and 0.78% on VSS); the table gives the same
drops as shares of the 0.63 V on which the specification sets its limit.
The grade's drop uses each macro's power raised by 10% with the clock, as
its limits state. Release 1.5's power is measured on the sustained workload
that the interface page defines; the figures of releases 1.0 to 1.4
(125.85 mW for release 1.4, 126.2 mW for releases 1.2 and 1.3, 114.7 mW at
1.0 GHz) were measured on the lighter workload that the `workload` run
drove before run 032. Figures of power, IR drop and the macro paths rest on
the abstract SRAM models and are estimates.

## Known weaknesses

Of release 1.5:

- Release 1.5 has no threshold swap. Its standard cells leak 1,303.1 uW at
  SS (100 C, 0.63 V) and 193.3 uW at TT, against release 1.4's 513.0 uW
  and 61.8 uW, with 11,405 SLVT cells (15.6%) (`scripts/leakage.py` on run
  034's DEF). The swap of release 1.4 (`flow/vt_recovery.tcl`) runs at
  commit 6f4b350 and was not repeated on this layout.
- A reset pulse too short to clear both flip-flops of a synchronizer's
  first chain, below the kit's minimum pulse width, can clear the first
  alone, and the handshakes then stay open until the next edge, before
  the registers are reset (design review row J7). `make
  reset-sync-strict` drives that case, fails, and is a listed miss.
- Synthesis leaves out the full adder `FAx1`, whose sum-from-carry arc
  the timing model writer does not follow (run 034).
- An AXI4-Lite access that the core took in the last cycles before a core
  reset, and whose response had not yet reached the AXI4-Lite side, is
  carried out again after the reset; a `BIST_CTRL` write then starts the
  memory test after the reset (design review row J6). A write that
  completes while `rst_n` is asserted may be undone by the reset (row J8).
  The interface page states both; no test drives either.
- The staging registers have no reset, so they read as unknown after
  power-on until software writes them.
- A queue that a line empties can stay a candidate that gives nothing for
  some lines, across the change from one burst to the next too (the
  interface page, section Lines, gives the bound), and a burst ends for
  want of events on queue state up to two cycles old, so an event that
  arrives in the last two cycles before the end waits for the consumer's
  next request.
- The reference model lets a queue emptied up to four lines back keep a
  candidate's place (`CANDIDATE_LAG`), two lines fewer than the interface
  page allows across two bursts. On a line with a free slot after such a
  six-line case it reports a candidate that gave nothing as an error. No
  run of the regression reaches that case. The case was read from the RTL
  and driven once in a scratch copy of the testbench at 48 queues, which
  is not in the repository and is no run of record; the model reported the
  error there. The model was left as it is.
- No test measures the gap between bursts; the specification's "no idle
  cycle" between bursts rests on the pipeline's design and the workload
  figures.
- Within a level the round-robin order is not fixed by the interface page,
  and no bound is given on how many lines in a row can pass over a queue
  with events while other queues of its level are served, and no test
  checks one.
- The zero-line test of the `credit` run reports, but does not check, that
  the bursts behind a waiting zero-line message wait too, since the
  interface page gives no count of request registers. The context-command
  test of the `queues` run bounds each command at 100 AXI4-Lite cycles,
  loose against the 9 measured. The next-request test of the `select` run
  judges a queue emptied in a burst's last four lines from the reference
  model's record, not from the selector, and runs at one seed.
- At 96 queues (a scratch copy with that default) every run passes, but
  the `candidates` run needs about 136,000 cycles and so passes only with
  its watchdog raised above 120,000 (run 033).
- The DRC deck judges a sample of the die's windows (92 of 459 a draw).
  About 89,000 markers a draw (88,956 in run 035) lie in 15 rules that
  stock blocks also break, which the check does not judge. Most are the
  via rules V2.M3.AUX.2 to V7.M8.AUX.2, at signal and grid vias alike
  (runs 008 and 035).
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
- After a memory test that a core reset cuts short, the static contexts
  hold part of the test's pattern, which can select queues. The interface
  page says so, and the testbench's model assumes zeros there, which no
  check reads before the context is written again.
- In `dqp_mbist` the register `checkerboard` keeps its name, which the
  frozen layout keeps, but from release 1.3 it is high in the second pass,
  which runs the solid background.
- The port budgets count from the register nearest the mean clock arrival,
  so any change to the tree can pick another reference and move every port
  budget at once: ECO 2 moved it by 0.8 ps (review row I1) and release
  1.4's swapped flops by 0.5 ps.
- The spare flip-flops are clocked by `clk`, so the tree reaches
  80 sinks that do no work, and a change that uses one must keep that
  clock. The kit has no multiplexer cell, so each group's `AO22x1` stands
  for one. The spare check judges a fixed 4 x 6 grid of regions, and a
  region under a quarter free rows (4 of the 24) may hold no group.
- At FF, the kit's RVT `XOR2` and `XNOR2` cells come from a newer Liberty
  file whose `A` to `Y` group the slow file's cell lacks, so the flow's
  own timing passes that group by, and only the sign-off's hold at FF
  judges them.
- The leakage figures take each cell's leakage without state conditions
  from the kit's Liberty, with no state probabilities from a workload, and
  the macros' leakage is the abstract models' typical view at both
  corners, an estimate.
- Mutants that survive the testbench at the default draw in run 034, on
  release 1.5's source, with the reason each has no test (the draw
  numbers them afresh for each source):
  - 13, an inverted clock at one level-word clock gate: the levels change
    only inside the cycle of a level write or a reset, which `make
    proof-level-gate` proves, and a level write squashes every pass in
    that cycle (`squash` in the burst engine). That no register takes the
    levels in such a cycle otherwise is reasoned from the RTL, not proved.
  - 15, a bank address bit inverted: the rows are permuted alike for every
    access, so only the scan bypass sees it, which `make scan-capture`
    covers on the netlist. Reasoned, not proved.
  - 23, the core reset of the request register's ready flag removed: the
    handshake gate holds `req_ready` low through the reset, and the flag is
    computed each cycle from the reset fill count, so the mutant raises
    `req_ready` at most one edge earlier after a reset, when the registers
    behind it are already out of reset. No page fixes that edge. Reasoned,
    not proved.
  - 28, a term of the selector's group offset that only a group pointer
    above 5 reaches: `make proof-select` proves that no group pointer
    passes group 5 at 48 queues (a k-induction proof that rests on a rank
    lemma checked by SAT calls), run again on release 1.5's selector.
  - 94, the context-read condition taken out of the logic of `CTX_CMD`'s
    read-back value: in the cycle of a context read the command's own
    write is still the request, so the mutant writes the value that the
    register already holds. Reasoned, not proved.

Of releases 1.0 to 1.4, whose layouts build at commit 6f4b350:

- In releases 1.0 to 1.2 a request offered through a memory test and
  returning credits issues lines from the test's last pattern in the
  context memories; the interface page of those releases tells software to
  return no credits in such a request. Release 1.3 (ECO 2) leaves every
  context at 0, so such a burst ends at once (review row G1).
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
| `make test` | the landing checks that CI runs: the testbench, coverage and mutants of release 1.5 (beside the flow), its flow through placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, the floorplan check and its bad inputs, the spare cells' bad inputs, the four-state reset check and the reset synchronizer check with its bad inputs; 9.5 minutes on 15 cores, with a sign-off run and the own checks running beside it on 15 cores |
| `make` | synthesis and layout of release 1.5 to GDS in `build/1g1`, its hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each mode and a manifest with each file's size, SHA-256 and commit) and its pictures |
| `make grade-STAGE` | one stage or check of the flow on release 1.5 (`make grade-place`, `make grade-global-route`, `make grade-check-floorplan`); `GRADE_DIR=FOLDER` lays out a trial elsewhere |
| `make grade-checks`, `make grade-cases` | the own checks on the routed netlist (four-state reset, shift through every chain, capture through the macro bypass, memory test, clock arrivals, SLVT share, floorplan with spares, equivalence of the placed and routed netlists, timing models), and their bad inputs |
| `make reset-sync`, `make reset-sync-cases` | the reset synchronizer alone under a 2 ps pulse, a clear of either first-chain flip-flop and a long reset, and its two bad inputs |
| `make grade-views-commit`, `make grade-doc-picture`, `make grade-dft-tables` | the copy of the LEF and Liberty into `views/release-1.5`, the picture `doc/layout.png`, and the generated tables in `doc/generated` |
| `make bench` | the sign-off command's lock, design and testbench checks alone, into `build/bench` |
| `make proof`, `make proof-cases` | the property proofs behind the mutant survivors and their bad inputs (outside CI, about 20 minutes) |
| `make model` | the ordering models of the ring writer and the workload rate model (outside CI) |
| `make signoff` | `make`, then the own checks and the reset synchronizer check, then `make cases`, then one sign-off run of `signoff/herbarium_dqp_1g1.toml` with 6 threads; `SIGNOFF_OPTIONS=--release` holds it to the release bars |
| `make cases` | each own check on its bad inputs, every one of which must fail it |

The layouts of releases 1.0 to 1.4, ECO 1, ECO 2, the threshold swap, the
leakage report and their sign-off configurations build at commit 6f4b350
(`flow/eco.mk`, `eco2.mk`, `leakage.mk` and `vt.mk`, `eco/` and the other
configurations in `signoff/` stay in the tree for that commit, outside the
build and CI). Release 1.4's outline, rows, macros and signal pins, which
release 1.5 keeps, are committed as `flow/release-1.4-frame.def`, written by
`scripts/def_frame.py` from release 1.4's routed DEF; to write it again,
check out 6f4b350, run `make vt`, and run `python3 scripts/def_frame.py
build/vt/6_final.def --release 1.4 --out flow/release-1.4-frame.def`.

`build/` holds every result; make it a link to a folder outside the
checkout. The tools that the flow needs, their versions, and which step each
runs are listed in `tools/README.rst`. The sign-off command `signoff`,
installed on the machine, is the project's sign-off, and only its SIGNOFF
PASS signs the block off. The project's own scripts cover what it does not
measure: `make xcheck` (four-state reset), `make reset-sync` (the reset
synchronizer's handshake gate), `make scan-shift` (shift through every
chain), `make scan-capture` (each macro's address and enable pins seen by a
scan capture through the bypass), `make gate-bist` (memory test on the
netlists), `make check-clocks` (skew and insertion delay at the port
registers and macros), `make check-vt` (SLVT share), `make check-floorplan`
(utilization in the frozen outline, keep-outs, pin sides, macro
orientation, chains, layers, and the spare cells by region), `make
check-timing-model` and the table script of `make dft-tables`; each has a
`-cases` target that shows it failing on bad inputs, and `make cases` runs
them all. The memory-test constraints find the test's enable by query and
stop unless exactly one register selects the test side of every macro
(`make grade-mbist-constraints-case`). The flow checks run on release 1.5
through their `grade-` forms (`make grade-check-clocks`), and `make
grade-checks` hands the simulation checks its routed netlist.

## Documents

- `doc/specification.rst`: the plan, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, message layouts, registers and behaviour
- `doc/design_review.rst`: review findings, fixes and the tests that cover them
- `doc/integration.rst`: outline, pins, supplies, clocks, resets, budgets and programming, for the engineer who places the block
- `doc/test.rst`: the memory test and scan description, with the macro-to-controller map and the chains
- `doc/ordering_model.rst`: the model checking of the ring writer
- `views/release-1.0` to `views/release-1.5`: the committed abstract and timing models of each release (release 1.5's generated by `make grade-views-commit`, the others at commit 6f4b350)
- `eco/eco1`, `eco/eco2`: the RTL and testbench changes of ECO 1 and ECO 2, as patches on the released source (ECO 2's after ECO 1's)
- `runs/`: the table of runs and a record of each run that decided something
