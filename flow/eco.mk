# Herbarium-DQP ECO 1 on the routed layout of release 1.0

ECO_NAME := eco1
ECO_DIR := build/$(ECO_NAME)
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := eco/$(ECO_NAME)/rtl.patch eco/$(ECO_NAME)/tb.patch
ECO_CONFIG := signoff/herbarium_dqp_$(ECO_NAME).toml
ECO_START := build/flow/6_final.odb
ECO_ENV := FLOW_DIR=build/flow ECO_DIR=$(ECO_DIR) FLOW_TOOL_OPTIONS=$(PLACE_AND_ROUTE_OPTIONS)
ECO_SOURCE_FILES := $(shell find rtl tb sim -type f | sort)

.PHONY: eco-source eco-synth eco eco-gds eco-views eco-bench eco-checks eco-cases equivalence-eco \
	equivalence-eco-cases eco-views-commit eco-test-released eco-guard-case

# The released source with the ECO's patches, in the build folder
eco-source: $(ECO_SOURCE)/design.json
$(ECO_DIR)/source.sha: $(ECO_PATCHES) $(ECO_SOURCE_FILES) design.json scripts/eco_source.py FORCE
	$(call content_stamp)
$(ECO_SOURCE)/design.json: $(ECO_DIR)/source.sha
	python3 scripts/eco_source.py --out $(ECO_SOURCE) $(ECO_PATCHES)

# A fresh synthesis of the patched RTL, which the ECO's netlist must equal
ECO_RTL = $(shell test -f $(ECO_SOURCE)/design.json && python3 -c \
	'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')
ECO_TB = $(shell test -f $(ECO_SOURCE)/tb/files.f && cat $(ECO_SOURCE)/tb/files.f)
eco-synth: $(ECO_DIR)/synth/synth.v
$(ECO_DIR)/synth.sha: $(ECO_DIR)/source.sha $(ECO_SOURCE)/design.json $(FLOW_SDC) tools/synthesize.tcl FORCE
	$(call content_stamp,QUEUES=$(QUEUES))
$(ECO_DIR)/synth/synth.v: $(ECO_DIR)/synth.sha
	@mkdir -p $(ECO_DIR)/logs
	set -o pipefail; TMPDIR=/tmp $(SYNTHESIZE) $(FLOW_TOP) $(QUEUES) $(ECO_DIR)/synth \
		constraints/func.sdc $(FLOW_PERIOD) $(FLOW_THREADS) $(ECO_RTL) 2>&1 \
		| tee $(ECO_DIR)/logs/synth.log

# The netlist change on the routed database, with its legal places, routes,
# fill, extraction and timing
eco: $(ECO_DIR)/6_final.odb
$(ECO_DIR)/6_final.sha: $(ECO_START) flow/$(ECO_NAME).tcl flow/timing_report.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp)
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.sha
	@mkdir -p $(ECO_DIR)/logs
	set -o pipefail; $(ECO_ENV) $(PLACE_AND_ROUTE) flow/$(ECO_NAME).tcl 2>&1 | tee $(ECO_DIR)/logs/eco.log
$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef: $(ECO_DIR)/6_final.odb

eco-gds: $(ECO_DIR)/6_final.gds
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.def flow/gds.py
	set -o pipefail; klayout -zz -r flow/gds.py -rd design_def=$< -rd gds=$@.tmp \
		-rd platform=$(FLOW_PLATFORM) -rd macros="$(FLOW_MACROS)" -rd empty='fakeram.*' \
		2>&1 | tee $(ECO_DIR)/logs/gds.log
	mv $@.tmp $@

# Hand-off views of the ECO's database
eco-views: $(ECO_DIR)/6_final.gds $(ECO_DIR)/6_final.spef
	$(MAKE) -f flow/views.mk FLOW_DIR=$(ECO_DIR) views check-timing-model

eco-views-commit: eco-views
	$(MAKE) -f flow/views.mk FLOW_DIR=$(ECO_DIR) VIEWS_RELEASE=1.1 views-commit

# The ECO's netlist against the patched RTL. The synthesis stages of the
# release do not describe this netlist, so no hints are given.
equivalence-eco: $(ECO_DIR)/6_final.v $(ECO_SOURCE)/design.json
	$(CHECK_EQUIVALENCE) $< $(ECO_DIR)/no_hints $(ECO_DIR)/equivalence $(QUEUES) $(ECO_RTL)

# The same netlist against the released RTL must fail. The difference
# shows only after a whole memory test, too deep for a trace, so the check
# ends without a proof, on registers that it saw differ.
equivalence-eco-cases: $(ECO_DIR)/6_final.v
	status=0; $(CHECK_EQUIVALENCE) $< $(ECO_DIR)/no_hints $(ECO_DIR)/equivalence_released $(QUEUES) \
		$(FLOW_RTL) > $(ECO_DIR)/equivalence_released.log 2>&1 || status=$$?; \
		tail -n 3 $(ECO_DIR)/equivalence_released.log; \
		python3 scripts/expect_failure.py --name eco_netlist_against_released_rtl --status $$status \
			--log $(ECO_DIR)/equivalence_released.log --verdict 'equivalence: NOT' \
			--expect 'made paired registers differ'

# The patched testbench on the patched RTL, as sign-off runs it
eco-bench: $(ECO_SOURCE)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_DIR)/bench

# The fence check reads a placement before hold repair, whose buffers sit
# where their loads are, so it judges the placement of release 1.0, which
# the ECO keeps; every other floorplan check reads the ECO's layout.
ECO_FLOORPLAN_CHECKS := utilization halos pins macros blockages scan layers

# The project's own checks on the ECO's routed netlist: four-state reset,
# shift through every chain, capture through the macro bypass, the memory
# test, clock arrivals, threshold shares and the floorplan
ECO_DFT = DFT_DIR=$(ECO_DIR)/dft DFT_RTL="$(ECO_RTL)" DFT_TB="$(ECO_TB)" GATE_NETLISTS=$(ECO_DIR)/6_final.v \
	SCAN_NETLIST=$(ECO_DIR)/6_final.v CAPTURE_NETLIST=$(ECO_DIR)/6_final.v GATE_BIST_CASE=$(ECO_DIR)/6_final.v
eco-checks: $(ECO_DIR)/6_final.v $(ECO_SOURCE)/design.json
	$(MAKE) xcheck xcheck-gates scan-shift scan-capture gate-bist $(ECO_DFT)
	python3 scripts/check_clocks.py --def $(ECO_DIR)/6_final.def --settings flow/settings.tcl \
		--sdc $(FLOW_SDC_MAIN) --out $(ECO_DIR)/clocks
	python3 scripts/check_vt.py --settings flow/settings.tcl $(ECO_DIR)/6_final.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan build/flow/2_3_scan.def --placed $(ECO_DIR)/6_final.def \
		$(addprefix --only ,$(ECO_FLOORPLAN_CHECKS))

# The patched memory-test run on the released RTL, which must fail it
eco-test-released: $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO_DIR)/released
	status=0; $(DFT_SIM) --top herbarium_dqp_tb $(DFT_MACROS) -v $(DFT_ICG) $(FLOW_RTL) $(ECO_TB) +test=bist \
		> $(ECO_DIR)/released/bist.log 2>&1 || status=$$?; \
		grep -E '^(ERROR|BENCH)' $(ECO_DIR)/released/bist.log | head -n 6; \
		python3 scripts/expect_failure.py --name eco_bench_on_released_rtl --log $(ECO_DIR)/released/bist.log \
			--status $$status --zero-status --verdict 'BENCH FAIL' \
			--expect 'right after the memory test: context read of consumer 3'

# The ECO script must stop before any change when the test's enable that it
# names is another bit of the memory test's register
eco-guard-case: $(ECO_START)
	@mkdir -p $(ECO_DIR)/guard_case
	status=0; ECO_TEST_REGISTER='u_mbist.bist[14]$$_DFF_P_' FLOW_DIR=build/flow ECO_DIR=$(ECO_DIR)/guard_case \
		FLOW_TOOL_OPTIONS=$(PLACE_AND_ROUTE_OPTIONS) $(PLACE_AND_ROUTE) flow/$(ECO_NAME).tcl \
		> $(ECO_DIR)/guard_case/eco.log 2>&1 || status=$$?; \
		python3 scripts/expect_failure.py --name eco_wrong_test_register --status $$status \
			--log $(ECO_DIR)/guard_case/eco.log --verdict 'is not the memory test' \
			--expect 'selected by u_mbist.bist[15]'; \
		test ! -e $(ECO_DIR)/guard_case/6_final.odb

# Their bad inputs, made from the ECO's netlist, and the released RTL
eco-cases: $(ECO_DIR)/6_final.v $(ECO_SOURCE)/design.json
	$(MAKE) scan-shift-cases scan-capture-cases gate-bist-cases $(ECO_DFT)
	$(MAKE) equivalence-eco-cases eco-test-released eco-guard-case
