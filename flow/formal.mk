# Formal proofs of surviving mutants

FORMAL := $(BUILD)/formal

# mutant10 must pass. stuck_enable (port gate enable stuck at 0) and scan_mode
# (test_mode left free) are observable and must fail.
MUTANT10_TASK ?= mutant10

.PHONY: prove-mutant10

prove-mutant10:
	@mkdir -p $(FORMAL)
	cd formal && sby -f -d $(abspath $(FORMAL))/mutant10_$(MUTANT10_TASK) mutant10.sby $(MUTANT10_TASK) \
	    > $(abspath $(FORMAL))/mutant10_$(MUTANT10_TASK).log 2>&1 \
	    || { tail -n 12 $(FORMAL)/mutant10_$(MUTANT10_TASK).log; exit 1; }
	@tail -n 4 $(FORMAL)/mutant10_$(MUTANT10_TASK).log
