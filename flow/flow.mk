FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK = build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/isq/base
FLOW_STAMPS = $(FLOW_WORK)/stamps

# the platform overwrites DONT_USE_CELLS, so it is set here. DFFHQx4 has no
# scan twin. thread count is pinned so that runs repeat.
flow_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(1) WORK_HOME=$(CURDIR)/$(FLOW_WORK) NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
ORFS = $(call flow_orfs,flow/config.mk)

# stage keys
# each stage reruns when the content of its inputs or of an earlier
# stage's inputs changes, whatever the file dates.
flow_key = $(firstword $(shell cat $(1) | sha256sum))
FLOW_SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) flow/config.mk
FLOW_FLOORPLAN_INPUTS = $(FLOW_SYNTH_INPUTS) constraints/isq_common.sdc flow/rc.tcl flow/floorplan.mk \
  flow/scan_util.tcl flow/scan_replace.tcl flow/io_constraints.tcl flow/macro_place.tcl flow/pdn.tcl
FLOW_PLACE_INPUTS = $(FLOW_FLOORPLAN_INPUTS) flow/place.mk flow/scan_stitch.tcl flow/connect_supplies.tcl \
  flow/place_repair.tcl flow/place_report.tcl
FLOW_SYNTH_KEY := $(call flow_key,$(FLOW_SYNTH_INPUTS))
FLOW_FLOORPLAN_KEY := $(call flow_key,$(FLOW_FLOORPLAN_INPUTS))
FLOW_PLACE_KEY := $(call flow_key,$(FLOW_PLACE_INPUTS))

.PHONY: bumps synth floorplan ci-place ci-checks-fault place check-floorplan check-floorplan-fault early

synth: $(FLOW_STAMPS)/synth-$(FLOW_SYNTH_KEY)

floorplan: $(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_KEY)

ci-place: $(FLOW_STAMPS)/global_place-$(FLOW_PLACE_KEY)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  ISQ_CHECK_ODB=$(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb

# the CI checks with an SDC that names a register that does not exist
# must fail on the constraints.
ci-checks-fault: $(FLOW_STAMPS)/global_place-$(FLOW_PLACE_KEY)
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_fault \
	  ISQ_CHECK_ODB=$(CURDIR)/$(FLOW_RESULTS)/3_3_place_gp.odb SDC_FILE=$(CURDIR)/tests/cases/unmatched_name.sdc
	grep -q "FAIL sdc" $(FLOW_WORK)/logs/asap7/isq/base/ci_checks_fault.log

place: $(FLOW_STAMPS)/place-$(FLOW_PLACE_KEY)

$(FLOW_STAMPS)/synth-$(FLOW_SYNTH_KEY):
	$(ORFS) do-yosys-canonicalize do-yosys
	mkdir -p $(@D)
	rm -f $(FLOW_STAMPS)/synth-*
	touch $@

$(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_KEY): $(FLOW_STAMPS)/synth-$(FLOW_SYNTH_KEY)
	$(ORFS) do-1_synth do-floorplan
	rm -f $(FLOW_STAMPS)/floorplan-*
	touch $@

$(FLOW_STAMPS)/global_place-$(FLOW_PLACE_KEY): $(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_KEY)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	rm -f $(FLOW_STAMPS)/global_place-* $(FLOW_STAMPS)/place-*
	touch $@

$(FLOW_STAMPS)/place-$(FLOW_PLACE_KEY): $(FLOW_STAMPS)/global_place-$(FLOW_PLACE_KEY)
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	rm -f $(FLOW_STAMPS)/place-*
	touch $@

# floorplan and scan targets on the placed design
check-floorplan: $(FLOW_STAMPS)/global_place-$(FLOW_PLACE_KEY)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# the same check with a configuration that routes signals on M8 must fail
# on the routing layers.
check-floorplan-fault: $(FLOW_STAMPS)/global_place-$(FLOW_PLACE_KEY)
	! $(call flow_orfs,tests/cases/signals_on_m8.mk) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_fault
	grep -q "FAIL routing" $(FLOW_WORK)/logs/asap7/isq/base/check_floorplan_fault.log

early: $(FLOW_STAMPS)/global_place-$(FLOW_PLACE_KEY)
	signoff run signoff/isq.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/isq.early

# bump feed points for the sign-off's IR check, from the floorplan's M9
# straps; rerun whenever the outline changes and commit the result
bumps: $(FLOW_STAMPS)/floorplan-$(FLOW_FLOORPLAN_KEY)
	ISQ_BUMP_ODB=$(FLOW_RESULTS)/2_floorplan.odb ISQ_BUMP_TOML=signoff/isq.bumps.toml \
	  openroad -no_splash -exit scripts/bump_sources.tcl

-include flow/backend.mk
