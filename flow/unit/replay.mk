export DESIGN_NAME = isq_replay_queue
export DESIGN_NICKNAME = isq_replay_queue
export SDC_FILE = $(abspath $(dir $(DESIGN_CONFIG)))/replay.sdc

include $(dir $(DESIGN_CONFIG))unit.mk
