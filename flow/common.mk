# Herbarium-DQP settings shared by the layout stages and the views

ifndef PLACE_AND_ROUTE
include tools/tools.mk
endif

FLOW_DIR ?= build/flow
QUEUES ?= 48
FLOW_TOP := herbarium_dqp
FLOW_THREADS := $(shell sed -n 's/^set threads \([0-9]*\)$$/\1/p' flow/settings.tcl)
FLOW_PERIOD := $(shell sed -n 's/^set core_period \([0-9]*\)$$/\1/p' constraints/func.sdc)
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := $(wildcard constraints/*.sdc)
FLOW_SDC_MAIN := $(shell sed -n 's/^set flow_sdc \(.*\)$$/\1/p' flow/settings.tcl)
FLOW_COMMON := flow/settings.tcl flow/load.tcl $(FLOW_SDC) $(PLACE_AND_ROUTE_OPTIONS)
FLOW_NETLIST := $(FLOW_DIR)/synth/synth.v
FLOW_ENV := FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) \
	FLOW_TOOL_OPTIONS=$(PLACE_AND_ROUTE_OPTIONS)
