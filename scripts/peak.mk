SHELL := /bin/bash
PEAK_BUILD ?= build/peak
PEAK_THREADS ?= 4

.PHONY: peak-seeds peak-seeds-fault

# the peak workload over seeds 1 to 100 must accept at least the 838,900
# operations (335.56 per 100 cycles) of the booking before the four mends
# of the RTL (commit 257d781) on the same seeds. one window varies by about
# 2 per 100 cycles, so a single seed cannot compare two booking forms
PEAK_SEEDS = 100
PEAK_FLOOR = 838900

define peak_check
seq 1 $(PEAK_SEEDS) | xargs -P $(PEAK_THREADS) -I{} sh -c \
  '$(1) +test=peak_workload +seed={} > $(2)/seed{}.log 2>&1; grep -q "^BENCH PASS" $(2)/seed{}.log || echo "peak: seed {} did not pass"' \
  > $(2)/failures.txt; \
sum=$$(cat $(2)/seed*.log | sed -n 's/^peak window: \([0-9]*\) operations accepted in 2500 cycles.*/\1/p' | awk '{s += $$1; n++} END {if (n == $(PEAK_SEEDS)) print s}'); \
cat $(2)/failures.txt; \
if [ -z "$$sum" ] || [ -s $(2)/failures.txt ]; then echo "peak: FAIL, not every seed ran to a window of 2500 cycles"; exit 1; fi; \
echo "peak: $$sum operations over $(PEAK_SEEDS) seeds, $$(awk -v s=$$sum 'BEGIN {printf "%.2f", s / $(PEAK_SEEDS) / 25}') per 100 cycles, floor $(PEAK_FLOOR)"; \
[ $$sum -ge $(PEAK_FLOOR) ]
endef

$(PEAK_BUILD)/urgent_block/isq_dispatch.sv: tests/cases/dispatch_urgent_block.patch rtl/isq_dispatch.sv
	mkdir -p $(@D)
	patch --quiet --output=- rtl/isq_dispatch.sv $< > $@

$(PEAK_BUILD)/urgent_block/sim/isq_tb: $(PEAK_BUILD)/urgent_block/isq_dispatch.sv $(MBIST_RTL) $(MBIST_BENCH)
	$(call mbist_verilate,$(patsubst rtl/isq_dispatch.sv,$<,$(MBIST_RTL)) $(MBIST_BENCH))

peak-seeds: $(MBIST_BUILD)/rtl/isq_tb
	rm -rf $(PEAK_BUILD)/seeds; mkdir -p $(PEAK_BUILD)/seeds
	$(call peak_check,$<,$(PEAK_BUILD)/seeds)

# with the dispatch lanes held back by an urgent replay entry that reads
# registers or is speculative, as in the booking before the replay lane took
# its row first, the workload must fall below the floor
peak-seeds-fault: $(PEAK_BUILD)/urgent_block/sim/isq_tb
	rm -rf $(PEAK_BUILD)/fault; mkdir -p $(PEAK_BUILD)/fault
	if ( $(call peak_check,$<,$(PEAK_BUILD)/fault) ); then echo "peak: the held-back dispatch lanes passed the floor"; exit 1; fi
