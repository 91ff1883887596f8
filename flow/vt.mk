# Herbarium-DQP leakage recovery on the routed layout of release 1.3

VT_DIR := build/vt
VT_CONFIG := signoff/herbarium_dqp_1g1_vt.toml
VT_SETTINGS := flow/settings_vt.tcl
VT_FLOW_ENV := $(ECO2_FLOW_ENV) FLOW_VT_SETTINGS=$(VT_SETTINGS)
VT_SCRIPTS := flow/vt_recovery.tcl flow/timing_report.tcl $(VT_SETTINGS)
VT_MODES := func mbist shift
VT_LEFS := $(foreach flavour,SL L R,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

.PHONY: vt-start vt vt-gds vt-views vt-views-commit vt-footprint-guard

# Release 1.3's routed database, built first where it is missing or stale
vt-start: eco2

# Every master of release 1.3's layout and its twins keep one footprint,
# checked before any swap
vt-footprint-guard: $(VT_DIR)/footprint.txt
$(VT_DIR)/footprint.txt: $(ECO2_DIR)/6_final.def scripts/vt_footprint.py
	@mkdir -p $(@D)
	python3 scripts/vt_footprint.py --tech-lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
		$(addprefix --lef ,$(VT_LEFS)) --def $< --out $@

# Swap by slack on the routed database, every wire kept, then the netlist,
# extraction and timing of the result
vt: $(VT_DIR)/6_final.odb
$(VT_DIR)/6_final.sha: vt-start $(VT_SCRIPTS) $(ECO2_COMMON) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO2_DIR)/6_final.def $(ECO2_DIR)/6_final.spef $(filter-out vt-start FORCE,$^); } \
		| sha256sum > $@.$$$$; \
		if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; echo "$(@F): inputs changed"; fi
$(VT_DIR)/6_final.odb: $(VT_DIR)/6_final.sha $(VT_DIR)/footprint.txt
	@mkdir -p $(VT_DIR)/logs
	set -o pipefail; FLOW_DIR=$(ECO2_DIR) VT_DIR=$(VT_DIR) $(VT_FLOW_ENV) $(PLACE_AND_ROUTE) flow/vt_recovery.tcl \
		2>&1 | tee $(VT_DIR)/logs/recovery.log
$(VT_DIR)/6_final.def $(VT_DIR)/6_final.v $(VT_DIR)/6_final.spef $(VT_DIR)/swaps.tsv \
	$(VT_DIR)/slack_before.txt: $(VT_DIR)/6_final.odb

vt-gds: $(VT_DIR)/6_final.gds
$(VT_DIR)/6_final.gds: $(VT_DIR)/6_final.def flow/gds.py
	set -o pipefail; klayout -zz -r flow/gds.py -rd design_def=$< -rd gds=$@.tmp \
		-rd platform=$(FLOW_PLATFORM) -rd macros="$(FLOW_MACROS)" -rd empty='fakeram.*' \
		2>&1 | tee $(VT_DIR)/logs/gds.log
	mv $@.tmp $@

# Hand-off views of release 1.4, with the check of the timing models at
# 1.1 GHz
VT_VIEWS_MAKE = $(MAKE) -f flow/views.mk FLOW_GRADE=$(GRADE) FLOW_DIR=$(VT_DIR)
vt-views: $(VT_DIR)/6_final.gds $(VT_DIR)/6_final.spef
	$(VT_VIEWS_MAKE) views check-timing-model

vt-views-commit: vt-views
	$(VT_VIEWS_MAKE) VIEWS_RELEASE=1.4 views-commit

# Endpoint slacks of each mode before and after, each in a session of its
# own, and the guard: no setup end at the slow corner under 20 ps unless it
# was there before, and no hold end under 0 at either corner
.PHONY: vt-timing vt-guard-case
VT_TIMING = $(VT_FLOW_ENV) $(PLACE_AND_ROUTE) flow/vt_timing.tcl
$(VT_DIR)/timing/before_%.txt: $(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.spef flow/vt_timing.tcl \
		$(VT_SETTINGS) $(ECO2_COMMON)
	@mkdir -p $(@D)
	set -o pipefail; FLOW_DIR=$(ECO2_DIR) VT_MODE=$* VT_OUT=$@ $(VT_TIMING) 2>&1 | tail -n 1
$(VT_DIR)/timing/after_%.txt: $(VT_DIR)/6_final.odb $(VT_DIR)/6_final.spef flow/vt_timing.tcl \
		$(VT_SETTINGS) $(ECO2_COMMON)
	@mkdir -p $(@D)
	set -o pipefail; FLOW_DIR=$(VT_DIR) VT_MODE=$* VT_OUT=$@ $(VT_TIMING) 2>&1 | tail -n 1
VT_TIMING_BEFORE := $(foreach mode,$(VT_MODES),$(VT_DIR)/timing/before_$(mode).txt)
VT_TIMING_AFTER := $(foreach mode,$(VT_MODES),$(VT_DIR)/timing/after_$(mode).txt)
vt-timing: $(VT_TIMING_BEFORE) $(VT_TIMING_AFTER)
	python3 scripts/vt_guard.py --before $(VT_TIMING_BEFORE) --after $(VT_TIMING_AFTER) \
		--out $(VT_DIR)/timing/guard.txt

# The guard must pass on the memory-test mode's files, fail on an end that
# the swap took under 20 ps and on a hold end under 0, and stop on a file
# cut short. CI gives it the committed excerpts of those files.
VT_GUARD_BEFORE ?= $(VT_DIR)/timing/before_mbist.txt
VT_GUARD_AFTER ?= $(VT_DIR)/timing/after_mbist.txt
VT_GUARD_CASE_DIR ?= $(VT_DIR)/timing/cases
VT_GUARD_CASES := setup_breach:FAIL:'setup at u_regs.bist_start' hold_breach:FAIL:'hold at' \
	truncated:cannot:'cut short'
vt-guard-case: $(VT_GUARD_BEFORE) $(VT_GUARD_AFTER)
	@mkdir -p $(VT_GUARD_CASE_DIR)
	python3 scripts/vt_guard.py --before $(VT_GUARD_BEFORE) --after $(VT_GUARD_AFTER) | tail -n 1
	@for entry in $(VT_GUARD_CASES); do \
		case=$${entry%%:*}; rest=$${entry#*:}; expect=$${rest#*:}; \
		verdict='vt guard: FAIL'; test "$${rest%%:*}" = FAIL || verdict='vt guard: cannot judge'; \
		python3 scripts/guard_case.py --case $$case --timing $(VT_GUARD_AFTER) \
			--out $(VT_GUARD_CASE_DIR)/$$case.txt || exit 1; \
		status=0; python3 scripts/vt_guard.py --before $(VT_GUARD_BEFORE) \
			--after $(VT_GUARD_CASE_DIR)/$$case.txt > $(VT_GUARD_CASE_DIR)/$$case.log 2>&1 || status=$$?; \
		python3 scripts/expect_failure.py --name vt_guard_$$case --status $$status \
			--log $(VT_GUARD_CASE_DIR)/$$case.log --verdict "$$verdict" --expect "$$expect" || exit 1; \
	done

# Excerpts of the memory-test mode's files for CI, which has no routed layout
.PHONY: vt-guard-excerpts
vt-guard-excerpts: $(VT_DIR)/timing/before_mbist.txt $(VT_DIR)/timing/after_mbist.txt
	python3 scripts/guard_case.py --case excerpt --timing $(VT_DIR)/timing/before_mbist.txt \
		--out tests/cases/vt_guard_before.txt
	python3 scripts/guard_case.py --case excerpt --timing $(VT_DIR)/timing/after_mbist.txt \
		--out tests/cases/vt_guard_after.txt

# Standard-cell leakage of release 1.3 and of the swap at both corners, the
# swap held at least 50% below release 1.3 at the slow corner
.PHONY: vt-leakage
VT_LEAKAGE = $(LEAKAGE) --corner SS TT --by-master 20
vt-leakage: $(VT_DIR)/6_final.def $(VT_DIR)/slack_before.txt
	$(VT_LEAKAGE) --def $(ECO2_DIR)/6_final.def --slack $(VT_DIR)/slack_before.txt \
		--json $(VT_DIR)/leakage_before.json --report $(VT_DIR)/leakage_before.txt > $(VT_DIR)/leakage_before.log
	$(VT_LEAKAGE) --def $< --json $(VT_DIR)/leakage_after.json --report $(VT_DIR)/leakage_after.txt \
		> $(VT_DIR)/leakage_after.log
	$(LEAKAGE) --corner SS --def $< --baseline $(VT_DIR)/leakage_before.json --reduction 50 \
		--json $(VT_DIR)/leakage_bar.json | tail -n 2

# Masks: every wiring statement, net attribute and non-default rule as in
# release 1.3, and the cells whose master changed listed
.PHONY: vt-masks
VT_MASKS = python3 scripts/def_masks.py --lef $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(addprefix --lef ,$(VT_LEFS)) --allowed --masters-may-change --masters $(VT_DIR)/masters.txt
vt-masks: $(VT_DIR)/6_final.def
	$(VT_MASKS) --start $(ECO2_DIR)/6_final.def --final $< --out $(VT_DIR)/masks.txt

# Equivalence of the swap's netlist with a synthesis of release 1.3's
# patched RTL, and its failure against release 1.1's RTL. As for ECO 2,
# the case asks that the check not prove and that a simulation run made
# paired registers differ: in run 030 the same job on the same netlist
# ended NOT EQUAL in the first attempt and with no answer (exit 2) in the
# second, so the verdict depends on the run. The stricter form, which asks
# for NOT EQUAL, stays as equivalence-vt-cases-strict, a listed miss
# outside make signoff.
.PHONY: equivalence-vt equivalence-vt-cases equivalence-vt-cases-strict
equivalence-vt: $(VT_DIR)/6_final.v $(ECO2_DIR)/synth/synth.v
	$(CHECK_EQUIVALENCE) $< $(VT_DIR)/no_hints $(VT_DIR)/equivalence $(QUEUES) $(ECO2_RTL)

VT_RELEASED_VERDICT ?= equivalence: NOT
equivalence-vt-cases: $(VT_DIR)/6_final.v $(ECO_SOURCE)/design.json
	status=0; $(CHECK_EQUIVALENCE) $< $(VT_DIR)/no_hints $(VT_DIR)/equivalence_released $(QUEUES) \
		$(ECO_RTL) > $(VT_DIR)/equivalence_released.log 2>&1 || status=$$?; \
		tail -n 3 $(VT_DIR)/equivalence_released.log; \
		python3 scripts/expect_failure.py --name vt_netlist_against_released_rtl --status $$status \
			--log $(VT_DIR)/equivalence_released.log --verdict '$(VT_RELEASED_VERDICT)' \
			--expect 'made paired registers differ'

equivalence-vt-cases-strict:
	$(MAKE) equivalence-vt-cases VT_RELEASED_VERDICT='equivalence: NOT EQUAL, a difference was found'

# The project's own checks on the swap's routed netlist: four-state reset,
# shift through every chain, capture through the macro bypass, the memory
# test on the routed netlist, clock skew and insertion before and after,
# threshold shares, the floorplan with the spares left, the masks, the
# guard and the leakage. The chains are the grade's, which the swap keeps.
.PHONY: vt-checks vt-cases vt-clocks
VT_NETLIST := $(VT_DIR)/6_final.v
VT_DFT = DFT_DIR=$(VT_DIR)/dft DFT_RTL="$(ECO2_RTL)" DFT_TB="$(ECO2_TB)" \
	GATE_NETLISTS="$(VT_NETLIST)" SCAN_NETLIST=$(VT_NETLIST) \
	SCAN_REPORT=$(GRADE_DIR)/scan_chains.rpt CAPTURE_NETLIST=$(VT_NETLIST) GATE_BIST_CASE=$(VT_NETLIST)
vt-clocks: $(VT_DIR)/6_final.def $(ECO2_DIR)/6_final.def
	python3 scripts/check_clocks.py --def $(ECO2_DIR)/6_final.def $(ECO2_SETTINGS) \
		--sdc constraints/1g1/func.sdc --out $(VT_DIR)/clocks_before
	python3 scripts/check_clocks.py --def $< $(ECO2_SETTINGS) \
		--sdc constraints/1g1/func.sdc --out $(VT_DIR)/clocks

vt-checks: $(VT_NETLIST) $(ECO2_SOURCE)/design.json
	$(MAKE) xcheck xcheck-gates scan-shift scan-capture gate-bist $(VT_DFT)
	$(MAKE) vt-clocks
	python3 scripts/check_vt.py $(ECO2_SETTINGS) $(VT_DIR)/6_final.def
	python3 scripts/check_floorplan.py $(ECO2_SETTINGS) --floorplan $(GRADE_DIR)/2_3_scan.def \
		--placed $(VT_DIR)/6_final.def $(addprefix --only ,$(ECO2_FLOORPLAN_CHECKS))
	$(MAKE) vt-masks vt-timing vt-leakage

# Bad inputs of the checks: the simulation checks' cases made from the
# swap's netlist, the guard, the leakage report, the footprint guard and
# the equivalence against the released RTL
vt-cases: $(VT_NETLIST) $(ECO2_SOURCE)/design.json
	$(MAKE) scan-shift-cases scan-capture-cases gate-bist-cases $(VT_DFT)
	$(MAKE) vt-guard-case equivalence-vt-cases
	$(MAKE) leakage-cases LEAKAGE_CASE_DEF=$(VT_DIR)/6_final.def LEAKAGE_DIR=$(VT_DIR)/leakage
	$(MAKE) vt-footprint-cases FOOTPRINT_DIR=$(VT_DIR)/footprint

# The whole block with the swapped cells coloured by their new flavour. The
# drawing can end well without writing the image, so its file is checked.
.PHONY: vt-picture vt-doc-picture vt-signoff
vt-picture: $(VT_DIR)/vt.png
$(VT_DIR)/vt.png: $(VT_DIR)/6_final.def $(VT_DIR)/swaps.tsv flow/picture.tcl flow/picture_vt.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ FLOW_PICTURE_HEIGHT=900 \
		FLOW_PICTURE_MARGINS="4 16 4 4" FLOW_PICTURE_TEXT=14 \
		FLOW_PICTURE_HIDE="M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8" \
		VT_SWAPS=$(VT_DIR)/swaps.tsv FLOW_PICTURE_MARKUP=flow/picture_vt.tcl \
		timeout 900 openroad -gui -no_splash -threads 4 -exit flow/picture.tcl
	test -s $@

vt-doc-picture: vt-picture
	cp $(VT_DIR)/vt.png doc/vt_swaps.png

# The swap's own checks and their bad inputs, and its sign-off, which
# starts its frozen table at release 1.3's DEF
vt-signoff: vt-views $(ECO2_DIR)/synth/synth.v $(ECO2_DIR)/design.json
	$(MAKE) vt-checks equivalence-vt vt-cases
	signoff run $(VT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)
