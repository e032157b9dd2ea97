SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
GATES_BUILD ?= build/gates
GATES_THREADS ?= 4
RESET_NETLIST ?= build/flow/results/asap7/isq/base/1_2_yosys.v
SCAN_ODB ?= build/flow/results/asap7/isq/base/3_place.odb
RESET_FAULT_FLOP ?= u_cfg.ack_level_q
SCAN_FAULT_CHAIN ?= 3

.PHONY: reset-check reset-check-fault scan-shift scan-shift-fault

# cell models
# the slow-corner Liberty files that the flow reads, without the macro. the
# sequential cells come from tb/cells, so they are removed here.
GATES_LIBERTY = $(filter-out SLOW_LIB_FILES: %/fakeregfile_64x64.lib,$(shell \
  $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(GATES_BUILD)/flow print-SLOW_LIB_FILES))
GATES_READ_LIBERTY = $(foreach lib,$(GATES_LIBERTY),read_liberty -ignore_miss_func $(lib);)
GATES_MODELS = tb/cells/sequential_cells.v $(GATES_BUILD)/liberty_cells.v

$(GATES_BUILD)/liberty_cells.v: tb/cells/sequential_cells.v scripts/gates.mk
	$(if $(GATES_LIBERTY),,$(error no Liberty files from the flow in $(FLOW_HOME)))
	mkdir -p $(@D)
	yosys -q -l $(@D)/liberty_cells.log -p '$(GATES_READ_LIBERTY) delete DFF* DHL* DLL* SDF*; write_verilog -noattr $@'

# four-state reset check on the synthesized netlist
reset-check: $(GATES_BUILD)/liberty_cells.v
	python3 -u scripts/reset_check.py --netlist $(RESET_NETLIST) --bench tb/gates/isq_reset_tb.v \
	  --cells $(GATES_MODELS) rtl/macro/fakeregfile_64x64.sv --build $(GATES_BUILD)/reset

# the same check with the reset left out of the D path of the register-port
# acknowledge must fail on cfg_ack
reset-check-fault: $(GATES_BUILD)/liberty_cells.v
	set -o pipefail; ! python3 -u scripts/reset_check.py --netlist $(RESET_NETLIST) --bench tb/gates/isq_reset_tb.v \
	  --cells $(GATES_MODELS) rtl/macro/fakeregfile_64x64.sv --build $(GATES_BUILD)/reset_fault \
	  --drop-reset $(RESET_FAULT_FLOP) | tee $(GATES_BUILD)/reset_fault.log
	grep -q "reset: FAIL unknown control output.*cfg_ack" $(GATES_BUILD)/reset_fault.log

# scan shift through every chain of the placed design
scan-shift: $(GATES_BUILD)/liberty_cells.v
	python3 -u scripts/scan_shift.py --odb $(SCAN_ODB) --bench tb/gates/isq_scan_tb.v \
	  --cells $(GATES_MODELS) tb/gates/fakeregfile_64x64_unknown.v --build $(GATES_BUILD)/scan \
	  --threads $(GATES_THREADS)

# the same shift with one chain cut in the netlist must fail on that chain alone
scan-shift-fault: $(GATES_BUILD)/liberty_cells.v
	set -o pipefail; ! python3 -u scripts/scan_shift.py --odb $(SCAN_ODB) --bench tb/gates/isq_scan_tb.v \
	  --cells $(GATES_MODELS) tb/gates/fakeregfile_64x64_unknown.v --build $(GATES_BUILD)/scan_fault \
	  --threads $(GATES_THREADS) --cut-chain $(SCAN_FAULT_CHAIN) | tee $(GATES_BUILD)/scan_fault.log
	grep -q "scan: FAIL chains $(SCAN_FAULT_CHAIN) broken" $(GATES_BUILD)/scan_fault.log
