# Herbarium-DQP 1.1 GHz speed grade of release 1.1

GRADE := 1g1
GRADE_DIR := build/$(GRADE)
GRADE_CONFIG := signoff/herbarium_dqp_$(GRADE).toml
GRADE_MAKE = $(MAKE) FLOW_GRADE=$(GRADE) FLOW_DIR=$(GRADE_DIR)

.PHONY: grade-design

# Release 1.1's source at the grade's clock periods
grade-design: $(GRADE_DIR)/design.json
$(GRADE_DIR)/design.sha: $(ECO_SOURCE)/design.json constraints/$(GRADE)/func.sdc scripts/grade_design.py FORCE
	$(call content_stamp)
$(GRADE_DIR)/design.json: $(GRADE_DIR)/design.sha
	python3 scripts/grade_design.py --source $(ECO_SOURCE)/design.json --sdc constraints/$(GRADE)/func.sdc \
		--out $@

# Any stage or check of the flow on the grade, as grade-STAGE. Release
# 1.1's layout gives the pins.
grade-%: $(GRADE_DIR)/design.json $(ECO_DIR)/6_final.def FORCE
	$(GRADE_MAKE) $*
