SHELL := /bin/bash
TAP_BUILD ?= build/tap
TAP_THREADS ?= 4
TAP_RTL = rtl/isq_pkg.sv rtl/isq_sync.sv rtl/isq_reset_sync.sv
TAP_BENCH = tb/isq_tap_tb.sv

.PHONY: tap-status tap-status-fault

# Verilator 5.046 splits the test's initial block into several C++ functions
# and then declares a fork's join counter in one and uses it in another, so
# the block is kept in one function.
tap_verilate = rm -rf $(@D); mkdir -p $(@D); \
  verilator --binary --timing --top-module isq_tap_tb --timescale 1ns/1ps -Wno-fatal -Wno-ZERODLY \
  --output-split-cfuncs 0 --build-jobs $(TAP_THREADS) -Mdir $(@D) -o isq_tap_tb $(1) \
  > $(@D)/build.log 2>&1 || { tail -40 $(@D)/build.log; exit 1; }

# a run prints its failures and passes only with its own pass line
tap_run = $(1) > $(2) 2>&1; run_status=$$?; grep -h "^tap:\|^TAP\|%Error" $(2)

$(TAP_BUILD)/rtl/isq_tap_tb: $(TAP_RTL) rtl/isq_tap.sv $(TAP_BENCH)
	$(call tap_verilate,$(TAP_RTL) rtl/isq_tap.sv $(TAP_BENCH))

# MBIST_STATUS against the controller's states, with busy, done and the map
# arriving around tck edges
tap-status: $(TAP_BUILD)/rtl/isq_tap_tb
	$(call tap_run,$<,$(<D)/run.log); \
	[ $$run_status = 0 ] && grep -q "^TAP PASS$$" $(<D)/run.log

# fault cases, each the same test on a patched TAP that must fail with its
# own message: busy, done and the map taken straight from the controller,
# and a copy reloaded in every clk cycle
TAP_FAULTS = direct reload
TAP_FAULT_direct = busy and done both
TAP_FAULT_reload = takes a copy loaded

.PRECIOUS: $(TAP_BUILD)/%/isq_tap.sv

$(TAP_BUILD)/%/isq_tap.sv: tests/cases/tap_status_%.patch rtl/isq_tap.sv
	mkdir -p $(@D)
	patch --quiet --output=- rtl/isq_tap.sv $< > $@

$(TAP_BUILD)/%/sim/isq_tap_tb: $(TAP_BUILD)/%/isq_tap.sv $(TAP_RTL) $(TAP_BENCH)
	$(call tap_verilate,$(TAP_RTL) $< $(TAP_BENCH))

tap-status-fault: $(foreach case,$(TAP_FAULTS),$(TAP_BUILD)/$(case)/sim/isq_tap_tb)
	status=0; \
	$(foreach case,$(TAP_FAULTS),echo "tap: fault case $(case)"; \
	  $(call tap_run,$(TAP_BUILD)/$(case)/sim/isq_tap_tb,$(TAP_BUILD)/$(case)/sim/run.log) | head -3; \
	  ! grep -q "^TAP PASS$$" $(TAP_BUILD)/$(case)/sim/run.log \
	  && grep -q "$(TAP_FAULT_$(case))" $(TAP_BUILD)/$(case)/sim/run.log || status=1;) \
	exit $$status
