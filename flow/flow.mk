# Herbarium-DQP layout stages

ifndef PLACE_AND_ROUTE
include tools/tools.mk
endif

FLOW_DIR ?= build/flow
QUEUES ?= 64
FLOW_TOP := herbarium_dqp
FLOW_THREADS := $(shell sed -n 's/^set threads \([0-9]*\)$$/\1/p' flow/settings.tcl)
FLOW_PERIOD := $(shell sed -n 's/^set core_period \([0-9]*\)$$/\1/p' constraints/func.sdc)
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(FLOW_SDC)
FLOW_NETLIST := $(FLOW_DIR)/synth/synth.v
FLOW_ENV := FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST)

.DELETE_ON_ERROR:
.PHONY: synth floorplan grid scan place picture check-floorplan check-floorplan-cases \
	equivalence-synth equivalence-place FORCE

# Rerun a stage when the content of what it reads changes, not its date: the
# stamp holds a hash of the inputs and settings and is rewritten only when
# that hash changes.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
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
		constraints/func.sdc $(FLOW_PERIOD) $(FLOW_THREADS) $(FLOW_RTL) 2>&1 \
		| tee $(FLOW_DIR)/logs/synth.log

# Floorplan: die, macros, fences, blockages and pins
floorplan: $(FLOW_DIR)/2_1_floorplan.odb
$(FLOW_DIR)/2_1_floorplan.sha: $(FLOW_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) FORCE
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
$(FLOW_DIR)/3_3_place.sha: $(FLOW_DIR)/3_2_stitch.odb flow/place.tcl flow/timing_report.tcl \
		$(FLOW_COMMON) FORCE
	$(call content_stamp)
$(FLOW_DIR)/3_3_place.odb: $(FLOW_DIR)/3_3_place.sha
	$(call layout_stage,place)
$(FLOW_DIR)/2_3_scan.def: $(FLOW_DIR)/2_3_scan.odb
$(FLOW_DIR)/3_3_place.def $(FLOW_DIR)/3_3_place.v: $(FLOW_DIR)/3_3_place.odb

# Picture of the placed layout
picture: $(FLOW_DIR)/place.png
$(FLOW_DIR)/place.png: $(FLOW_DIR)/3_3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_PICTURE_DEF=$< FLOW_PICTURE=$@ \
		openroad -no_splash -exit flow/picture.tcl

# Floorplan and scan targets of the placed design
check-floorplan: $(FLOW_DIR)/3_3_place.def $(FLOW_DIR)/2_3_scan.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
		--floorplan $(FLOW_DIR)/2_3_scan.def --placed $(FLOW_DIR)/3_3_place.def

# Equivalence against the RTL, of the synthesized and of the placed netlist
equivalence-synth: $(FLOW_NETLIST)
	$(CHECK_EQUIVALENCE) $< $(FLOW_DIR)/synth/stages $(FLOW_DIR)/equivalence_synth \
		$(QUEUES) $(FLOW_RTL)
equivalence-place: $(FLOW_DIR)/3_3_place.v
	$(CHECK_EQUIVALENCE) $< $(FLOW_DIR)/synth/stages $(FLOW_DIR)/equivalence_place \
		$(QUEUES) $(FLOW_RTL)

# The floorplan check must fail on a pin on the wrong edge and on a DEF that
# it cannot read
check-floorplan-cases:
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --only pins \
		--placed tests/cases/floorplan_pins_good.def
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --only pins \
		--placed tests/cases/floorplan_pin_wrong_edge.def; test $$? -eq 1
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --only pins \
		--placed tests/cases/floorplan_unreadable.def; test $$? -eq 2
