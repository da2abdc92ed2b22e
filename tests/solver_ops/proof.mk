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
