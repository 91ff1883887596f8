# Herbarium-DQP layout stages

include flow/common.mk

.DELETE_ON_ERROR:
.PHONY: synth floorplan grid scan place picture check-floorplan check-floorplan-cases \
	equivalence-synth equivalence-place equivalence-final cts global-route route final gds views \
	final-picture doc-picture check-clocks check-clocks-cases check-vt check-vt-cases views-commit \
	check-timing-model check-timing-model-cases check-spares-cases FORCE

# Rerun a stage when the content of what it reads changes, not its date: the
# stamp holds a hash of the inputs and settings and is rewritten only when
# that hash changes.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.$$$$$$$$; \
		if cmp -s $@.$$$$$$$$ $@; then rm $@.$$$$$$$$; else mv $@.$$$$$$$$ $@; echo "$(@F): inputs changed"; fi
endef

# Run one layout stage, logged, and fail with it
define layout_stage
	@mkdir -p $(FLOW_DIR)/logs
	set -o pipefail; $(FLOW_ENV) $(PLACE_AND_ROUTE) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
endef

# Synthesis
synth: $(FLOW_NETLIST)
$(FLOW_DIR)/synth.sha: $(FLOW_RTL) $(FLOW_SDC) tools/synthesize.tcl FORCE
	$(call content_stamp,QUEUES=$(QUEUES))
$(FLOW_NETLIST): $(FLOW_DIR)/synth.sha
	@mkdir -p $(FLOW_DIR)/logs
	set -o pipefail; TMPDIR=/tmp $(SYNTHESIZE) $(FLOW_TOP) $(QUEUES) $(FLOW_DIR)/synth \
		$(FLOW_SDC_DIR)/func.sdc $(FLOW_PERIOD) $(FLOW_THREADS) $(FLOW_RTL) 2>&1 \
		| tee $(FLOW_DIR)/logs/synth.log

# Floorplan: die, macros, fences, blockages and pins
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
$(FLOW_DIR)/2_1_floorplan.sha: $(FLOW_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(FLOW_PIN_START) FORCE
	$(call content_stamp)
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/2_1_floorplan.sha
	$(call layout_stage,floorplan)

# Taps and power grid
grid: $(FLOW_DIR)/2_2_grid.odb
$(FLOW_DIR)/2_2_grid.sha: $(FLOW_DIR)/2_1_floorplan.odb flow/grid.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp)
$(FLOW_DIR)/2_2_grid.odb: $(FLOW_DIR)/2_2_grid.sha
	$(call layout_stage,grid)

# Scan flops in place of plain ones
scan: $(FLOW_DIR)/2_3_scan.odb
$(FLOW_DIR)/2_3_scan.sha: $(FLOW_DIR)/2_2_grid.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp)
$(FLOW_DIR)/2_3_scan.odb: $(FLOW_DIR)/2_3_scan.sha
	$(call layout_stage,scan_swap)

# First placement, then the chains stitched by it
$(FLOW_DIR)/3_1_prelim.sha: $(FLOW_DIR)/2_3_scan.odb flow/place_initial.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp)
$(FLOW_DIR)/3_1_prelim.odb: $(FLOW_DIR)/3_1_prelim.sha
	$(call layout_stage,place_initial)
$(FLOW_DIR)/3_2_stitch.sha: $(FLOW_DIR)/3_1_prelim.odb flow/scan_stitch.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp)
$(FLOW_DIR)/3_2_stitch.odb: $(FLOW_DIR)/3_2_stitch.sha
	$(call layout_stage,scan_stitch)

# Timing-driven placement, repair and legal places, with the checks that
# stop the flow
place: $(FLOW_DIR)/3_3_place.odb
$(FLOW_DIR)/3_3_place.sha: $(FLOW_DIR)/3_2_stitch.odb flow/place.tcl flow/spares.tcl flow/timing_report.tcl \
		$(FLOW_COMMON) FORCE
	$(call content_stamp)
$(FLOW_DIR)/3_3_place.odb: $(FLOW_DIR)/3_3_place.sha
	$(call layout_stage,place)
$(FLOW_DIR)/2_3_scan.def: $(FLOW_DIR)/2_3_scan.odb
$(FLOW_DIR)/3_3_place.def $(FLOW_DIR)/3_3_place.v: $(FLOW_DIR)/3_3_place.odb

# Clock trees, the macros' own tree, and repair behind them
cts: $(FLOW_DIR)/4_2_cts.odb
$(FLOW_DIR)/4_2_cts.sha: $(FLOW_DIR)/3_3_place.odb flow/cts.tcl flow/clocks.tcl \
		flow/timing_report.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp)
$(FLOW_DIR)/4_2_cts.odb: $(FLOW_DIR)/4_2_cts.sha
	$(call layout_stage,cts)

# Global routing and repair on the routes
global-route: $(FLOW_DIR)/5_1_grt.odb
$(FLOW_DIR)/5_1_grt.sha: $(FLOW_DIR)/4_2_cts.odb flow/global_route.tcl flow/timing_report.tcl \
		$(FLOW_COMMON) FORCE
	$(call content_stamp)
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_1_grt.sha
	$(call layout_stage,global_route)

# Detailed routing, which fails on any violation
route: $(FLOW_DIR)/5_2_route.odb
$(FLOW_DIR)/5_2_route.sha: $(FLOW_DIR)/5_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp)
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.sha
	$(call layout_stage,detail_route)

# Fill, the final database, its DEF and netlist, and timing on extracted
# wires
final: $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/6_final.sha: $(FLOW_DIR)/5_2_route.odb flow/finish.tcl flow/timing_report.tcl \
		$(FLOW_COMMON) FORCE
	$(call content_stamp)
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/6_final.sha
	$(call layout_stage,finish)
$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb

# GDS, the cells' layouts merged into the routed DEF; the macros have none
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_MACROS := $(shell sed -n 's/^set macro_masters {\(.*\)}$$/\1/p' flow/settings.tcl)
gds: $(FLOW_DIR)/6_final.gds
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def flow/gds.py
	@mkdir -p $(FLOW_DIR)/logs
	set -o pipefail; klayout -zz -r flow/gds.py -rd design_def=$< -rd gds=$@.tmp \
		-rd platform=$(FLOW_PLATFORM) -rd macros="$(FLOW_MACROS)" -rd empty='fakeram.*' \
		2>&1 | tee $(FLOW_DIR)/logs/gds.log
	mv $@.tmp $@

include flow/views.mk

# Picture of the placed layout
picture: $(FLOW_DIR)/place.png
$(FLOW_DIR)/place.png: $(FLOW_DIR)/3_3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ \
		openroad -no_splash -exit flow/picture.tcl

# Picture of the routed layout, about 600 pixels high, with the top straps
# left out so that the wires show
final-picture: $(FLOW_DIR)/final.png
$(FLOW_DIR)/final.png: $(FLOW_DIR)/6_final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ FLOW_PICTURE_HEIGHT=600 \
		FLOW_PICTURE_HIDE="M8 M9 V7 V8" openroad -no_splash -exit flow/picture.tcl

# Picture of the floorplan for the documents: the placement with its macros,
# fences and pin groups named, beside the routed signal wires. Each panel is
# drawn three times as large as it is shown, so that the cells and wires
# scale down to shades, and in the GUI, which alone keeps labels and
# highlights.
FLOW_DOC_PANEL := QT_QPA_PLATFORM=offscreen FLOW_PICTURE_HEIGHT=1680 FLOW_PICTURE_TEXT=27 \
	FLOW_PICTURE_HIDE="M8 M9 V7 V8"
FLOW_DOC_DRAW := timeout 900 openroad -gui -no_splash -threads 4 -exit flow/picture.tcl
doc-picture: $(FLOW_DIR)/layout.png
	cp $< doc/layout.png
$(FLOW_DIR)/layout_place.png: $(FLOW_DIR)/3_3_place.def flow/picture.tcl flow/picture_floorplan.tcl \
		flow/settings.tcl flow/flow.mk
	$(FLOW_DOC_PANEL) FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ FLOW_PICTURE_MARGINS="30 31 30 14" \
		FLOW_PICTURE_TITLE=Placement FLOW_PICTURE_MARKUP=flow/picture_floorplan.tcl $(FLOW_DOC_DRAW)
$(FLOW_DIR)/layout_route.png: $(FLOW_DIR)/6_final.def flow/picture.tcl flow/settings.tcl flow/flow.mk
	$(FLOW_DOC_PANEL) FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ FLOW_PICTURE_MARGINS="6 31 6 14" \
		FLOW_PICTURE_TITLE="Routed signal wires" FLOW_PICTURE_OPTIONS="Nets/Power false \
		Nets/Ground false {Instances/Physical/Fill cell} false Misc/Instances/Names false" \
		$(FLOW_DOC_DRAW)
$(FLOW_DIR)/layout.png: $(FLOW_DIR)/layout_place.png $(FLOW_DIR)/layout_route.png \
		scripts/layout_picture.py
	python3 scripts/layout_picture.py --scale 3 --max-size 900x700 --max-bytes 400000 \
		$@ $(filter %.png,$^)

# Clock skew at the port registers and the macros' lead, at every corner
check-clocks: $(FLOW_DIR)/6_final.def
	python3 scripts/check_clocks.py --def $< $(FLOW_SETTINGS_OPTIONS) \
		--sdc $(FLOW_SDC_MAIN) --out $(FLOW_DIR)/clocks

# SLVT share of the final cells
check-vt: $(FLOW_DIR)/6_final.def
	python3 scripts/check_vt.py $(FLOW_SETTINGS_OPTIONS) $<

# Floorplan and scan targets of the placed design
check-floorplan: $(FLOW_DIR)/3_3_place.def $(FLOW_DIR)/2_3_scan.def
	python3 scripts/check_floorplan.py $(FLOW_SETTINGS_OPTIONS) \
		--floorplan $(FLOW_DIR)/2_3_scan.def --placed $(FLOW_DIR)/3_3_place.def

# Equivalence against the RTL, of the synthesized and of the placed netlist
equivalence-synth: $(FLOW_NETLIST)
	$(CHECK_EQUIVALENCE) $< $(FLOW_DIR)/synth/stages $(FLOW_DIR)/equivalence_synth \
		$(QUEUES) $(FLOW_RTL)
equivalence-place: $(FLOW_DIR)/3_3_place.v
	$(CHECK_EQUIVALENCE) $< $(FLOW_DIR)/synth/stages $(FLOW_DIR)/equivalence_place \
		$(QUEUES) $(FLOW_RTL)
equivalence-final: $(FLOW_DIR)/6_final.v
	$(CHECK_EQUIVALENCE) $< $(FLOW_DIR)/synth/stages $(FLOW_DIR)/equivalence_final \
		$(QUEUES) $(FLOW_RTL)

# The floorplan check must fail on a pin on the wrong edge, on a core off
# the frozen outline and on a DEF that it cannot read
check-floorplan-cases:
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --only utilization \
		--floorplan tests/cases/floorplan_outline_good.def --placed tests/cases/floorplan_outline_good.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --only utilization \
		--floorplan tests/cases/floorplan_outline_moved.def --placed tests/cases/floorplan_outline_moved.def; \
		test $$? -eq 1
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --only pins \
		--placed tests/cases/floorplan_pins_good.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --only pins \
		--placed tests/cases/floorplan_pin_wrong_edge.def; test $$? -eq 1
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --only pins \
		--placed tests/cases/floorplan_unreadable.def; test $$? -eq 2

# The spare check must fail on a region without spares, a group without one
# of its gates and a layout without any, each made from the placed DEF
SPARE_REGIONS := $(subst {,,$(subst },,$(call flow_setting,spare_regions)))
SPARE_CASES := region_empty:'holds no spare group' group_short:'lacks NAND2x1' none:'spare gates for'
check-spares-cases: $(FLOW_DIR)/3_3_place.def
	@test -n "$(SPARE_REGIONS)" || { echo "these settings place no spare cells"; exit 1; }
	@mkdir -p $(FLOW_DIR)/spare_cases
	@for entry in $(SPARE_CASES); do \
		case=$${entry%%:*}; expect=$${entry#*:}; \
		python3 scripts/spare_case.py --def $< --case $$case --columns $(word 1,$(SPARE_REGIONS)) \
			--rows $(word 2,$(SPARE_REGIONS)) --out $(FLOW_DIR)/spare_cases/$$case.def || exit 1; \
		status=0; python3 scripts/check_floorplan.py $(FLOW_SETTINGS_OPTIONS) --only spares \
			--placed $(FLOW_DIR)/spare_cases/$$case.def > $(FLOW_DIR)/spare_cases/$$case.log 2>&1 || status=$$?; \
		python3 scripts/expect_failure.py --name spares_$$case --status $$status \
			--log $(FLOW_DIR)/spare_cases/$$case.log --verdict 'spares: FAIL' --expect "$$expect" || exit 1; \
	done

# The clock check must fail on a late macro and on a port register far from
# the mean, and stop on arrivals that end early
check-clocks-cases:
	python3 scripts/check_clocks.py --arrivals tests/cases/clocks_good.tsv
	python3 scripts/check_clocks.py --arrivals tests/cases/clocks_macro_late.tsv; test $$? -eq 1
	python3 scripts/check_clocks.py --arrivals tests/cases/clocks_port_skew.tsv; test $$? -eq 1
	python3 scripts/check_clocks.py --arrivals tests/cases/clocks_truncated.tsv; test $$? -eq 2

# The threshold check must fail on too many SLVT cells and stop on a master
# that it does not know
check-vt-cases:
	python3 scripts/check_vt.py --settings flow/settings.tcl tests/cases/vt_within.def
	python3 scripts/check_vt.py --settings flow/settings.tcl tests/cases/vt_slvt_over.def; test $$? -eq 1
	python3 scripts/check_vt.py --settings flow/settings.tcl tests/cases/vt_unknown_master.def; test $$? -eq 2
