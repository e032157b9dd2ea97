export DESIGN_NAME = isq_dispatch
export DESIGN_NICKNAME = isq_dispatch
export SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG)))/dispatch.sdc

include $(dir $(DESIGN_CONFIG))unit.mk
