IR_ODB ?= $(FLOW_RESULTS)/6_final.odb
IR_DEV_ACTIVITY ?=
IR_VCD ?= $(if $(IR_DEV_ACTIVITY),,$(POWER_BUILD)/peak.vcd)
IR_BUILD ?= build/ir
IR_THREADS ?= 2

.PHONY: ir-map

# static IR-drop map of each rail at the slow corner
# the activity window is simulated on the netlist of the database under
# analysis, so its net names match. the script refuses a window that leaves
# more than 5% of the standard-cell pins without activity. IR_DEV_ACTIVITY
# replaces the window with a labelled global activity for development.
ir-map:
	$(if $(POWER_LIBERTY),,$(error no Liberty files from the flow in $(FLOW_HOME)))
	$(if $(IR_VCD),$(MAKE) --no-print-directory $(IR_VCD) POWER_ODB=$(IR_ODB))
	mkdir -p $(IR_BUILD)
	rm -f $(IR_BUILD)/ir_VDD.png $(IR_BUILD)/ir_VSS.png $(IR_BUILD)/ir_map.log
	IR_ODB=$(IR_ODB) IR_VCD=$(IR_VCD) IR_DEV_ACTIVITY=$(IR_DEV_ACTIVITY) IR_LIBERTY="$(POWER_LIBERTY)" \
	  IR_BUMPS=signoff/isq.bumps.toml IR_OUT=$(IR_BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads $(IR_THREADS) -exit scripts/ir_map.tcl > $(IR_BUILD)/openroad.log 2>&1 \
	  || { tail -20 $(IR_BUILD)/openroad.log; exit 1; }
	test -s $(IR_BUILD)/ir_VDD.png && test -s $(IR_BUILD)/ir_VSS.png
	cat $(IR_BUILD)/ir_map.log
