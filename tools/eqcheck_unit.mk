# ------------------------------------------------------------------------------
# eqcheck_unit.mk : eqcheck of rewritten modules against their earlier text
# ------------------------------------------------------------------------------

EQCHECK_UNIT_DIR := build/eqcheck/unit

# ------------------------------------------------------------------------------
# Basis generator
# ------------------------------------------------------------------------------
# The stores of the order words were rewritten as fixed slices after a4c93f2.
# The earlier text is taken from that commit.

BASIS_GOLDEN_REV ?= a4c93f2
BASIS_UNIT_DIR   := $(EQCHECK_UNIT_DIR)/tdpd_basis

.PHONY: prove-basis-stores
prove-basis-stores: rtl/tdpd_basis.v rtl/tdpd_fe_mul_wide.v tools/eqcheck_unit.sh
	mkdir -p $(BASIS_UNIT_DIR)/text
	git show $(BASIS_GOLDEN_REV):rtl/tdpd_basis.v > $(BASIS_UNIT_DIR)/text/tdpd_basis_golden.v
	tools/eqcheck_unit.sh -t tdpd_basis -c clk -o $(BASIS_UNIT_DIR) \
	    -g "$(abspath $(BASIS_UNIT_DIR))/text/tdpd_basis_golden.v $(abspath rtl/tdpd_fe_mul_wide.v)" \
	    -k "$(abspath rtl/tdpd_basis.v) $(abspath rtl/tdpd_fe_mul_wide.v)"

# ------------------------------------------------------------------------------
# Mutant survivors
# ------------------------------------------------------------------------------
# MUTANT_PROOFS names some of the proofs in tools/mutant_proofs.py, else all run.

MUTANT_PROOFS ?=

.PHONY: mutant-proofs
mutant-proofs:
	python3 tools/mutant_proofs.py $(MUTANT_PROOFS)
