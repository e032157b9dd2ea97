include $(dir $(DESIGN_CONFIG))config.mk

# typical corner, for the clock slew limit
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

include $(ISQ_FLOW)/cts.mk
include $(ISQ_FLOW)/route.mk
include $(ISQ_FLOW)/droute.mk
include $(ISQ_FLOW)/finish.mk
