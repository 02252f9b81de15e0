PROOFS_BUILD ?= build/proofs
PROOFS := pairing_issue engine_first_product
PROOF_FILE_pairing_issue := rtl/zalau_pairing.sv
PROOF_FILE_engine_first_product := rtl/zalau_engine_accumulate.sv

.PHONY: proofs proofs-bad-inputs

# Each proof compares the RTL with a copy that carries one mutant. Only SBY's PASS passes, so a failed, undecided or
# timed-out proof fails the target.
define prove
	@rm -rf $(PROOFS_BUILD)/$(1)$(2)
	@mkdir -p $(PROOFS_BUILD)/$(1)$(2)
	cp $(PROOF_FILE_$(1)) $(PROOFS_BUILD)/$(1)$(2)/
	patch -s $(PROOFS_BUILD)/$(1)$(2)/$(notdir $(PROOF_FILE_$(1))) < tests/proofs/$(1)$(2).patch
	@start=$$(date +%s); \
	PROOF_ROOT=$(CURDIR) PROOF_MUTANT=$(CURDIR)/$(PROOFS_BUILD)/$(1)$(2)/$(notdir $(PROOF_FILE_$(1))) \
		sby -f -d $(PROOFS_BUILD)/$(1)$(2)/run tests/proofs/$(1).sby > $(PROOFS_BUILD)/$(1)$(2).log 2>&1; \
	status=$$?; \
	echo "$(1)$(2): $$(cat $(PROOFS_BUILD)/$(1)$(2)/run/status 2>/dev/null || echo 'no status') in $$(( $$(date +%s) - start )) s"; \
	$(3)
endef

proofs: $(addprefix proof-,$(PROOFS))

proof-%: FORCE
	$(call prove,$*,,[ $$status -eq 0 ] || { tail -5 $(PROOFS_BUILD)/$*.log; exit 1; })

# the same proofs against a mutant that does change an output, each of which must end in FAIL with a trace
proofs-bad-inputs: $(addprefix proof-bad-,$(PROOFS))

proof-bad-%: FORCE
	$(call prove,$*,_bad,[ $$status -eq 2 ] || { tail -5 $(PROOFS_BUILD)/$*_bad.log; exit 1; })
