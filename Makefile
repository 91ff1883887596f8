# Herbarium-DQP build

SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk
include tools/sim.mk
include tests/proof/proof.mk

# A grade's own run of the flow leaves out the rules of the releases that
# it starts from
ifeq ($(FLOW_GRADE),)
include flow/eco.mk
include flow/grade.mk
include flow/eco2.mk
include flow/leakage.mk
include flow/vt.mk
endif

SIGNOFF_CONFIG := signoff/herbarium_dqp.toml
SIGNOFF_JOBS ?= 6
SIGNOFF_OPTIONS ?=

.PHONY: all test model signoff eco-signoff bench cases release-cases dft-tables dft-tables-cases

# Build the layout of release 1.0, ECO 1 on it (release 1.1), the 1.1 GHz
# grade of release 1.1 (release 1.2), ECO 2 on the grade (release 1.3) and
# the leakage recovery on ECO 2 (release 1.4), the hand-off views of each
# (GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode and a manifest)
# and the pictures
all: gds views picture final-picture $(FLOW_DIR)/layout.png eco-synth eco-views grade eco2-design eco2-synth \
	eco2-views eco2-picture vt-views vt-picture

# The checks of every landing
test:
	scripts/ci_checks.sh

# Ordering models and the workload rate model, outside CI
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	model/run.sh --faults
	python3 model/workload_rate.py

# The testbench alone, as sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/bench

# Every level to GDS, the project's own checks on each routed netlist with
# their bad inputs, and the sign-off command on release 1.0, ECO 1, the
# grade, ECO 2 and the leakage recovery, each run at SIGNOFF_JOBS threads
# so that together they fit the machine's cores and memory: one run held
# 13 to 24 GB after its testbench builds, which took up to 27 GB, and two
# side by side with own checks reached 40 GB of the 47 (run 025). Five
# sign-off runs take three rounds of at most two, so the first round holds
# one run, the leakage recovery's, beside the own checks of the five
# levels, which used to take a round of their own; the other four follow
# SIGNOFF_PARALLEL at a time.
# Within a level the steps run one at a time, and no step rebuilds the
# layouts, which make all has built, so each target below runs alone after
# make all. SIGNOFF_OPTIONS=--release holds every level to the release
# bars.
ROUTED_NETLIST := $(FLOW_DIR)/6_final.v
SIGNOFF_PARALLEL ?= 2
SIGNOFF_LEVELS := release eco1 grade eco2 vt
.PHONY: $(addprefix checks-,$(SIGNOFF_LEVELS)) $(addprefix signoff-,$(SIGNOFF_LEVELS))

signoff: all
	$(MAKE) -j 6 $(addprefix checks-,$(SIGNOFF_LEVELS)) signoff-vt
	$(MAKE) -j $(SIGNOFF_PARALLEL) $(addprefix signoff-,$(filter-out vt,$(SIGNOFF_LEVELS)))

checks-release:
	$(MAKE) -j 1 xcheck xcheck-gates scan-shift scan-capture gate-bist GATE_NETLISTS=$(ROUTED_NETLIST) \
		SCAN_NETLIST=$(ROUTED_NETLIST) CAPTURE_NETLIST=$(ROUTED_NETLIST)
	$(MAKE) -j 1 check-clocks check-vt check-floorplan equivalence-final check-timing-model
	$(MAKE) -j 1 release-cases
checks-eco1:
	$(MAKE) -j 1 eco-checks equivalence-eco eco-cases
checks-grade:
	$(MAKE) -j 1 grade-checks grade-cases
checks-eco2:
	$(MAKE) -j 1 eco2-checks equivalence-eco2 eco2-cases
checks-vt:
	$(MAKE) -j 1 vt-checks equivalence-vt vt-cases

# The second of each pair starts SIGNOFF_STAGGER seconds late, so that the
# testbench builds at the start of two runs, which take the most memory, do
# not overlap. The leakage recovery's run starts as late in the first round,
# so that its testbench builds do not overlap the first builds of the five
# levels' own checks: together they reached 44.4 GB of the 47 (run 030).
SIGNOFF_STAGGER ?= 480
signoff-release:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)
signoff-eco1:
	sleep $(SIGNOFF_STAGGER)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)
signoff-grade:
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)
signoff-eco2:
	sleep $(SIGNOFF_STAGGER)
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)
signoff-vt:
	sleep $(SIGNOFF_STAGGER)
	signoff run $(VT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)

# ECO 1: the project's own checks on its routed netlist and their bad
# inputs, its equivalence with the patched RTL, and its sign-off
eco-signoff: all
	$(MAKE) eco-checks equivalence-eco eco-cases
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)

# Feed each own check its bad inputs, every one of which must fail it
cases: all
	$(MAKE) release-cases

release-cases:
	$(MAKE) xcheck-cases scan-shift-cases scan-capture-cases gate-bist-cases SCAN_NETLIST=$(ROUTED_NETLIST) \
		CAPTURE_NETLIST=$(ROUTED_NETLIST)
	$(MAKE) check-clocks-cases check-vt-cases check-floorplan-cases dft-tables-cases \
		check-timing-model-cases

# Tables of the integration and test pages, from the routed layout of the run
# that DOC_RUN names
DOC_RUN ?= 011
DFT_TABLES = python3 scripts/dft_tables.py --def $(FLOW_DIR)/6_final.def --netlist $(FLOW_DIR)/6_final.v \
	--liberty $(foreach corner,$(FLOW_CORNERS),$(FLOW_VIEWS)/$(FLOW_TOP)_$(corner).lib)

dft-tables: views
	$(DFT_TABLES) --scan-report $(FLOW_DIR)/scan_chains.rpt --run $(DOC_RUN) --out doc/generated

# The table script must stop on a missing chain, a missing macro and a DEF
# that it cannot read
dft-tables-cases: views
	$(DFT_TABLES) --scan-report tests/cases/dft_tables_chain_missing.rpt --out build/dft_tables_case; \
		test $$? -eq 1
	python3 scripts/dft_tables.py --def tests/cases/dft_tables_macro_missing.def --netlist $(FLOW_DIR)/6_final.v \
		--liberty $(foreach corner,$(FLOW_CORNERS),$(FLOW_VIEWS)/$(FLOW_TOP)_$(corner).lib) \
		--scan-report $(FLOW_DIR)/scan_chains.rpt --out build/dft_tables_case; test $$? -eq 1
	python3 scripts/dft_tables.py --def tests/cases/dft_tables_unreadable.def --netlist $(FLOW_DIR)/6_final.v \
		--liberty $(foreach corner,$(FLOW_CORNERS),$(FLOW_VIEWS)/$(FLOW_TOP)_$(corner).lib) \
		--scan-report $(FLOW_DIR)/scan_chains.rpt --out build/dft_tables_case; test $$? -eq 1
