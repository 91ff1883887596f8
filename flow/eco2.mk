# Herbarium-DQP ECO 2 on the routed layout of the 1.1 GHz grade

ECO2_DIR := build/eco2
ECO2_SOURCE := $(ECO2_DIR)/source
ECO2_PATCHES := $(ECO_PATCHES) eco/eco2/rtl.patch $(wildcard eco/eco2/tb.patch)
ECO2_CONFIG := signoff/herbarium_dqp_1g1_eco2.toml

.PHONY: eco2-source eco2-synth

# Release 1.1's source with ECO 2's patches, in the build folder
eco2-source: $(ECO2_SOURCE)/design.json
$(ECO2_DIR)/source.sha: $(ECO2_PATCHES) $(ECO_SOURCE_FILES) design.json scripts/eco_source.py FORCE
	$(call content_stamp)
$(ECO2_SOURCE)/design.json: $(ECO2_DIR)/source.sha
	python3 scripts/eco_source.py --out $(ECO2_SOURCE) $(ECO2_PATCHES)

# The patched copy's description at the grade's clock periods, which the
# ECO's sign-off reads, so that its bench and workload run at 909 ps
.PHONY: eco2-design
eco2-design: $(ECO2_DIR)/design.json
$(ECO2_DIR)/design.sha: $(ECO2_SOURCE)/design.json constraints/1g1/func.sdc scripts/grade_design.py FORCE
	$(call content_stamp)
$(ECO2_DIR)/design.json: $(ECO2_DIR)/design.sha
	python3 scripts/grade_design.py --source $(ECO2_SOURCE)/design.json --sdc constraints/1g1/func.sdc --out $@

# A fresh synthesis of the patched RTL at the grade's clock, which the
# ECO's netlist must equal; a change of the testbench alone keeps it
ECO2_RTL = $(shell test -f $(ECO2_SOURCE)/design.json && python3 -c \
	'import json; print(" ".join(json.load(open("$(ECO2_SOURCE)/design.json"))["files"]))')
ECO2_TB = $(shell test -f $(ECO2_SOURCE)/tb/files.f && cat $(ECO2_SOURCE)/tb/files.f)
ECO2_PERIOD := $(shell sed -n 's/^set core_period \([0-9]*\)$$/\1/p' constraints/1g1/func.sdc)
eco2-synth: $(ECO2_DIR)/synth/synth.v
$(ECO2_DIR)/synth.sha: $(ECO_PATCHES) eco/eco2/rtl.patch $(filter rtl/%,$(ECO_SOURCE_FILES)) \
		$(wildcard constraints/1g1/*.sdc) tools/synthesize.tcl FORCE | $(ECO2_SOURCE)/design.json
	$(call content_stamp,QUEUES=$(QUEUES))
$(ECO2_DIR)/synth/synth.v: $(ECO2_DIR)/synth.sha
	@mkdir -p $(ECO2_DIR)/logs
	set -o pipefail; TMPDIR=/tmp $(SYNTHESIZE) $(FLOW_TOP) $(QUEUES) $(ECO2_DIR)/synth \
		constraints/1g1/func.sdc $(ECO2_PERIOD) $(FLOW_THREADS) $(ECO2_RTL) 2>&1 \
		| tee $(ECO2_DIR)/logs/synth.log

# The edit on the grade's routed database, the edited nets routed alone on
# M2 to M4 with every other wire held, their wiring spliced into the edited
# DEF, and the database, netlist, extraction and timing of the result
ECO2_FLOW_ENV := FLOW_TOOL_OPTIONS=$(PLACE_AND_ROUTE_OPTIONS) FLOW_GRADE_SETTINGS=flow/settings_1g1.tcl
ECO2_COMMON := flow/settings.tcl flow/settings_1g1.tcl flow/load.tcl $(wildcard constraints/1g1/*.sdc) \
	$(PLACE_AND_ROUTE_OPTIONS)
ECO2_SCRIPTS := flow/eco2.tcl flow/eco2_route.tcl flow/eco2_database.tcl flow/eco2_final.tcl flow/read_kit.tcl \
	flow/timing_report.tcl scripts/def_splice.py

.PHONY: eco2-start eco2 eco2-gds eco2-views eco2-views-commit

# The grade's routed database, built first where it is missing or stale
eco2-start: $(GRADE_DIR)/design.json build/flow/2_3_scan.def
	$(GRADE_MAKE) final

eco2: $(ECO2_DIR)/6_final.odb
$(ECO2_DIR)/6_final.sha: eco2-start $(ECO2_SCRIPTS) $(ECO2_COMMON) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(GRADE_DIR)/6_final.def $(filter-out eco2-start FORCE,$^); } | sha256sum > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$(@F): inputs changed"; fi
$(ECO2_DIR)/6_final.odb: $(ECO2_DIR)/6_final.sha
	@mkdir -p $(ECO2_DIR)/logs
	set -o pipefail; FLOW_DIR=$(GRADE_DIR) ECO_DIR=$(ECO2_DIR) $(ECO2_FLOW_ENV) $(PLACE_AND_ROUTE) flow/eco2.tcl 2>&1 \
		| tee $(ECO2_DIR)/logs/eco.log
	set -o pipefail; FLOW_DIR=$(GRADE_DIR) ECO_DIR=$(ECO2_DIR) $(ECO2_FLOW_ENV) $(PLACE_AND_ROUTE) \
		flow/eco2_route.tcl 2>&1 | tee $(ECO2_DIR)/logs/route.log
	python3 scripts/def_splice.py --into $(ECO2_DIR)/edit.def --routed $(ECO2_DIR)/routed.def \
		--nets $(ECO2_DIR)/edit.txt --out $(ECO2_DIR)/6_final.def
	set -o pipefail; ECO_DIR=$(ECO2_DIR) $(PLACE_AND_ROUTE) flow/eco2_database.tcl 2>&1 \
		| tee $(ECO2_DIR)/logs/database.log
	set -o pipefail; FLOW_DIR=$(ECO2_DIR) $(ECO2_FLOW_ENV) $(PLACE_AND_ROUTE) flow/eco2_final.tcl 2>&1 \
		| tee $(ECO2_DIR)/logs/final.log
$(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.v $(ECO2_DIR)/6_final.spef: $(ECO2_DIR)/6_final.odb

eco2-gds: $(ECO2_DIR)/6_final.gds
$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_final.def flow/gds.py
	set -o pipefail; klayout -zz -r flow/gds.py -rd design_def=$< -rd gds=$@.tmp \
		-rd platform=$(FLOW_PLATFORM) -rd macros="$(FLOW_MACROS)" -rd empty='fakeram.*' \
		2>&1 | tee $(ECO2_DIR)/logs/gds.log
	mv $@.tmp $@

# Hand-off views of release 1.3, from the ECO's database, with the check of
# the timing models at 1.1 GHz
ECO2_VIEWS_MAKE = $(MAKE) -f flow/views.mk FLOW_GRADE=$(GRADE) FLOW_DIR=$(ECO2_DIR)
eco2-views: $(ECO2_DIR)/6_final.gds $(ECO2_DIR)/6_final.spef
	$(ECO2_VIEWS_MAKE) views check-timing-model

eco2-views-commit: eco2-views
	$(ECO2_VIEWS_MAKE) VIEWS_RELEASE=1.3 views-commit

# Masks that the ECO changed, counted from the grade's DEF and the ECO's;
# only M1 to M4 and the vias between them may change, and no cell. Only the
# edited nets may change their wiring and pins; no net's attributes, no
# special wiring and no non-default rule may change.
ECO2_MASKS = python3 scripts/def_masks.py --lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	--allowed M1 V1 M2 V2 M3 V3 M4 --edit $(ECO2_DIR)/edit.txt
ECO2_MASK_CASES := metal5:'layers outside the allowed ones changed: M5' cell_moved:'base layers changed' \
	truncated:'masks: cannot read' clock_rule_dropped:'attributes removed NONDEFAULTRULE CTS_NDR_0' \
	clock_use_signal:'attributes removed USE CLOCK added USE SIGNAL' \
	master_changed:'base layers changed (new masters in place: 1;' \
	pins_changed:'pin lists changed outside the edited nets: _000001_' grid_shortened:'special wiring changed: VDD' \
	rule_changed:'non-default rules changed: CTS_NDR_0'
ECO2_CELL_LEFS := $(foreach kind,R L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(kind)_1x_220121a.lef)

.PHONY: eco2-masks eco2-masks-cases
eco2-masks: $(ECO2_DIR)/6_final.def
	$(ECO2_MASKS) --start $(GRADE_DIR)/6_final.def --final $< --out $(ECO2_DIR)/masks.txt

# The count must fail on an M5 wire shifted by a track, on a cell moved by
# a site, on a clock net that lost its non-default rule or became a signal
# net, on a cell given another threshold's master, on a pin taken off an
# untouched net, on a shortened M2 rail and on a widened non-default rule,
# and stop on a DEF cut short, each made from the ECO's DEF. A new master in
# place must pass where a threshold swap allows it, with the cell listed.
eco2-masks-cases: $(ECO2_DIR)/6_final.def
	@mkdir -p $(ECO2_DIR)/mask_cases
	@for entry in $(ECO2_MASK_CASES); do \
		case=$${entry%%:*}; expect=$${entry#*:}; \
		python3 scripts/mask_case.py --def $< --case $$case --edit $(ECO2_DIR)/edit.txt \
			--out $(ECO2_DIR)/mask_cases/$$case.def || exit 1; \
		status=0; $(ECO2_MASKS) --start $(GRADE_DIR)/6_final.def --final $(ECO2_DIR)/mask_cases/$$case.def \
			> $(ECO2_DIR)/mask_cases/$$case.log 2>&1 || status=$$?; \
		python3 scripts/expect_failure.py --name masks_$$case --status $$status \
			--log $(ECO2_DIR)/mask_cases/$$case.log --verdict 'masks: ' --expect "$$expect" || exit 1; \
	done
	status=0; python3 scripts/def_masks.py --lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
		$(addprefix --lef ,$(ECO2_CELL_LEFS)) --allowed --masters-may-change \
		--masters $(ECO2_DIR)/mask_cases/masters.txt --start $< --final $(ECO2_DIR)/mask_cases/master_changed.def \
		--out $(ECO2_DIR)/mask_cases/masters_table.txt > $(ECO2_DIR)/mask_cases/masters.log 2>&1 || status=$$?; \
		grep -E '^masks: (PASS|FAIL)|^(base layers|wiring statements):' $(ECO2_DIR)/mask_cases/masters.log; \
		test $$status -eq 0 && test "$$(wc -l < $(ECO2_DIR)/mask_cases/masters.txt)" -eq 1 \
		&& grep -q '^base layers: changed only by masters swapped in place (1 cells' $(ECO2_DIR)/mask_cases/masters_table.txt \
		&& grep -q '^wiring statements: none changed' $(ECO2_DIR)/mask_cases/masters_table.txt \
		|| { echo "case masks_master_allowed: NOT SHOWN (exit status $$status, log $(ECO2_DIR)/mask_cases/masters.log)"; exit 1; }; \
		echo "case masks_master_allowed: passed as expected, listed: $$(cat $(ECO2_DIR)/mask_cases/masters.txt)"

# Spacing of the edited nets' wires to every clock net's wires on the same
# layer, against the clock net's non-default rule or the layer's spacing
ECO2_SPACING = python3 scripts/clock_spacing.py --lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	--edit $(ECO2_DIR)/edit.txt

.PHONY: eco2-clock-spacing eco2-clock-spacing-case
eco2-clock-spacing: $(ECO2_DIR)/6_final.def
	$(ECO2_SPACING) --def $< --out $(ECO2_DIR)/clock_spacing.txt

# The spacing check must fail on an edited net's M3 wire moved beside a
# clock wire that the clock's non-default rule governs, made from the ECO's DEF
eco2-clock-spacing-case: $(ECO2_DIR)/6_final.def
	@mkdir -p $(ECO2_DIR)/mask_cases
	python3 scripts/mask_case.py --def $< --case clock_neighbour --edit $(ECO2_DIR)/edit.txt \
		--out $(ECO2_DIR)/mask_cases/clock_neighbour.def
	status=0; $(ECO2_SPACING) --def $(ECO2_DIR)/mask_cases/clock_neighbour.def \
		> $(ECO2_DIR)/mask_cases/clock_neighbour.log 2>&1 || status=$$?; \
		python3 scripts/expect_failure.py --name clock_spacing_neighbour --status $$status \
			--log $(ECO2_DIR)/mask_cases/clock_neighbour.log --verdict 'spacing: FAIL' \
			--expect 'below 36 (rule CTS_NDR_0 M3 SPACING 36)'

# Equivalence of the ECO's netlist with a synthesis of the patched RTL, and
# its failure against release 1.1's RTL, where the background register's
# next state and so the macros' test data differ. The case asks for what
# ECO 1's case asks for: the check does not prove, and a simulation run
# made paired registers differ. Run 024 ended it NOT EQUAL with a trace;
# run 030 ended it with no answer (exit 2) at 1, 4 and 8 threads, the
# registers seen to differ but no port showing it, and release 1.4's like
# case ended each way in two attempts on one commit. The stricter form,
# which asks for NOT EQUAL, stays as equivalence-eco2-cases-strict, a
# listed miss outside make signoff (design review row I3).
.PHONY: equivalence-eco2 equivalence-eco2-cases equivalence-eco2-cases-strict
equivalence-eco2: $(ECO2_DIR)/6_final.v $(ECO2_DIR)/synth/synth.v
	$(CHECK_EQUIVALENCE) $< $(ECO2_DIR)/no_hints $(ECO2_DIR)/equivalence $(QUEUES) $(ECO2_RTL)

ECO2_RELEASED_VERDICT ?= equivalence: NOT
equivalence-eco2-cases: $(ECO2_DIR)/6_final.v $(ECO_SOURCE)/design.json
	status=0; $(CHECK_EQUIVALENCE) $< $(ECO2_DIR)/no_hints $(ECO2_DIR)/equivalence_released $(QUEUES) \
		$(ECO_RTL) > $(ECO2_DIR)/equivalence_released.log 2>&1 || status=$$?; \
		tail -n 3 $(ECO2_DIR)/equivalence_released.log; \
		python3 scripts/expect_failure.py --name eco2_netlist_against_released_rtl --status $$status \
			--log $(ECO2_DIR)/equivalence_released.log --verdict '$(ECO2_RELEASED_VERDICT)' \
			--expect 'made paired registers differ'

equivalence-eco2-cases-strict:
	$(MAKE) equivalence-eco2-cases ECO2_RELEASED_VERDICT='equivalence: NOT EQUAL, a difference was found'

# The patched testbench on the patched RTL, as sign-off runs it
.PHONY: eco2-bench eco2-checks eco2-cases eco2-test-released eco2-guard-case eco2-picture eco2-doc-picture eco2-signoff
eco2-bench: $(ECO2_DIR)/design.json
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(ECO2_DIR)/bench

# The project's own checks on the ECO's routed netlist: four-state reset,
# shift through every chain, capture through the macro bypass, the memory
# test and the extended memory-test run on the synthesized and routed
# netlists, clock arrivals, threshold shares, the floorplan with the spares
# left, the masks and the edited nets' spacing to the clock nets. The chains
# are the grade's, which the ECO keeps.
ECO2_NETLIST := $(ECO2_DIR)/6_final.v
ECO2_DFT = DFT_DIR=$(ECO2_DIR)/dft DFT_RTL="$(ECO2_RTL)" DFT_TB="$(ECO2_TB)" \
	GATE_NETLISTS="$(ECO2_DIR)/synth/synth.v $(ECO2_NETLIST)" SCAN_NETLIST=$(ECO2_NETLIST) \
	SCAN_REPORT=$(GRADE_DIR)/scan_chains.rpt CAPTURE_NETLIST=$(ECO2_NETLIST) GATE_BIST_CASE=$(ECO2_NETLIST)
ECO2_SETTINGS := --settings flow/settings.tcl --settings flow/settings_1g1.tcl
ECO2_FLOORPLAN_CHECKS := utilization halos pins macros blockages scan layers spares
eco2-checks: $(ECO2_NETLIST) $(ECO2_DIR)/synth/synth.v $(ECO2_SOURCE)/design.json
	$(MAKE) xcheck xcheck-gates scan-shift scan-capture gate-bist $(ECO2_DFT)
	python3 scripts/check_clocks.py --def $(ECO2_DIR)/6_final.def $(ECO2_SETTINGS) \
		--sdc constraints/1g1/func.sdc --out $(ECO2_DIR)/clocks
	python3 scripts/check_vt.py $(ECO2_SETTINGS) $(ECO2_DIR)/6_final.def
	python3 scripts/check_floorplan.py $(ECO2_SETTINGS) --floorplan $(GRADE_DIR)/2_3_scan.def \
		--placed $(ECO2_DIR)/6_final.def $(addprefix --only ,$(ECO2_FLOORPLAN_CHECKS))
	$(MAKE) eco2-masks eco2-clock-spacing

# The extended memory-test run on the source of release 1.2, which must
# fail it: a line leaves for a consumer whose context was not written again
eco2-test-released: $(ECO2_SOURCE)/design.json $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO2_DIR)/released
	status=0; $(DFT_SIM) --top herbarium_dqp_tb $(DFT_MACROS) -v $(DFT_ICG) $(ECO_RTL) $(ECO2_TB) +test=bist \
		> $(ECO2_DIR)/released/bist.log 2>&1 || status=$$?; \
		grep -E '^(ERROR|BENCH)' $(ECO2_DIR)/released/bist.log | head -n 6; \
		python3 scripts/expect_failure.py --name eco2_bench_on_released_rtl --log $(ECO2_DIR)/released/bist.log \
			--status $$status --zero-status --verdict 'BENCH FAIL' \
			--expect "in no written consumer's ring" \
			--expect 'context read of consumer 3: base 555555555000 size 5 mask'

# The edit must stop before any change when the register that it names is
# not the background broadcast
eco2-guard-case: eco2-start
	@mkdir -p $(ECO2_DIR)/guard_case
	status=0; ECO_BACKGROUND_REGISTER='u_mbist.bist[3]$$_DFF_P_' FLOW_DIR=$(GRADE_DIR) \
		ECO_DIR=$(ECO2_DIR)/guard_case $(ECO2_FLOW_ENV) $(PLACE_AND_ROUTE) flow/eco2.tcl \
		> $(ECO2_DIR)/guard_case/eco.log 2>&1 || status=$$?; \
		python3 scripts/expect_failure.py --name eco2_wrong_register --status $$status \
			--log $(ECO2_DIR)/guard_case/eco.log --verdict 'is not the background broadcast' \
			--expect 'its next state comes from'; \
		test ! -e $(ECO2_DIR)/guard_case/edit.def

# Bad inputs of the checks: the simulation checks' cases made from the ECO's
# netlist, a region whose spares are all used, the masks, the clock spacing,
# the equivalence against the released RTL, the bench on release 1.2's
# source and the guard
eco2-cases: $(ECO2_NETLIST) $(ECO2_SOURCE)/design.json
	$(MAKE) scan-shift-cases scan-capture-cases gate-bist-cases $(ECO2_DFT)
	@mkdir -p $(ECO2_DIR)/spare_cases
	python3 scripts/spare_case.py --def $(ECO2_DIR)/6_final.def --case region_used \
		--columns $(word 1,$(ECO2_SPARE_REGIONS)) --rows $(word 2,$(ECO2_SPARE_REGIONS)) \
		--out $(ECO2_DIR)/spare_cases/region_used.def
	status=0; python3 scripts/check_floorplan.py $(ECO2_SETTINGS) --only spares \
		--placed $(ECO2_DIR)/spare_cases/region_used.def > $(ECO2_DIR)/spare_cases/region_used.log 2>&1 \
		|| status=$$?; \
		python3 scripts/expect_failure.py --name spares_region_used --status $$status \
			--log $(ECO2_DIR)/spare_cases/region_used.log --verdict 'spares: FAIL' \
			--expect 'holds no unused spare group'
	$(MAKE) eco2-masks-cases eco2-clock-spacing-case equivalence-eco2-cases eco2-test-released eco2-guard-case
ECO2_SPARE_REGIONS := $(subst {,,$(subst },,$(shell sed -n 's/^set spare_regions \(.*\)$$/\1/p' \
	flow/settings_1g1.tcl)))

# Close-up of the edited region with the used spares marked
eco2-picture: $(ECO2_DIR)/eco2.png
$(ECO2_DIR)/eco2.png: $(ECO2_DIR)/6_final.def $(ECO2_DIR)/edit.txt flow/picture.tcl flow/picture_eco2.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ FLOW_PICTURE_HIDE="M5 M6 M7 M8 M9 V4 V5 V6 V7 V8" \
		FLOW_PICTURE_TEXT=12 ECO_EDIT=$(ECO2_DIR)/edit.txt FLOW_PICTURE_MARKUP=flow/picture_eco2.tcl \
		timeout 900 openroad -gui -no_splash -threads 4 -exit flow/picture.tcl

eco2-doc-picture: eco2-picture
	cp $(ECO2_DIR)/eco2.png doc/eco2_edit.png

# ECO 2's own checks and their bad inputs, and its sign-off, which starts
# its frozen table at the grade's DEF
eco2-signoff: eco2-views $(ECO2_DIR)/synth/synth.v $(ECO2_DIR)/design.json
	$(MAKE) eco2-checks equivalence-eco2 eco2-cases
	signoff run $(ECO2_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)
