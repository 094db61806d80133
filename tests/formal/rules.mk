# Proofs that the mutants which survive sign-off change no output, and their self-tests

FORMAL := build/formal
FORMAL_JOBS := 4
MUTANT_PROOFS := rec18 regs20 core20
MUTANT_SELFTESTS := rec18_selftest rec18_outputs regs20_selftest core20_selftest

# Revision 1 and the grade: the same proofs on the patched copies that the Makefile's rev1-sources
# and status-sources write
FORMAL_REV1 := $(FORMAL)/rev1
FORMAL_REV1_RTL := build/rev1/rtl
FORMAL_STATUS := $(FORMAL)/status
FORMAL_STATUS_RTL := build/status/rtl

.PHONY: mutant-proofs mutant-proofs-selftest mutant-proofs-rev1 mutant-proofs-rev1-selftest \
  $(addprefix formal-,$(MUTANT_PROOFS) $(MUTANT_SELFTESTS)) $(addprefix formal-rev1-,$(MUTANT_PROOFS) $(MUTANT_SELFTESTS)) \
  mutant-proofs-status $(addprefix formal-status-,$(MUTANT_PROOFS))

mutant-proofs: $(addprefix formal-,$(MUTANT_PROOFS))

mutant-proofs-selftest: $(addprefix formal-,$(MUTANT_SELFTESTS))

mutant-proofs-rev1: $(addprefix formal-rev1-,$(MUTANT_PROOFS))

mutant-proofs-rev1-selftest: $(addprefix formal-rev1-,$(MUTANT_SELFTESTS))

mutant-proofs-status: $(addprefix formal-status-,$(MUTANT_PROOFS))

# one proof: output folder, RTL folder, proof
define formal_proof
@mkdir -p $(1)/logs
@start=$$(date +%s); \
FORMAL=$(1) FORMAL_RTL=$(2) FORMAL_JOBS=$(FORMAL_JOBS) tests/formal/prove.sh $(3) > $(1)/logs/$(3).log 2>&1; \
status=$$?; grep -E "^$(3): " $(1)/logs/$(3).log || tail -5 $(1)/logs/$(3).log; \
echo "$(3): $$(($$(date +%s) - start)) s in all, log $(1)/logs/$(3).log"; \
exit $$status
endef

$(addprefix formal-,$(MUTANT_PROOFS) $(MUTANT_SELFTESTS)): formal-%:
	$(call formal_proof,$(FORMAL),rtl,$*)

$(addprefix formal-rev1-,$(MUTANT_PROOFS) $(MUTANT_SELFTESTS)): formal-rev1-%: rev1-sources
	$(call formal_proof,$(FORMAL_REV1),$(FORMAL_REV1_RTL),$*)

$(addprefix formal-status-,$(MUTANT_PROOFS)): formal-status-%: status-sources
	$(call formal_proof,$(FORMAL_STATUS),$(FORMAL_STATUS_RTL),$*)
