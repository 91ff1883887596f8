# Herbarium-DQP simulation checks

# Keep the including makefile's default goal
DFT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

SIMULATE ?= poppy sim
DFT_DIR ?= build/dft
FLOW_HOME ?= /opt/orfs/flow
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_NETLIST ?= build/flow/3_3_place.v
SCAN_REPORT ?= build/flow/scan_chains.rpt
SHIFT_PERIOD_NS ?= $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 / 1000 }' constraints/shift.sdc)
GATE_NETLISTS ?= build/flow/synth/synth.v build/flow/3_3_place.v
GATE_BIST_TESTS ?= bist bist_fault

DFT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DFT_MACROS := sim/macros/dqp_macro_ctl_pkg.sv $(sort $(wildcard sim/macros/fakeram*.sv))
DFT_CELLS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v)) $(wildcard $(CELL_MODEL_DIR)/empty.v)
DFT_ICG := $(shell grep -l 'module ICGx1_ASAP7_75t_R ' $(DFT_CELLS) /dev/null)
DFT_TB := $(shell cat tb/files.f)
SCAN_DIR := $(DFT_DIR)/scan_$(basename $(notdir $(SCAN_NETLIST)))
XCHECK_CASES := $(sort $(wildcard tests/cases/xcheck_*.patch))
RESET_SYNC_CASES := $(sort $(wildcard tests/cases/reset_sync_*.patch))
SCAN_CASES := $(sort $(wildcard tests/cases/scan_*.case))
CAPTURE_CASES := $(sort $(wildcard tests/cases/capture_*.case))
CAPTURE_NETLIST ?= build/flow/6_final.v
CAPTURE_PATTERNS ?= 512
CAPTURE_DIR := $(DFT_DIR)/capture_$(basename $(notdir $(CAPTURE_NETLIST)))

# Four states with every register from X, and the kit's cell models without
# their timing
DFT_SIM = $(SIMULATE) --timescale 1ns/1ps --threads 4 --seed 1 -I tests/common
DFT_SIM_GATES = $(DFT_SIM) -nospecify $(addprefix -v ,$(DFT_CELLS))
DFT_SIM_XCHECK = $(DFT_SIM) --top herbarium_dqp_xcheck_tb $(DFT_MACROS) -v $(DFT_ICG)
DFT_SIM_SCAN = $(DFT_SIM_GATES) --top herbarium_dqp_scan_tb $(DFT_MACROS) +shift_period_ns=$(SHIFT_PERIOD_NS)
DFT_SIM_BIST = $(DFT_SIM_GATES) --top herbarium_dqp_tb $(DFT_MACROS)
DFT_SIM_CAPTURE = $(DFT_SIM_GATES) --top herbarium_dqp_capture_tb $(DFT_MACROS) +capture_patterns=$(CAPTURE_PATTERNS)
CAPTURE_FAULTS = python3 tests/scan/capture_faults.py --report $(SCAN_REPORT) --cells $(DFT_CELLS) \
	--macros $(filter-out %_pkg.sv,$(DFT_MACROS)) --package rtl/dqp_pkg.sv

.PHONY: xcheck xcheck-gates xcheck-cases reset-sync reset-sync-strict reset-sync-cases scan-shift scan-shift-cases scan-capture scan-capture-cases gate-bist \
	gate-bist-cases dft-inputs

# Stop at once without the kit's models or the shift period
dft-inputs:
	@test -n "$(DFT_ICG)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@test -n "$(SHIFT_PERIOD_NS)" || { echo "no core_period in constraints/shift.sdc"; exit 1; }

# Run one simulation into a log, show its progress lines, and pass only on
# the testbench's own pass line
define simulate
	@mkdir -p $(dir $(strip $(2)))
	@echo "simulation log $(strip $(2))"
	@set -o pipefail; $(1) 2>&1 | tee $(strip $(2)) | { grep -E '^(XCHECK|SCAN|RESET|FIGURE|BENCH|ERROR|cycle)' || true; }
	@grep -q '$(3)' $(strip $(2)) || { echo "no '$(3)' line in $(strip $(2))"; exit 1; }
endef

# Four-state reset of the RTL
xcheck: dft-inputs
	$(call simulate,$(DFT_SIM_XCHECK) $(DFT_RTL) tests/xcheck/herbarium_dqp_xcheck_tb.sv,\
		$(DFT_DIR)/xcheck/rtl.log,^XCHECK PASS)

# The same on each netlist
xcheck-gates: dft-inputs
	@set -e; for netlist in $(GATE_NETLISTS); do \
		name=$$(basename $$netlist .v); folder=$(DFT_DIR)/xcheck; mkdir -p $$folder; \
		echo "four-state reset of $$netlist, log $$folder/$$name.log"; \
		python3 scripts/vt_wrappers.py --models $(DFT_CELLS) --netlist $$netlist --output $$folder/$$name.vt.v; \
		set -o pipefail; $(DFT_SIM_GATES) --top herbarium_dqp_xcheck_tb $(DFT_MACROS) $$folder/$$name.vt.v $$netlist \
			tests/xcheck/herbarium_dqp_xcheck_tb.sv 2>&1 | tee $$folder/$$name.log | { grep '^XCHECK' || true; }; \
		grep -q '^XCHECK PASS' $$folder/$$name.log || { echo "no XCHECK PASS line in $$folder/$$name.log"; exit 1; }; \
	done

# Each patch removes a reset or a reset gate from a copy of the RTL, which
# must then fail the check
xcheck-cases: dft-inputs
	@test -n "$(XCHECK_CASES)" || { echo "no tests/cases/xcheck_*.patch"; exit 1; }
	@set -e; for case in $(XCHECK_CASES); do \
		name=$$(basename $$case .patch); folder=$(DFT_DIR)/cases/$$name; \
		echo "case $$name: $$case applied to a copy of rtl/ in $$folder"; \
		rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
		patch -s -p1 -d $$folder < $$case; \
		status=0; $(DFT_SIM_XCHECK) $(addprefix $$folder/,$(DFT_RTL)) tests/xcheck/herbarium_dqp_xcheck_tb.sv \
			> $$folder/sim.log 2>&1 || status=$$?; \
		python3 scripts/expect_failure.py --name $$name --case $$case --log $$folder/sim.log \
			--status $$status --verdict 'XCHECK FAIL:'; \
	done

# Reset synchronizer alone: a short pulse, a clear of the first chain's
# second flip-flop, and a long reset must reset the registers before any
# handshake opens
DFT_SIM_RESET = $(SIMULATE) --timescale 1ns/1ps --seed 1 --top reset_sync_tb
reset-sync:
	$(call simulate,$(DFT_SIM_RESET) rtl/dqp_reset_sync.sv tests/reset/reset_sync_tb.sv,\
		$(DFT_DIR)/reset_sync/rtl.log,^RESET PASS)

# The same with a clear of the first flip-flop alone, which the gate does not
# cover: a listed miss, outside CI
reset-sync-strict:
	$(call simulate,$(DFT_SIM_RESET) rtl/dqp_reset_sync.sv tests/reset/reset_sync_tb.sv +strict,\
		$(DFT_DIR)/reset_sync/strict.log,^RESET PASS)

# Each patch weakens the handshake gate in a copy of the synchronizer
reset-sync-cases:
	@test -n "$(RESET_SYNC_CASES)" || { echo "no tests/cases/reset_sync_*.patch"; exit 1; }
	@set -e; for case in $(RESET_SYNC_CASES); do \
		name=$$(basename $$case .patch); folder=$(DFT_DIR)/cases/$$name; \
		echo "case $$name: $$case applied to a copy of rtl/ in $$folder"; \
		rm -rf $$folder; mkdir -p $$folder; cp -r rtl $$folder/; \
		patch -s -p1 -d $$folder < $$case; \
		status=0; $(DFT_SIM_RESET) $$folder/rtl/dqp_reset_sync.sv tests/reset/reset_sync_tb.sv \
			> $$folder/sim.log 2>&1 || status=$$?; \
		python3 scripts/expect_failure.py --name $$name --case $$case --log $$folder/sim.log \
			--status $$status --zero-status --verdict 'RESET FAIL:'; \
	done

# Wrappers of the kit's RVT models for the other threshold voltages
$(SCAN_DIR)/vt_wrappers.v: $(SCAN_NETLIST) scripts/vt_wrappers.py | dft-inputs
	python3 scripts/vt_wrappers.py --models $(DFT_CELLS) --netlist $(SCAN_NETLIST) --output $@

# Shift through every scan chain of the stitched netlist
scan-shift: $(SCAN_DIR)/vt_wrappers.v
	python3 tests/scan/scan_chains.py --report $(SCAN_REPORT) --netlist $(SCAN_NETLIST) \
		--output $(SCAN_DIR)/scan_chains.svh
	$(call simulate,$(DFT_SIM_SCAN) -I $(SCAN_DIR) $(SCAN_DIR)/vt_wrappers.v $(SCAN_NETLIST) \
		tests/scan/herbarium_dqp_scan_tb.sv,$(SCAN_DIR)/shift.log,^SCAN PASS)

$(CAPTURE_DIR)/vt_wrappers.v: $(CAPTURE_NETLIST) scripts/vt_wrappers.py | dft-inputs
	python3 scripts/vt_wrappers.py --models $(DFT_CELLS) --netlist $(CAPTURE_NETLIST) --output $@

# Invert the net at each address, enable and write-enable pin of every macro
# in capture, and see the change in the scan cells through the bypass
scan-capture: $(CAPTURE_DIR)/vt_wrappers.v
	$(CAPTURE_FAULTS) --netlist $(CAPTURE_NETLIST) --output $(CAPTURE_DIR)/capture_faults.svh \
		> $(CAPTURE_DIR)/faults.log || { tail -5 $(CAPTURE_DIR)/faults.log; exit 1; }
	@grep -E 'scan cells|NOTE|wrote' $(CAPTURE_DIR)/faults.log
	@echo "simulation log $(CAPTURE_DIR)/capture.log"
	@set -o pipefail; $(DFT_SIM_CAPTURE) -I $(CAPTURE_DIR) $(CAPTURE_DIR)/vt_wrappers.v $(CAPTURE_NETLIST) \
		tests/scan/capture_tb.sv 2>&1 | tee $(CAPTURE_DIR)/capture.log \
		| { grep -E '^(CAPTURE [0-9]|CAPTURE (PASS|FAIL)|FIGURE|ERROR)' || true; }
	@grep -q '^CAPTURE PASS' $(CAPTURE_DIR)/capture.log || { echo "no 'CAPTURE PASS' line in $(CAPTURE_DIR)/capture.log"; exit 1; }

# Each case cuts a bypass in a copy of the netlist, which must then fail the
# capture at that pin, or gives a fault net a path around the bypass, which
# the fault list must refuse
scan-capture-cases: $(CAPTURE_DIR)/vt_wrappers.v
	@test -n "$(CAPTURE_CASES)" || { echo "no tests/cases/capture_*.case"; exit 1; }
	@set -e; for case in $(CAPTURE_CASES); do \
		name=$$(basename $$case .case); folder=$(DFT_DIR)/cases/$$name; \
		echo "case $$name: $$case applied to a copy of $(CAPTURE_NETLIST) in $$folder"; \
		rm -rf $$folder; \
		python3 scripts/netlist_case.py --netlist $(CAPTURE_NETLIST) --case $$case --output $$folder/netlist.v; \
		status=0; $(CAPTURE_FAULTS) --netlist $$folder/netlist.v --output $$folder/capture_faults.svh \
			> $$folder/faults.log || status=$$?; \
		if [ $$status -ne 0 ]; then \
			python3 scripts/expect_failure.py --name $$name --case $$case --log $$folder/faults.log \
				--status $$status --verdict 'other than through the bypass'; \
			continue; \
		fi; \
		grep NOTE $$folder/faults.log || true; \
		status=0; $(DFT_SIM_CAPTURE) -I $$folder $(CAPTURE_DIR)/vt_wrappers.v $$folder/netlist.v \
			tests/scan/capture_tb.sv > $$folder/sim.log 2>&1 || status=$$?; \
		python3 scripts/expect_failure.py --name $$name --case $$case --log $$folder/sim.log \
			--status $$status --verdict 'CAPTURE FAIL:'; \
	done

# Each case breaks, crosses or reorders chains in a copy of the netlist,
# which must then fail the shift
scan-shift-cases: $(SCAN_DIR)/vt_wrappers.v
	@test -n "$(SCAN_CASES)" || { echo "no tests/cases/scan_*.case"; exit 1; }
	@set -e; for case in $(SCAN_CASES); do \
		name=$$(basename $$case .case); folder=$(DFT_DIR)/cases/$$name; \
		echo "case $$name: $$case applied to a copy of $(SCAN_NETLIST) in $$folder"; \
		rm -rf $$folder; \
		python3 scripts/netlist_case.py --netlist $(SCAN_NETLIST) --case $$case --output $$folder/netlist.v; \
		python3 tests/scan/scan_chains.py --report $(SCAN_REPORT) --netlist $$folder/netlist.v \
			--output $$folder/scan_chains.svh > $$folder/chains.log; \
		status=0; $(DFT_SIM_SCAN) -I $$folder $(SCAN_DIR)/vt_wrappers.v $$folder/netlist.v \
			tests/scan/herbarium_dqp_scan_tb.sv > $$folder/sim.log 2>&1 || status=$$?; \
		python3 scripts/expect_failure.py --name $$name --case $$case --log $$folder/sim.log \
			--status $$status --verdict 'SCAN FAIL:'; \
	done

# The project's memory-test runs on each netlist. The testbench ends a
# failed run with exit status 0, so the summary reads its verdict.
gate-bist: dft-inputs
	@set -e; for netlist in $(GATE_NETLISTS); do \
		name=$$(basename $$netlist .v); folder=$(DFT_DIR)/gate_bist; mkdir -p $$folder; \
		python3 scripts/vt_wrappers.py --models $(DFT_CELLS) --netlist $$netlist --output $$folder/$$name.vt.v; \
		for test in $(GATE_BIST_TESTS); do \
			echo "+test=$$test on $$netlist, log $$folder/$$name.$$test.log"; \
			status=0; $(DFT_SIM_BIST) $$folder/$$name.vt.v $$netlist $(DFT_TB) +test=$$test \
				> $$folder/$$name.$$test.log 2>&1 || status=$$?; \
			grep -E '^(FIGURE|BENCH|ERROR)|memory test' $$folder/$$name.$$test.log || true; \
			echo "exit status $$status"; \
		done; \
	done
	python3 scripts/bist_summary.py $(foreach netlist,$(GATE_NETLISTS),$(foreach test,$(GATE_BIST_TESTS),\
		$(DFT_DIR)/gate_bist/$(basename $(notdir $(netlist))).$(test).log))

# One write-data bit of context macro 2 stuck low must fail the memory
# test. Traffic never reads that bit, so only the memory test can find it.
GATE_BIST_CASE ?= build/flow/synth/synth.v
gate-bist-cases: dft-inputs
	@set -e; folder=$(DFT_DIR)/cases/gate_bist_context_bit; rm -rf $$folder; \
	echo "case gate_bist_context_bit: wd_in[45] of context macro 2 tied low in a copy of $(GATE_BIST_CASE)"; \
	python3 scripts/netlist_case.py --netlist $(GATE_BIST_CASE) --output $$folder/netlist.v \
		--tie 'u_context.g_static[2].u_ram.u_ram' 'wd_in[45]' "1'b0"; \
	python3 scripts/vt_wrappers.py --models $(DFT_CELLS) --netlist $$folder/netlist.v --output $$folder/vt_wrappers.v; \
	status=0; $(DFT_SIM_BIST) $$folder/vt_wrappers.v $$folder/netlist.v $(DFT_TB) +test=bist \
		> $$folder/sim.log 2>&1 || status=$$?; \
	python3 scripts/expect_failure.py --name gate_bist_context_bit --log $$folder/sim.log --status $$status \
		--zero-status --verdict 'BENCH FAIL' --expect 'register 018 reads 00040000'

.DEFAULT_GOAL := $(DFT_DEFAULT_GOAL)
