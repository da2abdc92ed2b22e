# Equivalence of mutant 31 (bit 4 of forward_unit stuck at 1 in the row unit's compare with -33),
# which the mutant run leaves undecided, and its negative test on bit 5

.PHONY: row-unit-proof row-unit-proof-selftest

row_unit_prove = yosys -q -p 'read_verilog -sv tests/solver_ops/row_unit_compare.sv; \
	chparam -set BIT $(1) row_unit_compare; prep -top row_unit_compare; sat -prove same 1 -verify -show-inputs'

row-unit-proof:
	$(call row_unit_prove,4)
	@echo "row-unit-proof: bit 4 of forward_unit never changes the compare with -33"

row-unit-proof-selftest:
	@mkdir -p build
	@if $(call row_unit_prove,5) > build/row_unit_proof_bit5.log 2>&1; then \
	  echo "FAIL row-unit-proof-selftest: the proof passed with bit 5 forced"; exit 1; \
	elif ! grep -q "proof did fail" build/row_unit_proof_bit5.log; then \
	  echo "FAIL row-unit-proof-selftest: the run with bit 5 forced stopped for another reason"; exit 1; \
	else echo "PASS row-unit-proof-selftest: the proof fails with bit 5 forced"; fi

# Search of the solver model for the largest alignment shift of a nonzero product (mutant 26 shows
# only above 63), with its planted factor
.PHONY: align-reach align-reach-selftest
ALIGN_REACH_JOBS ?= 4

align-reach:
	@mkdir -p build
	$(PYTHON_EXE) tests/solver/align_reach.py --jobs $(ALIGN_REACH_JOBS) | tee build/align_reach.txt

align-reach-selftest:
	$(PYTHON_EXE) tests/solver/align_reach.py --self-test

# Equivalence of mutant 25 (norm_fixed without its reset), with a negative test on busy, whose
# lost reset shows at once
.PHONY: norm-fixed-proof norm-fixed-proof-selftest
RESET_PROOF_BUILD ?= build/checks/reset_proof

norm-fixed-proof:
	tests/solver_ops/reset_proof.sh norm_fixed $(RESET_PROOF_BUILD)/norm_fixed

norm-fixed-proof-selftest:
	@mkdir -p $(RESET_PROOF_BUILD)
	@if tests/solver_ops/reset_proof.sh busy $(RESET_PROOF_BUILD)/busy > $(RESET_PROOF_BUILD)_busy.txt 2>&1; then \
	  echo "FAIL norm-fixed-proof-selftest: the proof passed for busy without its reset"; exit 1; \
	elif [ "$$(grep -c '^FAIL reset-proof busy' $(RESET_PROOF_BUILD)_busy.txt)" != 2 ]; then \
	  cat $(RESET_PROOF_BUILD)_busy.txt; \
	  echo "FAIL norm-fixed-proof-selftest: busy did not fail both the induction and the run from reset"; exit 1; \
	else echo "PASS norm-fixed-proof-selftest: busy without its reset fails both steps"; fi
