export DESIGN_NAME = isq_book
export DESIGN_NICKNAME = isq_book
export SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG)))/book.sdc

include $(dir $(DESIGN_CONFIG))unit.mk
