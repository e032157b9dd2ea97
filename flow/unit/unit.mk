export PLATFORM = asap7

ISQ_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)

# sources
export VERILOG_FILES ?= $(ISQ_ROOT)/rtl/isq_pkg.sv \
  $(filter-out %/isq_pkg.sv,$(sort $(wildcard $(ISQ_ROOT)/rtl/*.sv)))

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# synthesis, as in flow/config.mk
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 1111
