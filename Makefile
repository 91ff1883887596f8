# Herbarium-DQP build

SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk
include tools/sim.mk
include tests/proof/proof.mk

# A grade's own run of the flow leaves out the rules of the release
ifeq ($(FLOW_GRADE),)
include flow/grade.mk
endif

# The layouts of releases 1.0 to 1.4 and their ECO, leakage and sign-off
# rules (flow/eco.mk, eco2.mk, leakage.mk and vt.mk, with eco/ and their
# configurations in signoff/) build at commit 6f4b350, not at this one.

SIGNOFF_CONFIG := $(GRADE_CONFIG)
SIGNOFF_JOBS ?= 6
SIGNOFF_OPTIONS ?=

.PHONY: all test model signoff bench cases dft-tables dft-tables-cases

# Build release 1.5's layout, its hand-off views (GDS, LEF, Liberty by
# corner, netlist, SPEF, SDC by mode and a manifest) and its pictures
all: grade

# The checks of every landing
test:
	scripts/ci_checks.sh

# Ordering models and the workload rate model, outside CI
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	model/run.sh --faults
	python3 model/workload_rate.py

# The testbench alone, as sign-off runs it
bench: grade-design
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/bench

# Release 1.5 to GDS, the project's own checks on its routed netlist with
# their bad inputs, and the sign-off command, each step alone after make all
signoff: all
	$(MAKE) -j 1 grade-checks reset-sync
	$(MAKE) -j 1 cases
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)

# Feed each own check its bad inputs, every one of which must fail it
cases: all
	$(MAKE) -j 1 grade-cases xcheck-cases reset-sync-cases
	$(GRADE_MAKE) -j 1 check-floorplan-cases dft-tables-cases

# Tables of the integration and test pages, from the routed layout of the run
# that DOC_RUN names; make grade-dft-tables writes them for release 1.5
DOC_RUN ?= 034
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
