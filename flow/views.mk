# Herbarium-DQP hand-off views of a routed database in FLOW_DIR

ifndef FLOW_TOP
include flow/common.mk
.DELETE_ON_ERROR:
.PHONY: views views-commit check-timing-model check-timing-model-cases FORCE
endif

# Hand-off views: a timing model for each corner and the constraints of each
# mode, each in a session of its own, the abstract, netlist and parasitics
# from one more, the GDS, and a manifest of them all
FLOW_VIEWS := $(FLOW_DIR)/views
FLOW_CORNERS := SS TT FF
FLOW_MODES := func mbist shift
FLOW_VIEW_FILES := $(foreach corner,$(FLOW_CORNERS),$(FLOW_VIEWS)/$(FLOW_TOP)_$(corner).lib) \
	$(foreach mode,$(FLOW_MODES),$(FLOW_VIEWS)/$(FLOW_TOP)_$(mode).sdc) \
	$(addprefix $(FLOW_VIEWS)/$(FLOW_TOP),.lef .v .spef .gds)
FLOW_VIEW_INPUTS := $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/views.tcl $(FLOW_COMMON)

# Run one session of flow/views.tcl with the given settings, logged
define view_session
	@mkdir -p $(FLOW_DIR)/logs
	set -o pipefail; $(1) $(FLOW_ENV) $(PLACE_AND_ROUTE) flow/views.tcl 2>&1 \
		| tee $(FLOW_DIR)/logs/views_$(2).log
endef

views: $(FLOW_VIEWS)/MANIFEST.tsv
$(FLOW_VIEWS)/MANIFEST.tsv: $(FLOW_VIEW_FILES) scripts/views_manifest.py FORCE
	python3 scripts/views_manifest.py --out $@ $(FLOW_VIEW_FILES)
$(FLOW_VIEWS)/$(FLOW_TOP)_%.lib: $(FLOW_VIEW_INPUTS)
	$(call view_session,FLOW_VIEW=model FLOW_CORNER=$*,$*)
$(FLOW_VIEWS)/$(FLOW_TOP)_%.sdc: $(FLOW_VIEW_INPUTS)
	$(call view_session,FLOW_VIEW=constraints FLOW_MODE=$* FLOW_CORNER=SS,$*)
$(addprefix $(FLOW_VIEWS)/$(FLOW_TOP),.lef .v .spef) &: $(FLOW_VIEW_INPUTS)
	$(call view_session,FLOW_VIEW=block FLOW_CORNER=SS,block)
$(FLOW_VIEWS)/$(FLOW_TOP).gds: $(FLOW_DIR)/6_final.gds scripts/gds_strip_dates.py
	@mkdir -p $(@D)
	python3 scripts/gds_strip_dates.py $< $@

# Copy the abstract and the timing models into the repository, in a folder
# of their release
VIEWS_COMMITTED := $(FLOW_TOP).lef $(foreach corner,$(FLOW_CORNERS),$(FLOW_TOP)_$(corner).lib)
VIEWS_RELEASE ?= 1.0
views-commit: $(addprefix $(FLOW_VIEWS)/,$(VIEWS_COMMITTED))
	@mkdir -p views/release-$(VIEWS_RELEASE)
	cp $^ views/release-$(VIEWS_RELEASE)/

# Each port's setup, hold and output arrival from the timing model against
# the flat netlist with its parasitics, in the functional and memory-test
# modes at every corner, each at three clock slews, input slews and loads.
# The flat side is timed again only when its inputs change.
TIMING_MODEL_DIR := $(FLOW_DIR)/timing_model
TIMING_MODEL_MODES := func mbist
TIMING_MODEL_CHECK = $(FLOW_ENV) python3 scripts/check_timing_model.py --timer "$(PLACE_AND_ROUTE)" \
	--views $(FLOW_VIEWS) --top $(FLOW_TOP) --flat-out $(TIMING_MODEL_DIR) --threads $(FLOW_THREADS) \
	$(addprefix --mode ,$(TIMING_MODEL_MODES))
check-timing-model: views
	$(TIMING_MODEL_CHECK) --out $(TIMING_MODEL_DIR) $(addprefix --corner ,$(FLOW_CORNERS))

# The model check must fail on a model with an arc taken out, one with an
# arc moved, one with a figure moved at an inner point of its tables, one
# without a port and one whose output arcs lack the derate, and stop on a
# model that the timer cannot read. Each bad model is made from the built
# one as its case file says.
TIMING_MODEL_CASES := $(sort $(wildcard tests/cases/timing_model_*.case))
check-timing-model-cases: views
	@mkdir -p $(TIMING_MODEL_DIR)/cases
	@test -n "$(TIMING_MODEL_CASES)" || { echo "no tests/cases/timing_model_*.case"; exit 1; }
	@for case in $(TIMING_MODEL_CASES); do \
		name=$$(basename $$case .case); \
		corner=$$(sed -n 's/^corner //p' $$case); \
		expected=$$(sed -n 's/^status //p' $$case); \
		test -n "$$corner" -a -n "$$expected" || { echo "$$case: no corner or status line"; exit 1; }; \
		model=$(TIMING_MODEL_DIR)/cases/$$name.lib; \
		log=$(TIMING_MODEL_DIR)/cases/$$name.log; \
		echo "case $$name: model at $$corner, expecting exit status $$expected"; \
		python3 scripts/timing_model_case.py --case $$case --lib $(FLOW_VIEWS)/$(FLOW_TOP)_$$corner.lib \
			--out $$model || exit 1; \
		status=0; \
		$(TIMING_MODEL_CHECK) --out $(TIMING_MODEL_DIR)/cases/$$name --corner $$corner \
			--model $$corner=$$model > $$log 2>&1 || status=$$?; \
		grep -v ' ok$$' $$log | grep -v 'untimed in both$$' | tail -n 8; \
		python3 scripts/expect_failure.py --name $$name --log $$log --status $$status \
			--verdict 'timing model: FAIL' --case $$case || exit 1; \
		test $$status -eq $$expected || { echo "case $$name: exit status $$status, not $$expected"; exit 1; }; \
	done
