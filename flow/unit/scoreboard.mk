export DESIGN_NAME = isq_scoreboard
export DESIGN_NICKNAME = isq_scoreboard
export SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG)))/scoreboard.sdc

include $(dir $(DESIGN_CONFIG))unit.mk
