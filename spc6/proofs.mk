## Proof that spc6's surviving mutant 100 is equivalent, beside a control that must give no proof

SPC6_MUTANT_DIR ?= $(shell readlink -f build)/mutants-spc6
SPC6_MUTANT_WALL ?= 1800

.PHONY: mutant-proofs-spc6

# Only exit 1 with a counterexample counts for the control. Exit 2 is no answer, which fails this target too.
mutant-proofs-spc6: spc6-src
	@MUTANT_RTL=$(abspath $(SPC6_SRC))/rtl MUTANT_FORMAL_WALL=$(SPC6_MUTANT_WALL) \
	    scripts/mutant_formal.sh spc6-100 $(SPC6_MUTANT_DIR)/formal-spc6-100 \
	    || { echo "mutant proofs on spc6: no proof for spc6-100"; exit 1; }
	@status=0; MUTANT_RTL=$(abspath $(SPC6_SRC))/rtl MUTANT_FORMAL_WALL=$(SPC6_MUTANT_WALL) \
	    scripts/mutant_formal.sh spc6-100-enable $(SPC6_MUTANT_DIR)/formal-spc6-100-enable || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q 'DONE (FAIL' $(SPC6_MUTANT_DIR)/formal-spc6-100-enable/sby.log; then \
	    echo "mutant proofs on spc6: the control spc6-100-enable gave no counterexample (exit $$status)"; exit 1; \
	fi
	@echo "mutant proofs on spc6: PASS for spc6-100, counterexample for the control spc6-100-enable"
