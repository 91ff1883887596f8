# Herbarium-DQP settings shared by the layout stages and the views

ifndef PLACE_AND_ROUTE
include tools/tools.mk
endif

# A speed grade (FLOW_GRADE=1g1) lays out a released source with its own
# settings over the base's, its own constraints and its own build folder
FLOW_GRADE ?=
QUEUES ?= 48
FLOW_TOP := herbarium_dqp
ifeq ($(FLOW_GRADE),)
FLOW_DIR ?= build/flow
FLOW_DESIGN := design.json
FLOW_SDC_DIR := constraints
FLOW_SDC := $(wildcard constraints/*.sdc)
FLOW_SETTINGS := flow/settings.tcl
else
FLOW_DIR ?= build/$(FLOW_GRADE)
FLOW_DESIGN := $(FLOW_DIR)/design.json
FLOW_SDC_DIR := constraints/$(FLOW_GRADE)
FLOW_SDC := $(wildcard constraints/$(FLOW_GRADE)/*.sdc)
FLOW_SETTINGS := flow/settings.tcl flow/settings_$(FLOW_GRADE).tcl
endif

# The last file that sets a value gives it
flow_setting = $(shell sed -n 's/^set $(1) \(.*\)$$/\1/p' $(FLOW_SETTINGS) | tail -n 1)
FLOW_THREADS := $(call flow_setting,threads)
FLOW_SDC_MAIN := $(call flow_setting,flow_sdc)
FLOW_PIN_START := $(call flow_setting,pin_start)
FLOW_PERIOD := $(shell sed -n 's/^set core_period \([0-9]*\)$$/\1/p' $(FLOW_SDC_DIR)/func.sdc)
FLOW_RTL = $(shell test -f $(FLOW_DESIGN) && python3 -c \
	'import json; print(" ".join(json.load(open("$(FLOW_DESIGN)"))["files"]))')
FLOW_SETTINGS_OPTIONS := $(addprefix --settings ,$(FLOW_SETTINGS))
FLOW_COMMON := $(FLOW_SETTINGS) flow/load.tcl $(FLOW_SDC) $(PLACE_AND_ROUTE_OPTIONS)
FLOW_NETLIST := $(FLOW_DIR)/synth/synth.v
FLOW_ENV := FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) \
	FLOW_TOOL_OPTIONS=$(PLACE_AND_ROUTE_OPTIONS) FLOW_GRADE_SETTINGS=$(word 2,$(FLOW_SETTINGS))
