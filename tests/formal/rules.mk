# Proofs that the mutants which survive sign-off change no output, and their self-tests

FORMAL := build/formal
FORMAL_JOBS := 4
MUTANT_PROOFS := rec18 regs20 core20
MUTANT_SELFTESTS := rec18_selftest rec18_outputs regs20_selftest core20_selftest

.PHONY: mutant-proofs mutant-proofs-selftest $(addprefix formal-,$(MUTANT_PROOFS) $(MUTANT_SELFTESTS))

mutant-proofs: $(addprefix formal-,$(MUTANT_PROOFS))

mutant-proofs-selftest: $(addprefix formal-,$(MUTANT_SELFTESTS))

$(addprefix formal-,$(MUTANT_PROOFS) $(MUTANT_SELFTESTS)): formal-%:
	@mkdir -p $(FORMAL)/logs
	@start=$$(date +%s); \
	FORMAL=$(FORMAL) FORMAL_JOBS=$(FORMAL_JOBS) tests/formal/prove.sh $* > $(FORMAL)/logs/$*.log 2>&1; \
	status=$$?; grep -E "^$*: " $(FORMAL)/logs/$*.log || tail -5 $(FORMAL)/logs/$*.log; \
	echo "$*: $$(($$(date +%s) - start)) s in all, log $(FORMAL)/logs/$*.log"; \
	exit $$status
