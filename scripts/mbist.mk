SHELL := /bin/bash
MBIST_BUILD ?= build/mbist
MBIST_NETLIST ?= build/flow/results/asap7/isq/base/6_final.v
MBIST_THREADS ?= 4
MBIST_PERIOD_NS ?= 1.111

.PHONY: mbist-faults mbist-faults-mutant mbist-status-faults mbist-faults-gates

# fault cases
# the macro model plants the faults from its plusargs, and +mbist_fail_map
# names the macros that the test must flag. bench is the run in design.json.
MBIST_CASES = stuck_pipe0 stuck_pipe5 coupling_slice1 coupling_pipe0 bench
MBIST_CASE_stuck_pipe0 = +sram_stuck=0,0,0,0 +mbist_fail_map=01
MBIST_CASE_stuck_pipe5 = +sram_stuck=5,63,63,1 +mbist_fail_map=20
MBIST_CASE_coupling_slice1 = +sram_coupling=7,1,2,40,0 +mbist_fail_map=80
MBIST_CASE_coupling_pipe0 = +sram_coupling=0,50,10,7,1 +mbist_fail_map=01
MBIST_CASE_bench = +sram_stuck=3,45,17,1 +sram_coupling=6,1,2,40,0 +mbist_fail_map=48
MBIST_CASE_fault_off = +mbist_fail_map=48

# one run of a case, which must end as the fourth argument says (PASS or FAIL)
define mbist_case
start=$$SECONDS; \
$(1) +test=mbist_fault $(MBIST_CASE_$(2)) +period_ns=$(MBIST_PERIOD_NS) > $(3)/$(2).log 2>&1; \
result=FAIL; grep -q "^BENCH PASS" $(3)/$(2).log && result=PASS; \
echo "mbist: $(2) $$result in $$((SECONDS - start)) s, expected $(4)"; \
grep -h "^mbist:\|^BENCH FAIL" $(3)/$(2).log; \
[ $$result = $(4) ] || status=1
endef

# bench builds
# the clock gate's kit cell takes its model from tb/cells, as in the power
# simulation. the models are compiled without optimization, which builds the
# netlist in a fraction of the time and costs little on runs this short.
MBIST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MBIST_BENCH = rtl/macro/fakeregfile_64x64.sv tb/cells/power_cells.v tb/isq_ref.sv tb/isq_tb.sv

mbist_verilate = rm -rf $(@D); mkdir -p $(@D); \
  verilator --binary --timing --top-module isq_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH -Wno-UNOPTFLAT \
  --build-jobs $(MBIST_THREADS) --verilate-jobs $(MBIST_THREADS) -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 \
  -Mdir $(@D) -o isq_tb $(1) > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

$(MBIST_BUILD)/rtl/isq_tb: $(MBIST_RTL) $(MBIST_BENCH) design.json
	$(call mbist_verilate,$(MBIST_RTL) $(MBIST_BENCH))

$(MBIST_BUILD)/row_order/isq_mbist.sv: tests/cases/mbist_row_order.patch rtl/isq_mbist.sv
	mkdir -p $(@D)
	patch --quiet --output=- rtl/isq_mbist.sv $< > $@

$(MBIST_BUILD)/row_order/sim/isq_tb: $(MBIST_BUILD)/row_order/isq_mbist.sv $(MBIST_RTL) $(MBIST_BENCH)
	$(call mbist_verilate,$(patsubst rtl/isq_mbist.sv,$<,$(MBIST_RTL)) $(MBIST_BENCH))

# every case must flag exactly its macros, and the bench's case must fail
# with its faults left out
mbist-faults: $(MBIST_BUILD)/rtl/isq_tb
	status=0; \
	$(foreach case,$(MBIST_CASES),$(call mbist_case,$<,$(case),$(<D),PASS);) \
	$(call mbist_case,$<,fault_off,$(<D),FAIL); \
	grep -q "BENCH FAIL .* fail 0 and fail map 00000000, missed 01001000, extra 00000000" $(<D)/fault_off.log || status=1; \
	exit $$status

# the memory test with bit 5 of its next row count inverted visits rows 1 and 2
# in one order in both directions, so it must miss the coupling faults from
# row 1 to row 2
mbist-faults-mutant: $(MBIST_BUILD)/row_order/sim/isq_tb
	status=0; \
	$(call mbist_case,$<,coupling_slice1,$(<D),FAIL); \
	$(call mbist_case,$<,bench,$(<D),FAIL); \
	grep -q "BENCH FAIL .* fail 1 and fail map 00001000, missed 01000000, extra 00000000" $(<D)/bench.log || status=1; \
	exit $$status

# MBIST_STATUS latency cases, each the bench's mbist run on a patched TAP
# that must fail with its own message: the first stage of the status
# request's synchronizer read inverted, which runs the handshake at twice its
# rate, and a request that crosses through eight stages
MBIST_STATUS_CASES = fast slow
MBIST_STATUS_FAULT_fast = busy 0 and done 1 at tck edge [0-9]* after the end of test [0-9]*, where busy must show up to edge 3
MBIST_STATUS_FAULT_slow = busy 1 and done 0 at tck edge [0-9]* after the end of test [0-9]*, where done must show from edge 9

.PRECIOUS: $(MBIST_BUILD)/status_%/isq_tap.sv

$(MBIST_BUILD)/status_%/isq_tap.sv: tests/cases/mbist_status_%.patch rtl/isq_tap.sv
	mkdir -p $(@D)
	patch --quiet --output=- rtl/isq_tap.sv $< > $@

$(MBIST_BUILD)/status_%/sim/isq_tb: $(MBIST_BUILD)/status_%/isq_tap.sv $(MBIST_RTL) $(MBIST_BENCH)
	$(call mbist_verilate,$(patsubst rtl/isq_tap.sv,$<,$(MBIST_RTL)) $(MBIST_BENCH))

mbist-status-faults: $(foreach case,$(MBIST_STATUS_CASES),$(MBIST_BUILD)/status_$(case)/sim/isq_tb)
	status=0; \
	$(foreach case,$(MBIST_STATUS_CASES),echo "mbist: status case $(case)"; \
	  $(MBIST_BUILD)/status_$(case)/sim/isq_tb +test=mbist +period_ns=$(MBIST_PERIOD_NS) \
	    > $(MBIST_BUILD)/status_$(case)/sim/mbist.log 2>&1; \
	  grep -h "^BENCH" $(MBIST_BUILD)/status_$(case)/sim/mbist.log; \
	  grep -q "^BENCH FAIL MBIST_STATUS reads $(MBIST_STATUS_FAULT_$(case))" \
	    $(MBIST_BUILD)/status_$(case)/sim/mbist.log || status=1;) \
	exit $$status

# gate-level runs
# the netlist sits behind the wrapper of the power simulation, and the macro
# model finds its number in the netlist's flattened instance names. each
# netlist builds in its own folder, named after the file.
MBIST_GATES_BUILD = $(MBIST_BUILD)/gates/$(basename $(notdir $(MBIST_NETLIST)))

$(MBIST_GATES_BUILD)/isq_netlist.v: $(MBIST_NETLIST)
	mkdir -p $(@D)
	sed 's/^module isq *(/module isq_netlist (/' $< > $@.tmp
	grep -q '^module isq_netlist (' $@.tmp
	mv $@.tmp $@

MBIST_GATES = rtl/isq_pkg.sv tb/isq_ref.sv tb/isq_tb.sv tb/gates/power_isq.sv $(MBIST_GATES_BUILD)/isq_netlist.v \
  rtl/macro/fakeregfile_64x64.sv tb/cells/power_cells.v $(POWER_BUILD)/liberty_cells.v

$(MBIST_GATES_BUILD)/sim/isq_tb: $(MBIST_GATES)
	$(call mbist_verilate,$(MBIST_GATES))

mbist-faults-gates: $(MBIST_GATES_BUILD)/sim/isq_tb
	status=0; \
	$(foreach case,$(MBIST_CASES),$(call mbist_case,$<,$(case),$(<D),PASS);) \
	exit $$status
