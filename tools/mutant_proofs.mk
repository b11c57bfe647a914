# Proofs that the surviving mutants are equivalent

# eqcheck refuses a path through a symbolic link, and build/ is one
MUTANT_DIR ?= $(shell readlink -f build)/mutants
MUTANTS ?= 106 13
PROOF_MUTANTS ?= 106 13 100

MUTANT_ECO_DIR ?= $(shell readlink -f build)/mutants-eco1
MUTANT_ECO_RTL ?= $(abspath $(ECO_SRC))/rtl

.PHONY: mutant-proofs mutant-proofs-eco1 mutant-proofs-eqcheck

# Prove each mutated copy by induction beside the committed RTL, with sby. eqcheck ended mutants 106 and 13 with
# exit 2 (no answer), so the open tools take this step; see mutant-proofs-eqcheck.
mutant-proofs:
	@failed=""; for mutant in $(PROOF_MUTANTS); do \
	    scripts/mutant_formal.sh $$mutant $(MUTANT_DIR)/formal-$$mutant || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proofs: no proof for$$failed"; exit 1; fi; \
	echo "mutant proofs: PASS for $(PROOF_MUTANTS)"

# Same proofs on release 1.1's patched copy of the RTL
mutant-proofs-eco1: eco-src
	@failed=""; for mutant in $(PROOF_MUTANTS); do \
	    MUTANT_RTL=$(MUTANT_ECO_RTL) scripts/mutant_formal.sh $$mutant $(MUTANT_ECO_DIR)/formal-$$mutant \
	        || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proofs on $(MUTANT_ECO_RTL): no proof for$$failed"; exit 1; fi; \
	echo "mutant proofs on $(MUTANT_ECO_RTL): PASS for $(PROOF_MUTANTS)"

# Prove each synthesized mutated copy against the RTL with eqcheck, from reset. Only exit 0 passes.
mutant-proofs-eqcheck:
	@failed=""; for mutant in $(MUTANTS); do \
	    tools/mutant_proofs.sh $$mutant tools/mutant_proofs/$$mutant.yaml $(MUTANT_DIR)/eqcheck-$$mutant \
	        || failed="$$failed $$mutant"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutant proofs: no proof for$$failed"; exit 1; fi; \
	echo "mutant proofs: PASS for $(MUTANTS)"
