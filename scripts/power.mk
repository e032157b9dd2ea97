SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
POWER_BUILD ?= build/power
POWER_ODB ?= build/flow/results/asap7/isq/base/3_place.odb
POWER_THREADS ?= 4
POWER_SIM_SECONDS ?= 3600
SLVT_ODB ?= build/flow/results/asap7/isq/base/3_place.odb
SLVT_FAULT_PCT ?= 36

.PHONY: idle-power idle-power-fault slvt-share slvt-share-fault

power_orfs = $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(POWER_BUILD)/flow

# cell models
# the combinational cells come from the slow-corner Liberty files that the
# flow reads. the storage cells and the clock gate come from tb/cells.
POWER_LIBERTY = $(filter-out SLOW_LIB_FILES:,$(shell $(power_orfs) print-SLOW_LIB_FILES))
POWER_CELL_LIBERTY = $(filter-out %/fakeregfile_64x64.lib,$(POWER_LIBERTY))

$(POWER_BUILD)/liberty_cells.v: tb/cells/power_cells.v
	$(if $(POWER_CELL_LIBERTY),,$(error no Liberty files from the flow in $(FLOW_HOME)))
	mkdir -p $(@D)
	yosys -q -l $(@D)/liberty_cells.log \
	  -p '$(foreach lib,$(POWER_CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) delete DFF* DHL* DLL* SDF*; write_verilog -noattr $@'

# netlist
# the placed netlist keeps the database's net names, so that the activity
# file annotates the same database. the top is renamed for the wrapper in
# tb/gates.
$(POWER_BUILD)/isq_netlist.v: $(POWER_ODB)
	mkdir -p $(@D)
	POWER_ODB=$< POWER_NETLIST=$@.tmp openroad -no_init -threads 1 -exit scripts/power_netlist.tcl > $(@D)/netlist.log 2>&1
	sed -i 's/^module isq (/module isq_netlist (/' $@.tmp
	grep -q '^module isq_netlist (' $@.tmp
	mv $@.tmp $@

# gate-level simulation
# the netlist names most cells and nets with a leading underscore, which the
# simulator leaves out of a trace without --trace-underscore. the model is
# compiled without optimization. at -O1 the compiler takes over an hour on
# it, against seconds for each simulation.
POWER_SIM = $(POWER_BUILD)/sim/isq_tb
POWER_SOURCES = tb/gates/power.vlt rtl/isq_pkg.sv tb/isq_ref.sv tb/isq_tb.sv tb/gates/power_isq.sv \
  $(POWER_BUILD)/isq_netlist.v rtl/macro/fakeregfile_64x64.sv tb/cells/power_cells.v $(POWER_BUILD)/liberty_cells.v

$(POWER_SIM): $(POWER_SOURCES)
	rm -rf $(@D)
	verilator --binary --timing --trace-vcd --trace-underscore --top-module isq_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH -Wno-UNOPTFLAT \
	  --build-jobs $(POWER_THREADS) --verilate-jobs $(POWER_THREADS) -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
	  -Mdir $(@D) -o isq_tb $(POWER_SOURCES) > $(POWER_BUILD)/sim_build.log 2>&1 \
	  || { tail -40 $(POWER_BUILD)/sim_build.log; exit 1; }

# SLVT share of the standard cells
slvt-share:
	mkdir -p $(POWER_BUILD)
	SLVT_ODB=$(SLVT_ODB) openroad -no_init -threads 1 -exit scripts/slvt_share.tcl 2>&1 \
	  | tee $(POWER_BUILD)/slvt_share.log; exit $${PIPESTATUS[0]}

# the same count on a copy with cells moved to SLVT must fail
slvt-share-fault:
	mkdir -p $(POWER_BUILD)
	SLVT_ODB=$(SLVT_ODB) SLVT_SWAP_PCT=$(SLVT_FAULT_PCT) SLVT_SWAP_ODB=$(POWER_BUILD)/slvt_swapped.odb \
	  openroad -no_init -threads 1 -exit scripts/slvt_share.tcl > $(POWER_BUILD)/slvt_swap.log 2>&1
	set -o pipefail; ! SLVT_ODB=$(POWER_BUILD)/slvt_swapped.odb openroad -no_init -threads 1 -exit scripts/slvt_share.tcl 2>&1 \
	  | tee $(POWER_BUILD)/slvt_share_fault.log
	grep -q "slvt: FAIL share" $(POWER_BUILD)/slvt_share_fault.log

# activity windows
# a first run of each test checks the netlist against the testbench and
# reads the window that the testbench reports. a second run dumps only that
# window.
POWER_TEST_idle = idle
POWER_TEST_peak = peak_workload

$(POWER_BUILD)/%.window: $(POWER_SIM)
	timeout $(POWER_SIM_SECONDS) $(POWER_SIM) +test=$(POWER_TEST_$*) > $(POWER_BUILD)/$*.log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/$*.log; exit 1; }
	grep -q "^BENCH PASS" $(POWER_BUILD)/$*.log
	awk '/^FIGURE $*_start_ns/ {start = $$3} /^FIGURE $*_end_ns/ {end = $$3} \
	  END {if (start == "" || end == "") exit 1; print "+dump_start_ns=" start " +dump_end_ns=" end}' \
	  $(POWER_BUILD)/$*.log > $@.tmp
	mv $@.tmp $@

POWER_DUMP_idle = +test=idle
POWER_DUMP_idle_open = +test=idle +gates_open
POWER_DUMP_peak = +test=peak_workload

$(POWER_BUILD)/idle.vcd $(POWER_BUILD)/idle_open.vcd: $(POWER_BUILD)/idle.window
$(POWER_BUILD)/peak.vcd: $(POWER_BUILD)/peak.window
$(POWER_BUILD)/%.vcd:
	timeout $(POWER_SIM_SECONDS) $(POWER_SIM) $(POWER_DUMP_$*) $$(cat $^) +dump_file=$@.tmp \
	  > $(POWER_BUILD)/$*_dump.log 2>&1 || { tail -20 $(POWER_BUILD)/$*_dump.log; exit 1; }
	grep -q "^power window:" $(POWER_BUILD)/$*_dump.log
	mv $@.tmp $@

# standard-cell power at the typical corner, as power is usually judged,
# with the extracted parasitics of POWER_SPEF or, without it, estimates from
# placement
POWER_SPEF ?=
POWER_TYPICAL_LIBERTY = $(filter-out TC_NLDM_LIB_FILES:,$(shell $(power_orfs) print-TC_NLDM_LIB_FILES)) \
  $(filter %/fakeregfile_64x64.lib,$(POWER_LIBERTY))
power_analysis = POWER_ODB=$(POWER_ODB) POWER_LIBERTY="$(POWER_TYPICAL_LIBERTY)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  POWER_BUILD=$(POWER_BUILD) POWER_SPEF=$(POWER_SPEF) IDLE_VCD=$(1) PEAK_VCD=$(POWER_BUILD)/peak.vcd openroad -no_init -threads $(POWER_THREADS) -exit scripts/idle_power.tcl 2>&1

idle-power: $(POWER_BUILD)/idle.vcd $(POWER_BUILD)/peak.vcd
	$(call power_analysis,$(POWER_BUILD)/idle.vcd) | tee $(POWER_BUILD)/idle_power.log; exit $${PIPESTATUS[0]}

# the same measurement with both root clock gates held open through the idle
# window must fail
idle-power-fault: $(POWER_BUILD)/idle_open.vcd $(POWER_BUILD)/peak.vcd
	set -o pipefail; ! $(call power_analysis,$(POWER_BUILD)/idle_open.vcd) | tee $(POWER_BUILD)/idle_power_fault.log
	grep -q "power: FAIL idle share" $(POWER_BUILD)/idle_power_fault.log
