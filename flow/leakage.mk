# Herbarium-DQP standard-cell leakage and the threshold voltage footprint guard

ifndef FLOW_TOP
include flow/common.mk
.DELETE_ON_ERROR:
endif
.PHONY: leakage leakage-releases leakage-cases vt-footprint vt-footprint-cases

LEAKAGE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
LEAKAGE_LIB_DIR ?= $(LEAKAGE_PLATFORM)/lib/NLDM
LEAKAGE_SETTINGS ?= $(FLOW_SETTINGS)
LEAKAGE_DIR ?= build/leakage

# One DEF's report at the corners, written as LEAKAGE_OUT.txt and
# LEAKAGE_OUT.json; a baseline and bar, a slack file and more options may
# be given. No target here names a layout as a prerequisite, so that none
# rebuilds one; a missing DEF stops the report.
LEAKAGE_DEF ?= build/eco2/6_final.def
LEAKAGE_OUT ?= $(LEAKAGE_DIR)/eco2
LEAKAGE_CORNERS ?= SS TT
LEAKAGE_BY_MASTER ?= 20
LEAKAGE_BASELINE ?=
LEAKAGE_REDUCTION ?= 50
LEAKAGE_SLACK ?=
LEAKAGE_OPTIONS ?=
LEAKAGE = python3 scripts/leakage.py --lib-dir $(LEAKAGE_LIB_DIR) $(addprefix --settings ,$(LEAKAGE_SETTINGS))

# Run the report on a DEF into an output stem, with more options
define leakage_run
	@mkdir -p $(dir $(2))
	$(LEAKAGE) --def $(1) --corner $(LEAKAGE_CORNERS) --by-master $(LEAKAGE_BY_MASTER) \
		--json $(2).json --report $(2).txt $(3)
endef

leakage:
	$(call leakage_run,$(LEAKAGE_DEF),$(LEAKAGE_OUT),$(if $(LEAKAGE_BASELINE),--baseline $(LEAKAGE_BASELINE) \
		--reduction $(LEAKAGE_REDUCTION)) $(if $(LEAKAGE_SLACK),--slack $(LEAKAGE_SLACK)) $(LEAKAGE_OPTIONS))

# Releases 1.2 and 1.3, the baselines of the swap
leakage-releases:
	$(call leakage_run,build/1g1/6_final.def,$(LEAKAGE_DIR)/1g1,)
	$(call leakage_run,build/eco2/6_final.def,$(LEAKAGE_DIR)/eco2,)

# Run one bad input at the slow corner and judge it: name, options,
# verdict, expected text, exit status
LEAKAGE_CASE_DEF ?= build/eco2/6_final.def
LEAKAGE_CASES := $(LEAKAGE_DIR)/cases
define leakage_case
	status=0; $(LEAKAGE) --corner SS $(2) > $(LEAKAGE_CASES)/$(1).log 2>&1 || status=$$?; \
		python3 scripts/expect_failure.py --name leakage_$(1) --status $$status \
			--log $(LEAKAGE_CASES)/$(1).log --verdict $(3) --expect $(4) \
		&& { test $$status -eq $(5) || { echo "case $(1): exit status $$status, not $(5)"; exit 1; }; }
endef
LEAKAGE_CASE = python3 scripts/leakage_case.py --lib-dir $(LEAKAGE_LIB_DIR) --def $(LEAKAGE_CASE_DEF)
LEAKAGE_STOP := 'leakage: cannot report'

# The report must stop on a master that no Liberty gives, on a component
# that it cannot read or that is missing from the count, on a DEF cut
# short, on a Liberty line that it cannot read in a leakage group and on a
# cell group left open, and on a slack line naming no instance or that it
# cannot read; and the bar must fail on the source DEF against itself and
# pass on a copy with every cell made RVT
leakage-cases:
	@mkdir -p $(LEAKAGE_CASES)
	@for case in master_unknown master_suffix component_garbled component_count truncated all_rvt; do \
		$(LEAKAGE_CASE) --case $$case --out $(LEAKAGE_CASES)/$$case.def || exit 1; \
	done
	@for case in liberty_value liberty_garbled liberty_unterminated; do \
		$(LEAKAGE_CASE) --case $$case --out $(LEAKAGE_CASES)/$$case || exit 1; \
	done
	@for case in slack_sample slack_unknown slack_garbled; do \
		$(LEAKAGE_CASE) --case $$case --out $(LEAKAGE_CASES)/$$case.txt || exit 1; \
	done
	$(call leakage_case,master_unknown,--def $(LEAKAGE_CASES)/master_unknown.def,$(LEAKAGE_STOP),\
		'gives master INVx99_ASAP7_75t_L',2)
	$(call leakage_case,master_suffix,--def $(LEAKAGE_CASES)/master_suffix.def,$(LEAKAGE_STOP),\
		'gives master INVx2_ASAP7_75t_XY',2)
	$(call leakage_case,component_garbled,--def $(LEAKAGE_CASES)/component_garbled.def,$(LEAKAGE_STOP),\
		"cannot read component '- ",2)
	$(call leakage_case,component_count,--def $(LEAKAGE_CASES)/component_count.def,$(LEAKAGE_STOP),\
		'components read',2)
	$(call leakage_case,truncated,--def $(LEAKAGE_CASES)/truncated.def,$(LEAKAGE_STOP),\
		'so the file is cut short',2)
	$(call leakage_case,liberty_value,--def $(LEAKAGE_CASE_DEF) \
		--liberty $(LEAKAGE_CASES)/liberty_value/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib,$(LEAKAGE_STOP),\
		"cannot read 'value : 12x3;' in a leakage_power group of cell INVx2_ASAP7_75t_L",2)
	$(call leakage_case,liberty_garbled,--def $(LEAKAGE_CASE_DEF) \
		--liberty $(LEAKAGE_CASES)/liberty_garbled/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib,$(LEAKAGE_STOP),\
		"in a leakage_power group of cell INVx2_ASAP7_75t_L",2)
	$(call leakage_case,liberty_unterminated,--def $(LEAKAGE_CASE_DEF) \
		--liberty $(LEAKAGE_CASES)/liberty_unterminated/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib,\
		$(LEAKAGE_STOP),'group cell (INVx2_ASAP7_75t_L) from line',2)
	$(call leakage_case,slack_unknown,--def $(LEAKAGE_CASE_DEF) --slack $(LEAKAGE_CASES)/slack_unknown.txt,\
		$(LEAKAGE_STOP),'instance u_nowhere.no_such_cell is not in the DEF',2)
	$(call leakage_case,slack_garbled,--def $(LEAKAGE_CASE_DEF) --slack $(LEAKAGE_CASES)/slack_garbled.txt,\
		$(LEAKAGE_STOP),'slack_garbled.txt:4: cannot read',2)
	$(LEAKAGE) --corner SS --def $(LEAKAGE_CASE_DEF) --slack $(LEAKAGE_CASES)/slack_sample.txt \
		--json $(LEAKAGE_CASES)/source.json --report $(LEAKAGE_CASES)/source.txt > $(LEAKAGE_CASES)/source.log
	grep -A 4 '^  slack ' $(LEAKAGE_CASES)/source.txt
	$(call leakage_case,bar_missed,--def $(LEAKAGE_CASE_DEF) --baseline $(LEAKAGE_CASES)/source.json \
		--reduction 50,'leakage: FAIL','the bar is 50%: FAIL',1)
	$(LEAKAGE) --corner SS --def $(LEAKAGE_CASES)/all_rvt.def --baseline $(LEAKAGE_CASES)/source.json \
		--reduction 50 > $(LEAKAGE_CASES)/all_rvt.log
	grep 'baseline' $(LEAKAGE_CASES)/all_rvt.log

# Footprint guard over the kit's three flavours, or over the masters of
# VT_FOOTPRINT_DEF and their twins where it is given
FOOTPRINT_DIR ?= build/footprint
VT_FOOTPRINT_DEF ?=
VT_FOOTPRINT_TECH := $(LEAKAGE_PLATFORM)/lef/asap7_tech_1x_201209.lef
VT_FOOTPRINT_LEF = $(LEAKAGE_PLATFORM)/lef/asap7sc7p5t_28_$(1)_1x_220121a.lef
VT_FOOTPRINT = python3 scripts/vt_footprint.py --tech-lef $(VT_FOOTPRINT_TECH)
VT_FOOTPRINT_LEFS = $(foreach flavour,SL L R,--lef $(call VT_FOOTPRINT_LEF,$(flavour)))
VT_FOOTPRINT_OUT ?= $(FOOTPRINT_DIR)/pairs$(if $(VT_FOOTPRINT_DEF),_$(notdir $(patsubst %/,%,$(dir $(VT_FOOTPRINT_DEF))))).txt

vt-footprint:
	@mkdir -p $(FOOTPRINT_DIR)
	$(VT_FOOTPRINT) $(VT_FOOTPRINT_LEFS) $(if $(VT_FOOTPRINT_DEF),--def $(VT_FOOTPRINT_DEF)) --out $(VT_FOOTPRINT_OUT)

# The guard must fail on an LVT LEF with one pin rectangle moved by a grid
# step, with one obstruction taken out and with one cell widened by a site,
# and stop on one cut short
VT_FOOTPRINT_CASES := pin_moved:FAIL:'pin A port 1: LAYER M1 RECT' \
	obs_removed:FAIL:'OBS: LAYER M1 RECT 0.85 0.225 0.954 0.243 only in DFFHQNx1_ASAP7_75t_SL' \
	size_changed:FAIL:'SIZE 0.324 BY 0.27 in NAND2x1_ASAP7_75t_SL' \
	truncated:cannot:'so it is cut short'
vt-footprint-cases:
	@mkdir -p $(FOOTPRINT_DIR)/cases
	@for entry in $(VT_FOOTPRINT_CASES); do \
		case=$${entry%%:*}; rest=$${entry#*:}; expect=$${rest#*:}; \
		verdict='vt_footprint: FAIL'; test "$${rest%%:*}" = FAIL || verdict='vt_footprint: cannot check'; \
		python3 scripts/footprint_case.py --lef $(call VT_FOOTPRINT_LEF,L) --tech-lef $(VT_FOOTPRINT_TECH) \
			--case $$case --out $(FOOTPRINT_DIR)/cases/$$case.lef || exit 1; \
		status=0; $(VT_FOOTPRINT) --lef $(call VT_FOOTPRINT_LEF,SL) --lef $(FOOTPRINT_DIR)/cases/$$case.lef \
			--lef $(call VT_FOOTPRINT_LEF,R) --out $(FOOTPRINT_DIR)/cases/$$case.txt \
			> $(FOOTPRINT_DIR)/cases/$$case.log 2>&1 || status=$$?; \
		python3 scripts/expect_failure.py --name footprint_$$case --status $$status \
			--log $(FOOTPRINT_DIR)/cases/$$case.log --verdict "$$verdict" --expect "$$expect" || exit 1; \
	done
