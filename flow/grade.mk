# Herbarium-DQP release 1.5: the repaired source at the 1.1 GHz grade's periods

GRADE := 1g1
GRADE_DIR := build/$(GRADE)
GRADE_CONFIG := signoff/herbarium_dqp_$(GRADE).toml
GRADE_MAKE = $(MAKE) FLOW_GRADE=$(GRADE) FLOW_DIR=$(GRADE_DIR)

.PHONY: grade-design

# The source at the grade's clock periods
grade-design: $(GRADE_DIR)/design.json
$(GRADE_DIR)/design.sha: design.json constraints/$(GRADE)/func.sdc scripts/grade_design.py FORCE
	$(call content_stamp)
$(GRADE_DIR)/design.json: $(GRADE_DIR)/design.sha
	python3 scripts/grade_design.py --source design.json --sdc constraints/$(GRADE)/func.sdc --out $@

# Any stage or check of the flow on the grade, as grade-STAGE. Release 1.4's
# frame gives the pins.
grade-%: $(GRADE_DIR)/design.json FORCE
	$(GRADE_MAKE) $*

# The grade's routed netlist, for the simulation checks
GRADE_NETLIST := $(GRADE_DIR)/6_final.v
GRADE_DFT = DFT_DIR=$(GRADE_DIR)/dft GATE_NETLISTS=$(GRADE_NETLIST) \
	SCAN_NETLIST=$(GRADE_NETLIST) SCAN_REPORT=$(GRADE_DIR)/scan_chains.rpt CAPTURE_NETLIST=$(GRADE_NETLIST) \
	GATE_BIST_CASE=$(GRADE_NETLIST)

.PHONY: grade grade-checks grade-cases grade-signoff grade-views-commit grade-mbist-constraints-case grade-doc-picture

# The grade to GDS with its hand-off views and pictures
grade: $(GRADE_DIR)/design.json
	$(GRADE_MAKE) gds views picture final-picture $(GRADE_DIR)/layout.png

# The project's own checks on the grade's routed netlist: four-state reset,
# shift through every chain, capture through the macro bypass, the memory
# test, clock arrivals, threshold shares, the floorplan with its spares,
# equivalence of the placed and routed netlists, and the timing models
grade-checks: grade
	$(MAKE) xcheck-gates scan-shift scan-capture gate-bist $(GRADE_DFT)
	$(GRADE_MAKE) check-clocks check-vt check-floorplan equivalence-place equivalence-final check-timing-model

# Their bad inputs, made from the grade's netlist, placement and models,
# the fixed cases of the clock and threshold checks, and the memory-test
# constraints' search for the test's enable
grade-cases: grade
	$(MAKE) scan-shift-cases scan-capture-cases gate-bist-cases $(GRADE_DFT)
	$(GRADE_MAKE) check-spares-cases check-timing-model-cases check-clocks-cases check-vt-cases
	$(MAKE) grade-mbist-constraints-case

# Release 1.4's frame is the start of the frozen table
grade-signoff: grade
	$(MAKE) grade-checks grade-cases
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)

grade-views-commit: grade
	$(GRADE_MAKE) VIEWS_RELEASE=1.5 views-commit

# The picture for the documents
grade-doc-picture: grade
	cp $(GRADE_DIR)/layout.png doc/layout.png

# The memory-test constraints must find the test's enable on the grade's
# netlist, and stop on a copy in which one macro's write enable is tied low,
# so that no register selects the test side of every macro
GRADE_CONSTRAINTS = FLOW_DIR=$(GRADE_DIR) FLOW_TOOL_OPTIONS=$(PLACE_AND_ROUTE_OPTIONS) \
	FLOW_GRADE_SETTINGS=flow/settings_$(GRADE).tcl CONSTRAINTS_SDC=constraints/$(GRADE)/mbist.sdc
grade-mbist-constraints-case: $(GRADE_NETLIST)
	@mkdir -p $(GRADE_DIR)/constraints_case
	set -o pipefail; $(GRADE_CONSTRAINTS) FLOW_NETLIST=$(GRADE_NETLIST) $(PLACE_AND_ROUTE) \
		scripts/read_constraints.tcl 2>&1 | tee $(GRADE_DIR)/constraints_case/good.log | grep '^constraints:'
	python3 scripts/netlist_case.py --netlist $(GRADE_NETLIST) --output $(GRADE_DIR)/constraints_case/netlist.v \
		--tie 'g_bank[0].u_bank.u_low.u_ram' we_in "1'b0"
	status=0; $(GRADE_CONSTRAINTS) FLOW_NETLIST=$(GRADE_DIR)/constraints_case/netlist.v $(PLACE_AND_ROUTE) \
		scripts/read_constraints.tcl > $(GRADE_DIR)/constraints_case/tied.log 2>&1 || status=$$?; \
		python3 scripts/expect_failure.py --name mbist_enable_not_found --status $$status \
			--log $(GRADE_DIR)/constraints_case/tied.log --verdict 'memory test mode:' \
			--expect '0 registers select the test side of 22 macros'
