export DESIGN_NAME = isq_result_due
export DESIGN_NICKNAME = isq_result_due
export SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG)))/due.sdc

include $(dir $(DESIGN_CONFIG))unit.mk
