FORMAL_BUILD ?= build/formal

.PHONY: mutant-proofs mutant-proofs-fault

# flush copy against a patched copy of itself, on the valid bit and on the
# tag while it is valid. The proof must pass for the reset-tag change and
# fail for the late tag load.
FLUSH_COPY_PROOF = read_slang --top flush_copy_equiv rtl/isq_pkg.sv rtl/isq_flush_copy.sv $< formal/flush_copy_equiv.sv; \
  proc; flatten; chformal -lower; opt_clean; \
  sat -tempinduct -prove-asserts -set-at 1 rst 1 -seq 1 -show-inputs -verify

$(FORMAL_BUILD)/%.sv: tests/cases/%.patch rtl/isq_flush_copy.sv
	mkdir -p $(@D)
	patch --quiet --output=- rtl/isq_flush_copy.sv $< > $@

mutant-proofs: $(FORMAL_BUILD)/flush_copy_reset_tag.sv formal/flush_copy_equiv.sv
	yosys -q -l $(FORMAL_BUILD)/flush_copy_reset_tag.log -p '$(FLUSH_COPY_PROOF)'
	grep -q "Induction step proven: SUCCESS" $(FORMAL_BUILD)/flush_copy_reset_tag.log

mutant-proofs-fault: $(FORMAL_BUILD)/flush_copy_late_tag.sv formal/flush_copy_equiv.sv
	! yosys -q -l $(FORMAL_BUILD)/flush_copy_late_tag.log -p '$(FLUSH_COPY_PROOF)'
	grep -q "model found for base case: FAIL" $(FORMAL_BUILD)/flush_copy_late_tag.log
